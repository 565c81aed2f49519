Integration notes
=================

``rgbd_odometry`` is delivered as a hard macro for the chip top. It abuts the
depth ISP on its south edge and the pose solver on its north edge, and it sits
on the register ring between its west and east neighbours.

Views
-----

``make views`` writes the GDS, LEF, Liberty at SS, TT and FF, the netlist,
the SPEF of each corner and the constraints of both modes into
``build/rgbd_odometry/views/``. The files and what a user of each must know
are listed under Hand-off views below.

Placement and pins
------------------

The block is a 4:1 rectangle with its long edges north and south. Its outline
is fixed at RTL freeze and stated in the README.

===========================================  =================  ===================================
Ports                                        Edge               Neighbour
===========================================  =================  ===================================
``ref_*``, ``tgt_*``, ``clk``, ``rst_n``     south, middle      depth ISP
``pose_*``, ``sums_*``                       north, middle      pose solver
``ring_in_*``, ``ring_clk``, ``ring_rst_n``  west               previous ring node
``ring_out_*``                               east               next ring node
``scan_in``, ``scan_en``, ``scan_mode``      west               chip scan controller
``scan_out``                                 east               chip scan controller
===========================================  =================  ===================================

Signals use M1 to M7. The supply pins are the M8 and M9 straps, and the chip's
bumps feed the block on its M9 straps.

Supply bumps
------------

The block has no supply pins at the chip's edge. It is fed from the chip's
flip-chip bumps straight above it, and its sign-off drop check uses exactly
those bumps. The chip's bump grid must therefore be aligned with the block as
the plan states (section Bump feed), so that every bump over the block stands
at one of the block's pad positions and carries the stated rail. Every bump
over the block is a supply bump. The positions for the delivered outline are
listed in ``signoff/power_sources.toml``, one comment line a bump. For the
outline of run P3 the south-west bump is a VDD bump 26.91 um from the west
edge and 7.645 um from the south edge, and the grid continues at 50 um from it.

The specification's 3% limit covers the block's own grid from the pads down.
The drop in the bumps, the package and any chip wiring above the pads must fit
in the chip's budget on top of it. At the 66 mW of the design review's
estimate each of the 15 VDD bumps of the P2 outline carries about 6 mA on
average.

If the chip cannot place its bumps this way, the bump plan and the feed points
must be revised together and the block's drop check run again before the block
is accepted.

Timing budgets
--------------

The budgets count from the mean clock arrival at the block's registers, so the
chip top must deliver ``clk`` to the block's pin with the latency that the
timing views state.

=============================  ===========  ============  =================
Interface                      Input delay  Output delay  Clock
=============================  ===========  ============  =================
reference and target streams   350 ps       350 ps        ``clk``
pose and sums ports            400 ps       400 ps        ``clk``
register ring                  4 ns         4 ns          ``ring_clk``
scan                           4 ns         4 ns          shift mode, 10 ns
=============================  ===========  ============  =================

The block's inputs must be driven no weaker than ``BUFx2_ASAP7_75t_L``
(``BUFx4_ASAP7_75t_L`` for the clocks) and its outputs see at most 4 fF.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous to each other, and the block
synchronizes everything that crosses between them. Both resets are
asynchronous at the pin and synchronized inside, and each clock must run while
its reset is held. The minimum reset lengths are four cycles of the domain's
clock (interface document, section Resets). A core reset clears the active
settings, so software must commit the settings again after one.

Scan
----

In shift mode both clocks run at 10 ns and ``scan_en`` is high. Chains 0 to 7
are clocked by ``clk`` and chain 8 by ``ring_clk``. ``scan_out`` bit i ends
chain i. The chip's scan controller holds ``scan_en`` and ``scan_mode`` low in
functional mode. The chains are built from ``SDFHx*`` cells, whose only output
is inverted, so the polarity of each chain is stated with the final netlist.

Hand-off views
--------------

``make views`` writes the views for the chip top from the routed database
(``final.odb``) and its GDS into ``build/rgbd_odometry/views/``. Every view
that carries timing is written for the functional mode. The models and the
parasitics come from layout extracted with the platform's rules and from
propagated clocks.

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
     - Signal pins are on M4 and M5 at the edges given above. ``VDD`` and
       ``VSS`` are the M8 and M9 straps across the whole block. M1 to M9 and
       the Vt layers are blocked over the whole outline, so the top routes
       nothing over the block and feeds it only from the bumps on its M9
       straps.
   * - ``rgbd_odometry.v``
     - netlist
     - ``write_verilog`` without fill, decap and tap cells
     - Flat, with the buses of the RTL and no supply ports. It serves
       simulation and timing, not LVS.
   * - ``rgbd_odometry_ss.lib``, ``_ff.lib``, ``_tt.lib``
     - SS 0.63 V 100 C, FF 0.77 V 0 C, TT 0.70 V 25 C, functional mode
     - ``write_timing_model``, one OpenROAD session a corner with only that
       corner loaded, from the functional constraints without
       ``set_driving_cell``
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

Synthesis splits the ports into bits, so the flow's database and its
``final.v`` and ``final.def`` name each bit as a port of its own
(``pose_data\[0\]``). A view with such names links to no netlist that
connects the buses of the RTL, so ``make views`` first renames every such
port and its net to a bus bit (``pose_data[0]``) in a copy of the database.
The GDS pin labels already read as bus bits.

The timing models need some care at the top:

- A model is written in a session with only its own corner loaded. With
  several corners loaded, the fast model took the slow corner's
  clock-to-output delays, which hides hold misses at the top.
- The constraints for the models leave out ``set_driving_cell``, because
  ``write_timing_model`` counts the clock port's driver (about 25 ps) into
  every arc. The top times the block's pins with its own drivers.
- ``write_timing_model`` sets port delays, loads and derates aside. The
  models therefore carry no on-chip variation and no clock uncertainty, and
  the top must apply its own.
- Setup and hold at an input are given at the pin, so they include the
  block's clock tree. The ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs of ``clk`` and ``ring_clk`` give the range of
  that tree's delay, to which the top balances its own tree.
- Each output has one clock-to-output delay a corner, from its longest path.
  A hold check at the top against the FF model is therefore optimistic by
  the spread between the shortest and the longest path to that output, and
  needs a margin or flat timing. On the routed layout of the frozen RTL,
  the FF model gives ``sums_valid`` 587 ps at 4 fF, while its shortest path
  at FF takes 321 ps with the early derate.
- ``scan_en`` and ``scan_mode`` have no arcs, since the functional mode holds
  them by case analysis. The shift mode is timed flat, from the netlist, the
  SPEF and ``rgbd_odometry_shift.sdc``.
- ``VDD`` and ``VSS`` appear as input pins without arcs, and stay unconnected
  in a netlist of the top.

``make views`` ends by checking the views against the database and writes
``checks.txt`` beside them. It compares the ports of every view with the
database's (392 bits), looks for both supply pins on M8 and M9 and the
blockage of M1 to M7 in the LEF, and compares ``rgbd_odometry.sdc`` with
``final.sdc``. It reads the setup and hold of ``ref_tvalid`` and
``ring_in_valid`` and the clock-to-output delay of ``sums_valid`` and
``ring_out_valid`` at 4 fF from each model, and fails when the FF model is
not faster than the SS model.
