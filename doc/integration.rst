Integration notes
=================

``rgbd_odometry`` is delivered as a hard macro for the chip top. It abuts the
depth ISP on its south edge and the pose solver on its north edge, and it sits
on the register ring between its west and east neighbours. Every measured
figure in these notes comes from run R8 (release 1.1, commit 5224bb9), from
its build folder and its sign-off run. The figures taken from a database are
made again by ``make views views-check`` on it.

The block's sign-off state is given in the README, and any open item is
listed in ``signoff/pending``.

Outline and pins
----------------

The outline is a 461.16 x 115.29 um rectangle (53,167 um2) with its origin at
the south-west corner and its long edges north and south. It is fixed since
RTL freeze. Every signal pin lies on the outline at a pitch of 0.096 um, on M5
along the north and south edges and on M4 along the west and east edges. A pin
shape is 0.024 um wide and reaches 0.084 um into the block (``clk`` 0.192 um).

The table gives where each group of pins lies along its edge, as pin centres
measured from the south-west corner (x along the north and south edges, y
along the west and east edges). It is read from the abstract, and the view
checks (``checks.txt``) confirm that the abstract and the database agree.

===========  =============================================  ====  ===============  ===================
Edge         Ports                                          Pins  Place (um)       Neighbour
===========  =============================================  ====  ===============  ===================
south        ``ref_*``, ``rst_n``                           69    218.65 - 225.18  depth ISP
south        ``clk``                                        1     230.60           chip clock tree
south        ``tgt_*``                                      132   232.67 - 245.24  depth ISP
north        ``pose_*``                                     67    222.20 - 228.54  pose solver
north        ``sums_*``                                     67    235.84 - 242.17  pose solver
west         ``ring_clk``, ``ring_in_*``, ``ring_rst_n``    19    88.00 - 89.72    previous ring node
west         ``scan_en``, ``scan_in``, ``scan_mode``        11    89.82 - 90.78    chip scan controller
east         ``ring_out_*``                                 17    87.32 - 88.86    next ring node
east         ``scan_out``                                   9     88.96 - 89.72    chip scan controller
===========  =============================================  ====  ===============  ===================

The ring and scan pins sit just above the end macros, whose tops are at
y = 86.16 um.

Supply straps and bump feed
---------------------------

The block's supply pins are its M8 and M9 straps, 1.6 um wide and running the
whole length or height of the outline. The M9 straps run north and south, one
rail every 12.5 um: VDD centred at x = 20.66 + 25k um and VSS at x = 8.16 +
25k um. The M8 straps run east and west, one rail every 5 um: VSS centred at
y = 6.16 + 10k um and VDD at y = 11.16 + 10k um. The abstract carries
them as the pins ``VDD`` (11 M8 and 18 M9 straps) and ``VSS`` (11 M8 and 19
M9 straps), together with the 0.04 um pin shapes that the grid leaves where
each strap meets the outline (87 shapes for ``VDD`` and 90 for ``VSS`` in all).
Signals never use M8 or M9.

The block is fed from the chip's flip-chip bumps straight above it, and the
plan (section Bump feed) gives the bump grid that its sign-off drop check
assumes: 16 um pads on a 50 um grid, 27 bumps on this outline, centred at
(26.91 + 50i, 7.645 + 50j) um for i = 0 to 8 and j = 0 to 2, VDD where i + j
is even (14 bumps) and VSS where it is odd (13 bumps). So the south-west bump
is a VDD bump 26.91 um from the west edge and 7.645 um from the south edge.
Each pad lands on one M9 strap of its own rail, 6.25 um west (VDD) or east
(VSS) of the pad centre, and feeds it along the pad's 16 um.
``make power-sources`` runs ``scripts/power_sources.tcl`` on the placed
database and writes these feed points, every 2 um along each strap under a
pad, to ``signoff/power_sources.toml``, which the sign-off configuration
includes. Every bump over the block is a supply bump. If the chip cannot
place its bumps this way, the bump plan and the feed points must be revised
together and the block's drop check run again before the block is accepted.

Sign-off puts the block's power at 70.6 mW at TT, from the activity of the
testbench's workload run, with 3 mW added on each macro. At that power each
of the 14 VDD bumps carries about 7.2 mA at 0.70 V.

