ECO 1: port buffers and the clock tree's slow pins
==================================================

ECO 1 was planned as the change for release 1.1, made on release 1.0.1's final database
(run R4) the way a released block is changed: the RTL, constraints and flow
scripts stay as they are, and ``eco/eco1.tcl`` edits a copy of the routed
database. It mends two things that 1.0.1 still has. The chains' last
flip-flops and the flow's port buffers drive their pins over the longest
wires of the block, so the timing models carry that wire as pin
capacitance and the ``scan_out`` arcs fail the model check. And one input
on the ring_clk trunk is slower than 60 ps at TT.

The trials were run by hand on copies, with the scripts of the working
tree at the time. E2a was run three times on T1's layout (finished by the
flow's finish stage), which equals R4's byte for byte, while the scripts
took shape. E2b ran the scripts of 7ccd5b1 on R4's ``final.odb`` itself,
at four threads, while R4's own sign-off and views shared the machine, and
its layout was then filled and streamed by the flow's finish and GDS
scripts. Neither is
the ECO's run of record (E2), which must come from one ``make signoff`` of
one commit on a clean checkout.

Port buffers
------------

Every signal port's net is measured on OpenRCX's extraction of the start
database. A port gets a buffer at its pin when that net carries more wire
than ``ECO1_PORT_WIRE_FF``, and every ``scan_out`` pin gets one whatever its
wire. The buffer (``BUFx2_ASAP7_75t_L`` at an output, ``BUFx4f_ASAP7_75t_L``
at an input, since an input's buffer then drives the long wire) goes on the
nearest free sites to the pin, and the port keeps its net, which then joins
only the pin and the buffer.

The threshold comes from 1.0.1's model check. Over the nine ``scan_out``
pins and three corners, the model was fast by 0.26 to 0.67 ps per fF of the
pin's wire (worst ``scan_out[5]`` at FF, 8.0 ps on 12.0 fF). The smallest
allowance that the check gives an output driven by the flow's
``BUFx2_ASAP7_75t_L`` port buffer is 5.8 ps (``ref_tready`` at FF). A port
left unbuffered at 5 fF is thus at most 3.4 ps off at the worst ratio, 2.4
ps inside that allowance, and 5 fF is half of the 10 fF that the change was
allowed. 341 signal ports were measured, and the 49 unread inputs have no
wire:

===============  ======  =====  ====================
Ports            Side    Count  Pin-side wire, fF
===============  ======  =====  ====================
``scan_out``     output  9      12.0 to 34.7
``sums_data``    output  54     6.3 to 17.1
``ring_out_data[9]`` output 1   5.2
``scan_in``      input   5      6.4 to 10.8
``tgt_tuser``    input   1      14.8
``pose_last``    input   1      13.8
===============  ======  =====  ====================

The clock ports are not signal ports and keep their nets. The full list,
with every port's wire, is the plan that the edit step writes
(``reports/eco1_plan.txt`` in the ECO's build folder).

Clock tree
----------

On the start extraction one clock tree input was over 60 ps at TT, the
input of the ring_clk trunk buffer that the global route's slew repair had
put 116 um from the ring_clk pin (``wire3264/A``, 66.8 ps). Its net is
driven from the port, so there is no driver in the block to size. The edit
step sizes that buffer up by one step (``BUFx12f`` to ``BUFx16f``) and
places it midway between the pin and its one load, 52 um further on. The
first trial placed it at the pin instead, and its own output wire, now 168
um long, became the slow one (107.1 ps at TT at the load). The own clock
report now fails on any clock tree pin over 60 ps at TT (``make
clock-report``), and ``make clock-report-fault`` shows it failing on a
tree whose longest buffered net is driven by a ``BUFx2``.

Placement and routing
---------------------

Only the new and resized cells move. A new cell takes the nearest row sites
that hold only fill and no M1 or M2 shape of another net, joins the region
of those sites, and the fill under it is taken out. The rest of the block is
locked around ``detailed_placement``, which moved nothing (0.0 um of
displacement), and every untouched cell is checked against the start
database. The finish stage then fills the gaps beside the new cells.

The nets whose pins changed lose their wires and are routed by the flow's
windowed round (``flow/eco_route.tcl``, ``flow/eco_merge.tcl``), one window
at a time, each window a group of nets whose boxes come within 5 um of each
other. No other net needed a new route, because no new cell sits under
another net's M1 or M2 shapes. The first trial still took out five nets
that crossed the new cells.

==============================  =================================
Figure (E2b)                    Value
==============================  =================================
cells added                     71 buffers, 25 fill cells
cells resized and moved         1 (``wire3264``)
fill cells removed              207
nets rerouted                   144, all on changed pins
windows                         2 nets (32 x 72 um), 12 nets
                                (178 x 41 um), 130 nets
                                (243 x 38 um)
route time, windows 1 to 3      156 s, 260 s, 489 s at 4 threads
                                (make pins 10)
route peak memory               8.0 GB of the 47 GB
whole ECO step                  2,249 s, 11.0 GB at its peak (edit)
==============================  =================================

Timing
------

OpenRCX on the start and the ECO's database (``eco/eco1_report.tcl``),
functional mode, ps:

=====================================  ==========================  ==========================
Figure                                 1.0.1 (R4)                  ECO 1 (E2b)
=====================================  ==========================  ==========================
SS setup / hold                        +29.0 / +1.8                +29.0 / +3.7
TT setup / hold                        +185.4 / +9.4               +185.3 / +10.3
FF setup / hold                        +264.7 / +3.1               +267.7 / +4.3
nearest output, SS setup               +36.1 ``tgt_tready``        +35.7 ``tgt_tready``
nearest output, FF hold                +52.6 ``sums_data[25]``     +59.3 ``ring_out_data[1]``
nearest input, FF hold                 +10.2 ``scan_in[0]``        +10.0 ``scan_in[0]``
slowest clock tree input at TT         66.8 ``wire3264/A``         49.2 (a leaf gate's buffer)
=====================================  ==========================  ==========================

Views and model check
---------------------

``make views views-check`` wrote E2b's views from its final database into
the ECO's folder at two threads, and every view check and every arc passed
(``MODEL CHECK PASS``). 1.0.1's views come from R4 with the same scripts.
Worst model less flat per group on clock to output, ps, with the allowance
in parentheses:

=======  ======  ============================  ============================
Group    Corner  1.0.1 (R4)                    ECO 1 (E2b)
=======  ======  ============================  ============================
scan     SS      -12.0 ``scan_out[3]`` (3.1)   -0.3 ``scan_out[8]`` (12.5)
scan     TT      -12.2 ``scan_out[3]`` (2.3)   -0.3 ``scan_out[8]`` (8.7)
scan     FF      -12.3 ``scan_out[3]`` (2.0)   -0.3 ``scan_out[8]`` (6.6)
solver   SS      -2.2 ``sums_data[14]`` (12.0) -0.4 ``sums_last`` (12.0)
solver   FF      -3.4 ``sums_data[14]`` (6.0)  -0.4 ``sums_last`` (6.0)
ring     FF      -1.0 ``ring_out_data[15]``    -1.0 ``ring_out_data[15]``
streams  FF      -0.5 ``ref_tready`` (5.8)     -0.5 ``ref_tready`` (5.8)
=======  ======  ============================  ============================

Pin capacitance in the SS model, from ``rgbd_odometry_ss.lib`` of both
(``capacitance`` of each pin, fF):

=====================================  ===================  ===================
Pins                                   1.0.1 (R4)           ECO 1 (E2b)
=====================================  ===================  ===================
``scan_out``, 9 pins                   12.0 to 34.7         0.19 to 0.36
``sums_data``, 54 buffered pins        6.3 to 17.1          0.22 to 0.47
``ring_out_data[9]``                   5.2                  0.29
``scan_in``, 5 buffered pins           7.5 to 11.9          1.19 to 1.25
``tgt_tuser``, ``pose_last``           15.3, 14.3           1.93, 1.25
largest unbuffered signal pin          ``scan_en`` 17.3     ``scan_en`` 17.3
=====================================  ===================  ===================

The inputs keep about 1 fF, the input pin of their ``BUFx4f`` buffer.

``scan_en`` carries 3.4 fF of wire and the input pins of its twelve loads,
so its capacitance is gate load, which the top's timer counts as it counts
any pin's. Two unbuffered pins moved with the new wires beside them:
``scan_in[4]`` from 4.4 to 5.6 fF and ``scan_in[6]`` from 5.1 to 3.8 fF.
The threshold was applied on the start database, so ``scan_in[4]`` now
carries a little more than 5 fF of wire and stays unbuffered.

Unchanged figures
-----------------

``make final-reports`` on both databases with their own OpenRCX
extraction (functional mode):

=====================================  ==========================  ==========================
Figure                                 1.0.1 (R4)                  ECO 1 (E2b)
=====================================  ==========================  ==========================
lane-loop setup, SS / TT / FF          +140.2 / +320.9 / +426.7    +140.9 / +321.6 / +427.3
lane-loop cells, LVT / RVT / SLVT      3,047: 3,039 / 5 / 2        3,047: 3,039 / 5 / 2
cells, SLVT share                      123,532, 104 (0.08%)        123,603, 104 (0.08%)
utilization                            58.2%                       58.2%
=====================================  ==========================  ==========================

The 71 new cells are all LVT, so the SLVT share does not move, and the lane
loops keep their cells.

Checks on E2b
-------------

Sign-off's frozen check and goals were tried on E2b's layout with an
earlier ``except`` list (``signoff run signoff/rgbd_odometry_eco1.toml
--only frozen,goals``). The ports, pins, pin order, outline, logic and
placement items passed, and so did the goals (71 cells added, 1 moved, 144
nets rerouted). The check failed on its own ``except`` list, whose
``FILLER_*`` entry matched no change, since sign-off's placement check
leaves fill out. The entry was dropped, and the check has not been run
again. The own clock report on E2b's database with its OpenRCX extraction
passed (worst 49.2 ps at TT), and ``make clock-report-fault`` on the same
database failed as it must, on ``clkbuf_leaf_10_clk/A`` at 85.2 ps.

What is open
------------

ECO 1 has no run of record, and release 1.1 became the status mend
instead (``signoff.rst``, R5 to R7), so the ECO was set aside. Its scripts
stay in ``eco/`` and run at commit 55682f9, where the Makefile includes
``eco/eco1.mk``; make and CI no longer run them. Its routed round still
leaves spacing violations against the nets it keeps. The flow's own ECO
stage now checks its merged routing with the router's check and routes
the offending nets again (R7), and ECO 1 would need the same step. The
trials shared the machine, so their times are upper bounds. The
``except`` list of the frozen check names the trunk buffer ``wire3264`` as
the trials' plan gave it. ``eco/eco1.tcl`` repeats the step procedure of
``flow/eco.tcl``, because the flow's scripts were to stay unchanged for
that release.