The specification's 3% a rail covers the block's own grid, from its pads to
the cell rails. The drop in the bumps, the package and the chip's wiring
above the pads adds to it, so the chip's budget must hold both. The block's
own worst static drop is 9.89 mV on VDD (1.41% of 0.70 V) and 9.45 mV on VSS
(1.35%), in the spine's south half (map in ``runs/ir_drop.png``). If the
chip keeps 3% for the whole path, that leaves 1.59% of VDD and 1.65% of VSS
for the bumps, the package and the wiring above the pads. The power, the
bump current and the drop are estimates, because the macros' power is only
what their typical-only Liberty and the sign-off configuration's 3 mW give
them.

Timing budgets
--------------

Port delays count from the mean clock arrival at the block's registers
(``at_mean_arrival``, which refers each delay to the clock pin of the register
nearest the mean). So the chip top must deliver ``clk`` and ``ring_clk`` to
the block's pins with the insertion delay given under Clocks and resets, or
time the block from the timing models, which carry that delay.

=========================  =========================  ==================  ==================  ============
Interface                  Mode                       Input delay         Output delay        Clock
=========================  =========================  ==================  ==================  ============
reference, target streams  func, shift                350 ps max, 0 min   350 ps max, 0 min   ``clk``
pose and sums ports        func, shift                400 ps max, 0 min   400 ps max, 0 min   ``clk``
register ring              func, shift                4 ns max, 0 min     4 ns max, 0 min     ``ring_clk``
scan chains 0 to 7         func (1 ns clock)          400 ps max, 0 min   400 ps max, 0 min   ``clk``
scan chains 0 to 7         shift (10 ns clock)        4 ns max, 0 min     4 ns max, 0 min     ``clk``
scan chain 8               func, shift                4 ns max, 0 min     4 ns max, 0 min     ``ring_clk``
``rst_n``                  func, shift                0, bounded to 1 ns  .                   ``clk``
``ring_rst_n``             func, shift                4 ns, bounded to    .                   ``ring_clk``
                                                      10 ns
=========================  =========================  ==================  ==================  ============

The scan budget is 40% of the period of the chain's clock, so it follows the
mode. ``scan_en`` and ``scan_mode`` take the budget of chains 0 to 7. The
reset pins are asynchronous: their paths are bounded to one period of their
clock (``set_max_delay -ignore_clock_latency``) and have no hold check. The
block's inputs must be driven no weaker than ``BUFx2_ASAP7_75t_L``
(``BUFx4_ASAP7_75t_L`` for the clocks) and its outputs see at most 4 fF.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous to each other, and the block
synchronizes everything that crosses between them. The table gives the
insertion delay of each clock from its pin to the register clock pins, from
the own clock report (``make clock-report``) on sign-off's extraction (mean
over the registers), the range of rising edges that the timing models carry
in their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the
earliest and latest register on a port path against the clock's mean, which
sign-off holds to 5% of the period on ASAP7.

============  ======  ==============  =================  =======================
Clock         Corner  Mean insertion  Model range        Port registers
============  ======  ==============  =================  =======================
``clk``       SS      416.7 ps        354.9 - 492.8 ps   -37.0 to +19.4 ps
``clk``       TT      315.5 ps        264.9 - 370.9 ps   -28.2 to +15.7 ps
``clk``       FF      258.1 ps        215.1 - 303.7 ps   -23.7 to +13.8 ps
``ring_clk``  SS      284.3 ps        234.0 - 367.8 ps   -11.8 to +73.5 ps
``ring_clk``  TT      219.4 ps        184.5 - 283.1 ps   -13.5 to +56.6 ps
``ring_clk``  FF      182.6 ps        153.3 - 236.4 ps   -23.7 to +46.8 ps
============  ======  ==============  =================  =======================

The earliest ``clk`` port register at every corner is
``g_lane[4].u_lane.active.operand_plain[3]``, the last flip-flop of scan
chain 1, which drives ``scan_out[1]``. The latest at SS is
``u_core_reset.sync_stage1`` on the input side. Each clock port drives a
buffer halfway to its tree's root, which the tree stage places when the
port's wire would make a slow edge (about 19 um from the ``clk`` pin and
59 um from the ``ring_clk`` pin), so the insertion delays include it.

The ring's input stage is clocked from a short branch at the ``ring_clk``
pin. The tree stage adds delay buffers to that branch until it comes within
about 10 ps (``CTS_ENTRY_LEAD``) of the ring's mean at SS, and leaves it that
early because routing speeds up the ring tree's long wires more than the
branch. At the end of the tree stage it was 15.1 ps ahead, and after routing
the ``ring_clk`` registers on input paths lie between 11.1 ps before and
3.4 ps after the mean at SS. The latest ``ring_clk`` port register is
``u_ring.ring_out_data[4]`` on the output side. The eight macro clock pins
lie between 363.5 and 433.9 ps at SS on the ``clk`` tree (estimate, because
the load of a macro clock pin comes from the typical-only SRAM model).

Both resets are asynchronous at the pin and synchronized inside, and each
clock must run while its reset is held. The interface document (section
Resets) gives what each reset clears:

==============  ===========================  ============================================
Reset           Minimum low time             In time
==============  ===========================  ============================================
``rst_n``       4 cycles of ``clk``          4 ns at 1 GHz, 40 ns in shift mode
``ring_rst_n``  4 cycles of ``ring_clk``     40 ns at 100 MHz
==============  ===========================  ============================================

The four cycles cover the two synchronizer stages and the register behind
them. A domain accepts transfers from the third rising edge of its clock after
its reset pin rises. A core reset clears the active settings, so software must
commit the settings again after one. The ring has no framing of its own, so
the whole ring should share ``ring_rst_n``.

Pose solver turnaround
----------------------

After each sums frame that is not the last of an alignment, the engine waits
for the next pose. The frame budget bounds how long the solver may take. A
worst-case alignment runs eight iterations at each of the four levels, 32 in
all, and each iteration makes two passes over the reference level. The four
levels hold 76,800 + 19,200 + 4,800 + 1,200 = 102,000 pixels, so an alignment
takes 102,000 x 16 = 1,632,000 pixel slots. At the specification's limit of
6.3 cycles a pixel and 1 ns a cycle that is 10.28 ms of the 16.7 ms frame,
which leaves 6.42 ms. Spread over the 32 iterations, the solver may take at
most about 200 us from the last beat of a sums frame to the last beat of the
next pose. We count 32 turnarounds rather than the 31 waits between frames, so
the bound also covers the first pose and the transfers themselves (32 sums
beats and 6 pose beats, under 40 ns an iteration).

At the measured 6.0674 cycles a pixel (sign-off's bench figure) an
alignment takes 9.90 ms, and the bound would be about 212 us. The integration
should hold to 200 us, because the limit, not the measurement, is what the
design is held to.

Scan
----

In shift mode both clocks run at 10 ns, ``scan_en`` is high and ``scan_mode``
is high. Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``ring_clk``, and
no chain mixes clocks. ``scan_out`` bit i ends chain i. The chip's scan
controller holds ``scan_en`` and ``scan_mode`` low in functional mode. The
chains are built from ``SDFHx*`` flip-flops, whose only output is inverted, so
a chain of odd length inverts the pattern. The chains, from the scan report
(``reports/scan_chains.txt``) and the project's shift simulation of the final
netlist (``make scan-shift``):

=======  ============  =====  ==============
Chain    Clock         Flops  Polarity
=======  ============  =====  ==============
0 to 7   ``clk``       1,872  not inverted
8        ``ring_clk``  808    not inverted
=======  ============  =====  ==============

A full load takes 1,872 shifts, 18.7 us at 10 ns. The chain lengths, and so
the polarities, can change with any new layout, so the test patterns must be
made from the scan report of the delivered layout.

Hand-off views
--------------

``make views`` writes the views for the chip top from a routed database and
its GDS into ``build/rgbd_odometry/views/``. ``VIEW_FROM`` names the folder
that holds the database (``final.odb``, ``final.gds``, ``final.sdc``), by
default the build's own, and that folder is only read. The delivered views
were written from the build's own folder:

    make views views-check THREADS=2

Every view that carries timing is written for the functional mode. The models
and the parasitics come from the layout extracted with the platform's rules,
with propagated clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 16 30 32

   * - File
     - Corner and mode
     - Written by
     - Note for the user
   * - ``rgbd_odometry.gds``
     - layout
     - a copy of ``final.gds`` (``make gds``)
     - The eight ``fakeram_256x128`` instances are empty cells, because the
       kit has no layout for the macro.
   * - ``rgbd_odometry.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``
     - Signal pins on M4 and M5 at the edges given above. ``VDD`` and ``VSS``
       are the M8 and M9 straps. M1 to M9 and the Vt layers are blocked over
       the whole outline, so the top routes nothing over the block and feeds
       it only from the bumps on its M9 straps.
   * - ``rgbd_odometry.v``
     - netlist
     - ``write_verilog`` without fill, decap and tap cells
     - Flat, with the buses of the RTL and no supply ports. It serves
       simulation and timing, not LVS.
   * - ``rgbd_odometry_ss.lib``, ``_ff.lib``, ``_tt.lib``
     - SS 0.63 V 100 C, FF 0.77 V 0 C, TT 0.70 V 25 C, functional mode
     - ``write_timing_model``, one OpenROAD session a corner with only that
       corner loaded, from the functional constraints without
       ``set_driving_cell`` and ``set_load``
     - See the notes on the models below.
   * - ``rgbd_odometry_ss.spef``, ``_ff.spef``, ``_tt.spef``
     - the corner of the model of the same name
     - ``extract_parasitics`` and ``write_spef`` in that model's session
     - ASAP7 has one set of extraction rules, so the three files hold the
       same extraction. Net and port names match the netlist, so the top can
       read them with ``read_spef -path`` for flat timing.
   * - ``rgbd_odometry.sdc``, ``rgbd_odometry_shift.sdc``
     - functional and shift mode
     - ``write_sdc`` after reading ``func.sdc`` or ``shift.sdc`` on this
       layout, as the finish stage writes ``final.sdc``
     - The port delays refer to the clock pin of one register of this layout
       (``-reference_pin``), so they hold for this netlist only. They keep
       the drivers and loads of the port budgets.

``make views`` first renames, in a copy of the database, any port that holds
one bit of a bus under an escaped name of its own (``pose_data\[0\]``) to a
bus bit (``pose_data[0]``), together with its net, because a view with such
names links to no netlist that connects the buses of the RTL. Synthesis
keeps the bus ports, so the rename finds none. The GDS pin labels read as
bus bits.

The timing models need some care at the top:

- A model is written in a session with only its own corner loaded. With
  several corners loaded, the fast model takes the slow corner's
  clock-to-output delays, which would hide hold misses at the top.
- The constraints for the models leave out ``set_driving_cell``, because
  ``write_timing_model`` counts the clock port's driver into every arc. They
  also leave out ``set_load``, because the writer sets the load aside only
  after the parasitics were reduced with it, so the clock-to-output tables
  would count the load twice. The top times the block's pins with its own
  drivers and loads.
- ``write_timing_model`` sets port delays, loads and derates aside. The
  models therefore carry no on-chip variation and no clock uncertainty, and
  the top must apply its own. The OCV column below shows what the 5% derates
  add in flat timing.
- Setup and hold at an input are given at the pin, so they include the
  block's clock tree. The ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs of ``clk`` and ``ring_clk`` give the range of
  that tree's delay, to which the top balances its own tree.
- Each output has one clock-to-output delay a corner, from its longest path.
  A hold check at the top against the model is therefore optimistic by the
  spread between the shortest and the longest path to that output, and
  needs a margin or flat timing. The output spread in the table under Model
  against flat timing gives that amount for each group.
- The clock-to-output tables are indexed by the total load on the pin, and
  the model gives each output pin the capacitance of the block's own wire
  from its driver to the pin, up to 14.4 fF on ``sums_data`` and 29.3 fF on
  ``scan_out`` in the SS model. A timer at the top must count that pin
  capacitance into the net's load, as OpenSTA does for the pins of a Liberty
  cell, or it reads the tables too fast by the delay of that wire's
  capacitance. For example, the SS model gives ``sums_data[11]`` (14.4 fF of
  its own) a rising clock-to-output delay about 37 ps longer at 18.4 fF than
  at 4 fF.
- ``scan_en`` and ``scan_mode`` have no arcs, since the functional mode holds
  them by case analysis. The shift mode is timed flat, from the netlist, the
  SPEF and ``rgbd_odometry_shift.sdc``.
- ``VDD`` and ``VSS`` appear as input pins without arcs, and stay unconnected
  in a netlist of the top.

View checks
~~~~~~~~~~~

``make views`` ends with ``flow/views_check.tcl``, which checks every view
against the database and writes ``checks.txt`` beside them:

- The port bits, with their directions, of the netlist, the abstract, the
  SPEF of each corner and each model are the database's (392 bits).
- The GDS is the routed layout's, byte for byte.
- The abstract has the die's size and origin. Each signal pin has exactly the
  shapes of the database's pin (layer and rectangle, in database units), and
  no pin is missing or added. The ``VDD`` and ``VSS`` pins have exactly the
  M8 and M9 straps of their nets and the pin shapes that the grid leaves on
  the outline. Every routing layer is blocked over the whole outline, and
  every signal pin touches the outline. The summary of pins by edge in the
  table above comes from this part.
- The functional constraints equal ``final.sdc`` but for the escaped port
  names.
- Each model has both clock pins, and sample arcs of each clock (setup and
  hold of ``ref_tvalid`` and ``ring_in_valid``, clock-to-output of
  ``sums_valid`` and ``ring_out_valid`` at 4 fF, and the clock tree arcs) are
  read. The FF model must be faster than the SS model by at least half the
  speed-up of its own clock tree.

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` compares every arc of each model with flat timing of the
hand-off netlist and its SPEF at the same corner. ``flow/views_flat.tcl``
times the netlist in one OpenROAD session a corner, from the same
constraints as the model with the 4 fF load of the port budgets on every
output, and ``flow/views_timing.tcl`` then compares the figures with the
Liberty files and writes ``model_check.txt``. When the check fails, make
deletes ``model_check.txt``, and the same lines remain in
``logs/views_timing.log``.

The flat figures are taken as the model writer defines its arcs, without
derates and without uncertainty. For every input edge, each register check
that it reaches gives the data delay, less the capture clock's latency, plus
the register's setup time (setup), or the capture latency, less the data
delay, plus the hold time (hold). The worst over the registers is the pin's
figure. An output's figure is the latest arrival of each edge after its
launching clock edge, and the clock tree's figures are the earliest and
latest arrival at the register and macro clock pins. The check fails on any
arc without a flat path, any flat path without an arc, and any difference
above the allowance.

The allowance is derived from what a model cannot carry. An input arc and a
clock tree arc are single values from the same timing as flat, written to
0.00001 ps, so anything above rounding is an error, and we allow 1 ps. An
output arc is read at the budget's 4 fF plus the pin's own capacitance, as
the top's timer reads it. Its table adds the driver's Liberty delay for the
4 fF as if the load sat on the driver, while flat timing puts the 4 fF at the
far end of the block's wire to the pin, where the wire's resistance both
adds delay and hides part of the load from the driver. The difference
therefore stays within the delay that the table adds for the 4 fF (its slope
times 4 fF), which is allowed on top of the 1 ps. The largest such allowance
is given with each group in the table. A shifted arc of 50 ps, as in the
fault below, exceeds every allowance.

Beside the comparison, the table gives what the top must add to the models.
OCV is the largest amount by which the 5% derates move a figure in flat
timing (setup and hold from each input's slack, clock-to-output from the
latest arrival). The output spread is the model's clock-to-output less the
shortest path to the same output with the early derate, which is how
optimistic a hold check against the model can be.

The result at all three corners is given below. Each cell is the worst
difference, model less flat, in ps, with its port. Setup, hold and the clock
tree agree to 0.0 ps at every corner.

========  ======  =====  ============================  =======  =====  ==================
Group     Corner  Arcs   Clock to output               Allowed  OCV    Output spread
========  ======  =====  ============================  =======  =====  ==================
streams   SS      604    -0.5 (``ref_tready``)         11.6     +48.3  +405.6
solver    SS      402    -2.0 (``sums_data[9]``)       12.0     +42.0  +228.2
ring      SS      102    -1.6 (``ring_out_data[14]``)  11.7     +43.2  +391.3
resets    SS      2      .                             .        .      .
scan      SS      54     -11.6 (``scan_out[3]``)       3.1      +35.2  +53.1
streams   TT      604    -0.5 (``ref_tready``)         8.0      +36.2  +303.9
solver    TT      402    -2.3 (``sums_data[9]``)       8.1      +30.8  +195.5
ring      TT      102    -1.4 (``ring_out_data[14]``)  8.0      +31.1  +268.5
resets    TT      2      .                             .        .      .
scan      TT      54     -11.8 (``scan_out[3]``)       2.3      +27.0  +35.8
streams   FF      604    -0.5 (``ref_tready``)         5.9      +29.5  +248.9
solver    FF      402    -2.6 (``sums_data[9]``)       6.0      +25.4  +175.3
ring      FF      102    -1.3 (``ring_out_data[14]``)  6.0      +24.0  +194.9
resets    FF      2      .                             .        .      .
scan      FF      54     -11.9 (``scan_out[3]``)       2.0      +22.2  +26.2
========  ======  =====  ============================  =======  =====  ==================

The check fails on the ``scan_out`` arcs only. All 18 of them at each corner
are faster in the model than in flat timing, by up to 11.6 ps at SS, 11.8 ps
at TT and 11.9 ps at FF, against allowances of 1.7 to 3.1 ps. Each chain's
end drives its ``scan_out`` pin over the longest wires of the block (10.5 to
29.3 fF in the SS model), because the scan stitching connects the port to
the last flip-flop's output and removes the port's buffer. The flat timer
delays the 4 fF at the far end of that wire by the wire's resistance, which
the model's table cannot carry. It stays a listed miss. A top that times
``scan_out`` in the functional mode from the models must add 12 ps, and the
shift mode is timed flat anyway. The functional outputs agree within 2.6 ps.

At two threads, beside the release run, the model sessions took 157 s (SS),
153 s (TT) and 160 s (FF) with 2.7 GB at most, the flat sessions 259 s (SS),
191 s (TT) and 197 s (FF) with 2.2 GB, the view checks 28 s with 1.2 GB, and
the comparison 0.6 s in ``tclsh``.

A deliberate fault shows that the check rejects a bad model:
``make views-check-fault`` links the views into ``build/rgbd_odometry/views_fault``,
shifts both tables of the setup arc of ``pose_valid`` in the SS model by
+50 ps and moves the abstract's pin ``sums_data[5]`` by one track (0.192 um),
with ``scripts/views_fault.py``. The model check must fail and name
``pose_valid``, and the view checks must fail and name ``sums_data[5]``.
The target runs only after a passing model check, so while the ``scan_out``
arcs fail it must be run by hand with its own commands and judged by the
arcs that it names.

What was checked and what was not
---------------------------------

We ran ``make views views-check`` to its end on the run's database, with the
scripts of its commit: every step of ``make views``, the flat timing at SS,
TT and FF and the comparison, which fails on the ``scan_out`` arcs only.
The fault of ``make views-check-fault`` was run on R1's views only (layout at
commit 2291d72), by hand with the target's own commands at SS and FF, and
not on the views of any later run.

- DRC ran on 113 of the die's 564 windows, the sample that the sign-off
  command draws by default, and passed. The other windows were not checked,
  and the 70,589 markers in the 16 rules that stock blocks also break were
  not judged.
- The eight macros are black boxes. The GDS holds empty cells for them, so
  DRC and LVS saw only their LEF pins, and their timing at every corner comes
  from the typical-only ``fakeram_256x128`` Liberty with a 10% derate. Any
  figure that includes a path through a macro, the macro clock pins' delay or
  the macros' power is therefore an estimate. No port arc of the models
  starts or ends at a macro (the model check lists any that does).
- ASAP7 has one set of extraction rules, so the SS, TT and FF parasitics are
  one extraction. The corners differ in their cells only. The views' SPEF
  of each corner equals sign-off's extraction of the same corner byte for
  byte once the date line is removed. Both write the bus brackets of
  internal nets escaped (``cfg\[0\]``) and those of ports plain
  (``pose_data[0]``), so normalising the escaping changed nothing.
- The abstract was checked against the database, not tried at a chip top:
  no top-level placement, route or pin access ran with it.
- The models were checked against flat timing of the same netlist and SPEF
  in the functional mode only. No model exists for the shift mode, and the
  check does not judge the top's own drivers, loads, derates or
  uncertainty.
- The static drop was computed at one activity, the workload simulation of
  the testbench, with 3 mW on each macro.
