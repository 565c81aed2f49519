Clock tree and global route, runs C1 to C3 and G1 to G2
========================================================

These runs start from P2's detailed placement (133,399 cells, WNS -0.3 ps at
SS with ideal clocks) and take it through the clock tree (``flow/cts.tcl``)
and global route (``flow/global_route.tcl``) while the stages were written.
The stages as committed in cb1fd8b are those of C3 and G2. Every
OpenROAD session ran at eight threads. Timing is at SS and FF with both
corners loaded, the specification's uncertainty and 5% derates, placement
parasitics after the tree and global-route parasitics after routing.

Clock tree
----------

The tree is TritonCTS with LVT buffers (BUFx4 to BUFx12f), built at the
slow corner, the clock nets estimated on M5. Its root stands at the clk pin
in the middle of the south edge and runs north to the middle of the core,
where the first buffer splits the trunk west and east along the long axis
(``clkbuf_0_clk`` at (236.7, 59.4), then ``clkbuf_1_0_0_clk`` at
(201.6, 59.1) and a delay buffer at (245.5, 59.7)). TritonCTS puts the 43
clock gates on a tree of their own, builds each gated branch behind its
gate, and balanced the two with 113 delay buffers.

C1 used clusters of 20 sinks within 40 um. Its clock pins were far too
slow for the 60 ps that the specification allows at TT:

    tt  register pins  15229  worst   95.7 at u_ring.status_copy[3]$_SDFFE_PN0P_/CLK  over 60 ps: 6
    tt  macro    pins      8  worst  159.8 at u_target_store.g_bank[3].g_half[1].u_sram.u_ram/clk

Two causes were found. Each macro clock pin (25 fF) hangs on an ICGx1,
and a few leaf clusters spread over 104 to 123 um. C3 sizes the eight macro
clock gates up to ICGx4, clusters 10 sinks within 20 um and splits clock
wires longer than 50 um. A first attempt at C3 (C2) repaired hold with
scan_en free, where the scan enable's setup at 1 ns blocked the hold
repair, and was rerun with hold repaired in the functional mode, which
also times every SI.

=======================================  ===================  ===================
Figure (clock report on 7_cts)           C1                   C3
=======================================  ===================  ===================
clk insertion at SS, min / mean / max    430 / 470 / 528 ps   417 / 477 / 584 ps
clk skew at SS / TT / FF                 98 / 76 / 67 ps      167 / 118 / 91 ps
worst register clock-pin slew at TT      95.7 ps              39.6 ps
worst macro clock-pin slew at TT         159.8 ps             46.4 ps
hold buffers                             4,350                7,086
run time, peak memory                    1,334 s, 2.9 GB      1,075 s, 2.9 GB
=======================================  ===================  ===================

C3 after repair and legalization:

    ss setup WNS 15.8 ps  TNS 0.0 ps  hold WNS -1.5 ps
    ff setup WNS 215.2 ps  TNS 0.0 ps  hold WNS -0.7 ps

Global route
------------

Signals route on M2 to M7 and the clock on M4 to M7. At the platform's flat
0.25 adjustment the router loaded M2 to 40.2% and M7 to 0.2%. With 0.5 on
M2, 0.35 on M3, 0.25 on M4 and M6 and 0.15 on M5 and M7, M2 fell to 351,649
of demand from 461,089, for 5% more vias and 0.5% more wire:

    M2              761117        351287           46.15%             0 /  0 /  0
    M6              912339        257310           28.20%             0 /  0 /  0
    Total          6589504       1655406           25.12%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1202832 um

G1 ran one repair round. Its hold buffers and legalization cost setup on
nine ``u_sample.early`` registers and one ``u_stream_input.out``:

    global route: ss setup WNS -12.8 ps  TNS -35.4 ps  hold WNS -20.7 ps
    after repair: ss setup WNS -15.9 ps  TNS -61.3 ps  hold WNS 17.5 ps
    after repair: ff setup WNS 243.5 ps  TNS 0.0 ps  hold WNS 1.5 ps

G2 repeats the round while either check fails (at most three) with a
20 ps setup margin. One round was enough (66 setup endpoints, 25 buffers,
506 hold buffers, 928 s, 4.5 GB):

    global route overflow after repair round 1: 0
    after repair round 1: ss setup WNS 3.7 ps  TNS 0.0 ps  hold WNS 17.3 ps
    after repair round 1: ff setup WNS 243.5 ps  TNS 0.0 ps  hold WNS 1.6 ps

``flow/report.tcl`` on G2 gives, in the functional mode, setup 3.7, 175.3
and 251.9 ps and hold 17.3, 11.5 and 1.6 ps at SS, TT and FF, the lane loop
174.5 ps at SS with 3,445 LVT, 3 RVT and no SLVT cells, 144,522 cells of
which 711 SLVT (0.5%), 58.1% utilization and no unconstrained endpoint.
Shift mode has 682.7 ps of setup and 1.6 ps of hold at FF.

check_antennas found nothing (``Found 0 net violations``), as the kit's
LEF states no antenna rules.

Maps
----

``runs/density.png`` (R7) is the placed density after the global route's
repair, cell area over free area in 2.7 um bins. The spine averages 56.6%
(90th percentile 71.8%), the west and east lane groups 59.4% and 56.1%.
157 spine bins lie above 80%, most in one patch at x = 130 to 170 um, y =
25 to 45 um, where the Jacobian's step registers sit, which peaks at 100%.

``runs/congestion.png`` (R6) is global-route usage over capacity, the
horizontal layers above and the vertical below. Over the macros only M6
runs east and west, and it is used to 89% of its derated capacity on
average (90th percentile 94%, peak 100%), which is about 67% of its
tracks after the 0.25 adjustment, against R6's estimate of 560 of 850.
No cell overflows.

Later stages in test form
-------------------------

Detailed route, finish and the GDS ran on a copy of a global route in which
only the 1,449 nets inside a 20 x 20 um window (215 to 235 um, 30 to 50 um)
stayed regular and the others were set aside as special nets without
guides.

=====================================  ===============  ============================================
Run                                    Time, memory     Result
=====================================  ===============  ============================================
fill and detailed route                771 s, 4.9 GB    182,575 fillers, 3,054 um, 0 violations
pin access of the whole block in it    590 s            849 unique instance patterns
same with DROUTE_END_ITER=1            634 s, 4.8 GB    FAIL: 18 routing violations remain
finish                                 362 s, 3.1 GB    rows filled to 0.00 um2, both grids connected
finish with the set-aside nets back    .                FAIL: some nets are not routed
stream_gds.py                          11 s, 0.4 GB     332,023 cells and 112,906 vias, as in the DEF
=====================================  ===============  ============================================

The failure on leftover violations was the stage's behaviour when it ran,
and now only an unrouted net stops it. The router's own lines in the window run:

    [INFO DRT-0199]   Number of violations = 111.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

fakeram_256x128 has no layout in the kit, so its cell stays empty in the
GDS, which sign-off treats as a black box.

What went unchecked
-------------------

No full detailed route ran. On G2, registers on port paths lie up to
+113.8 ps from clk's mean at SS (+76.2 at TT, +54.5 at FF), at
``u_target_store.rd_data[268]``, behind a bank's ICGx1 data gate whose
subtree root sees 72.8 ps of slew at TT. The ring's port registers lie up to
+166.7 ps from ring_clk's mean, since the ring's input stage sits at the
west edge far from the ring's tree. clk's skew at SS is 175 ps. Hold at FF
has 1.6 ps left after legalization. Sign-off's clocks check was not run.

Clock tree C4 on P3
-------------------

R1's tree (C3's settings on P3) passed sign-off's clocks check with no room:
its latest clk port register sat 49.8 ps after the mean at SS, against
50 ps allowed. The clock report of the same tree before repair put most of
its 114 ps of skew on the wires that ``repair_clock_nets -max_wire_length 50``
splits after the tree builder, because only the long branches get the
extra buffers. Trees were built on P3's detailed placement with that split
left out (e), with the split at 100 um and 150 um (f100, f150), and with no
split but a buffer beside each register that the tree builder hung on a
branch net more than 50 um from its driver (h). Without the split, one
such register, ``u_target_store.g_bank[0].read_half`` at x = 25 um on a
level-7 net driven from x = 115 um, saw 83.4 ps of clock slew at TT. Seven
registers were found so in h, each given a BUFx4.

==============================  ========  ========  ========  ========
Figure (clock report, SS)       C3        e         f100      h
==============================  ========  ========  ========  ========
clk skew                        114.0 ps  80.1 ps   96.2 ps   78.4 ps
clk mean insertion              423.7 ps  408.2 ps  407.4 ps  406.8 ps
clk port registers, worst       +51.2 ps  -32.8 ps  -50.9 ps  -33.9 ps
ring_clk port registers, worst  +200.7    +135.9    +159.2    +133.6
register clock slew at TT       41.6 ps   83.4 ps   83.4 ps   36.8 ps
==============================  ========  ========  ========  ========

C3, e and f are the trees before repair; h is after its repair and
legalization (``7_cts.odb``), where the stage ended with

    ss setup WNS 20.1 ps  TNS 0.0 ps  hold WNS 7.4 ps
    ff setup WNS 255.5 ps  TNS 0.0 ps  hold WNS 2.8 ps

and 11,362 hold buffers, against R1's 11,179 on the same placement. The
hold buffers are therefore not set by the clk skew. h is the flow's tree stage
from commit 0895bff on. It leaves 32 buffer inputs inside the tree over
60 ps at TT (worst ``clkbuf_leaf_2_clk/A``, 102.7 ps), which the clock check
does not judge and the electrical check's 320 ps covers. The ring's input
stage is still about 134 ps late against ring_clk's mean, within the 500 ps
that 10 ns allows.

Hold buffers of the tree stage, run C5
--------------------------------------

R2's tree stage (``7_cts``) inserted 9,719 hold buffers, 8% of its cells
(R1 11,179), and C4 had shown that the clk skew does not set them. We traced
them with ``make hold-report`` (``scripts/hold_buffers.tcl`` and
``scripts/hold_table.tcl``) on a copy of R2's ``7_cts.odb``. The script
groups the buffers into chains, each starting at a hold buffer that no other
hold buffer drives, follows every chain through logic to the registers,
macros and ports that end its paths, and classes the chain by its worst
endpoint. The buffers are then taken out in memory and every endpoint is
timed without them at SS and FF, with placement parasitics, once under the
func constraints and once under the shift constraints, which took 199 s
and 172 s at two threads on C5's database. The slack (ps) is that of each
chain's worst endpoint in the functional mode:

============  ======  =======  ========  =======  ========  =======  ========  =======
Class         Chains  Buffers  FF worst  FF med   SS worst  SS med   fail FF   margin
============  ======  =======  ========  =======  ========  =======  ========  =======
scan SI       3,510   6,148    -51.0     +1.0     -78.2     +13.2    4,285     1,859
D pins (clk)  3,034   3,273    -27.2     -6.3     -22.0     +5.2     2,409     864
ring_clk      180     298      -85.5     +6.6     -119.5    +25.8    177       121
============  ======  =======  ========  =======  ========  =======  ========  =======

"fail FF" counts the buffers of chains whose worst endpoint misses hold at
FF without them, and "margin" those whose endpoint meets hold at both
corners and only falls short of the 10 ps ``HOLD_MARGIN``. Four buffers
serve an endpoint that fails at SS alone. No chain ends at a macro pin, an
output port or a clock-gate enable. 1,950 of the 3,034 D-pin chains end at
the lanes' ``rd_sum`` registers.

Cause
~~~~~

Scan SI pins take 63% of the buffers. Nothing lies between a QN and the
next SI, so the shift path's hold slack is clk-to-QN less the hold time,
the 8 ps uncertainty and whatever skew separates the two flops. The
functional mode times it too, because the SDFHx1 Liberty has an SI hold arc
without a ``when`` condition, which ``scan_en`` at 0 does not disable.
``flow/global_place.tcl`` stitches the chains by position before the tree
exists, and the tree builder clusters its sinks into leaves of about 16
sinks. In R2, 11,962 of the 14,962 clk links (80%) and 670 of the 807
ring_clk links joined flops on different leaf nets. Every SI endpoint that
needed a buffer was of that kind:

================  ======  =======  ========  ========
Launching flop    Chains  Buffers  FF worst  FF med
================  ======  =======  ========  ========
same leaf net     0       0        none      none
sibling leaf      67      67       +2.9      +8.5
other leaf        3,442   6,079    -51.0     +0.7
scan_in port      1       2        +24.3     +24.3
================  ======  =======  ========  ========

Of the twelve worst, eleven run from ``u_jacobian.out`` into the
``u_jacobian.six_cycle.weigh[*].hold`` registers, both behind clock gates.
We tested the other candidates in the same run. Endpoints that fail at SS
alone account for 4 buffers, so the repair at SS is not the cause. The
10 ps margin alone asked for 2,844 of the 9,719 (29%). We keep it, because
R1's sign-off had only 3.1 ps of hold left at FF. Port paths show up only
as D pins. The 198 D endpoints that only the shift
constraints ask buffers for (501 buffers, in ``u_stream_input``,
``u_band_writer`` and ``u_sequencer.pose``) all have an input port in their
fan-in.

By mode, 4,170 of the SI buffers are asked for by the functional check
alone and 119 by both modes. The shift constraints leave the flops of
4,185 of them untimed, because OpenSTA passes no clock through an ICG whose
SE is held at 1, so the shift figures say nothing about gated flops. The
clock arrivals are the same in both modes, so those links should need the
buffers in shift too, where sign-off times them.

Fix
~~~

``flow/scan_order.tcl``, sourced by ``flow/cts.tcl`` once the tree stands,
stitches each chain again in the order of the tree. Each chain keeps its
flops, its first flop at ``scan_in`` and its last at ``scan_out``, so chain
lengths, balance and port paths are those of placement. The flops between
follow a depth-first walk of the clock tree from the clock port, which
takes the branches of a net in falling order of mean arrival and then the
flops on the net, latest first. The script reads each chain back and stops
on any difference. Eight buffers that had only fed old links were removed.

A trial of the script on R2's tree, with the hold buffers taken out, cut
the SI endpoints under 0 ps at FF from 1,682 to 11 and those under 10 ps
from 4,138 to 38. C5 then ran the tree stage alone with the script in
place, on R2's ``6_detail_place.odb`` and stamps (only ``cts.sha`` was
rewritten). The tree appears to be R2's, with the same leaf changes before
the reorder as the trial and the same worst hold slack before repair
(-115.1 ps):

    scan chain 0 on clk: 1871 flops, leaf changes 1426 before and 208 after
    scan chain 8 on ring_clk: 808 flops, leaf changes 670 before and 83 after
    buffers left without loads by the restitching, removed: 8
    [INFO RSZ-0046] Found 1640 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3855 hold buffers.
    ss setup WNS 20.0 ps  TNS 0.0 ps  hold WNS 15.0 ps
    ff setup WNS 253.8 ps  TNS 0.0 ps  hold WNS 7.2 ps

==========================================  ===================  ===================
Figure (tree stage, placement parasitics)   R2                   C5
==========================================  ===================  ===================
clk links between different leaf nets       11,962 of 14,962     1,843 of 14,962
hold endpoints found before hold repair     5,835                1,640
hold TNS before hold repair                 -39,549 ps           -13,017 ps
hold buffers                                9,719                3,855
area added by hold repair                   +2.4%                +1.0%
setup endpoints found before setup repair   61                   69
SS setup WNS / TNS                          20.8 ps / 0          20.0 ps / 0
SS hold WNS                                 8.4 ps               15.0 ps
FF setup WNS / TNS                          253.6 ps / 0         253.8 ps / 0
FF hold WNS                                 -4.1 ps              7.2 ps
chain wire, flop to flop (Manhattan)        50,266 um            63,342 um
chain links over 50 um                      6                    56
run time, peak memory                       1,612 s, 2.9 GB      1,224 s, 2.6 GB
threads                                     8                    2
==========================================  ===================  ===================

``make hold-report`` on C5's ``7_cts.odb`` gives (ps):

============  ======  =======  ========  =======  ========  =======  ========  =======
Class         Chains  Buffers  FF worst  FF med   SS worst  SS med   fail FF   margin
============  ======  =======  ========  =======  ========  =======  ========  =======
scan SI       32      46       -37.3     +6.9     -50.5     +27.2    24        22
D pins (clk)  3,425   3,671    -26.9     -6.0     -22.4     +6.9     2,716     955
ring_clk      33      138      -85.5     -81.7    -119.4    -112.5   137       1
============  ======  =======  ========  =======  ========  =======  ========  =======

The D-pin buffers rose by 398. In R2, 563 SI chains (1,676 buffers) also
reached other endpoints and were counted under their SI pin, which may
account for this, but it was not traced. The D pins, with the lanes'
``rd_sum`` registers first, are now the largest class, and the ring's
header registers (``u_ring.header_hops``, -119 ps at SS) the worst.

What went unchecked
~~~~~~~~~~~~~~~~~~~

R2's stage was not rerun at two threads, and its eight threads are the
Makefile's setting rather than a figure from its log. The comparison rests
on the tree being the same, as the leaf counts and the slack before repair
suggest. After C5, the comment above ``tree_order`` in
``flow/scan_order.tcl`` was reworded, so the file differs from C5's in
that comment only, and its stamp reruns the stage. A rerun was stopped
after 171 s because the machine had no free memory. ``make check-floorplan``
on C5's ``7_cts.odb`` passed every chain check (nine chains from
``scan_in`` to ``scan_out``, clk chains of 1,871 and 1,872 flops, no
synchronizer on a chain). The scan shift simulation was not run on C5's
netlist, nor were global route, detailed route or sign-off, so no figure
here is from extracted parasitics. The chain wire grows by 13 mm, about 1%
of G2's total. The R2 class table came from a version of
``scripts/hold_buffers.tcl`` that still printed progress times and had no
check for an empty endpoint report. The R1 database was not analysed.

Clock tree run C6 on R2's placement
-----------------------------------

C6 reruns the clock tree stage (``make cts``, ``flow/cts.tcl``) on R2's
detailed placement with three changes to the tree. The own clock report
(``make clock-report``, ``scripts/clock_tree_report.tcl``) now measures
insertion delay the way the port budgets do. Stages 1 to 6 and their stamps
were copied from R2's build folder, and their content stamps were unchanged,
so only the tree stage ran. It ran at two threads and took 2,201 s (peak
2.4 GB), against R2's 1,612 s at eight. The figures below come from the
clock report, as changed here, on R2's ``7_cts.odb`` and on C6's, with
placement parasitics and the clock estimated on M5.

Ring input stage
~~~~~~~~~~~~~~~~

Most of the ring's registers sit east of the spine (90% of them at x = 247
to 299 um), but the 16 registers of its input stage and the ring's
reset synchronizer stand at the west edge beside the ``ring_clk`` pin. The
tree builder roots the ring's tree between the two groups, at (152.9, 92.1)
on R2, so the west group hangs at the end of its longest branch. On R2's
tree the input stage was clocked 85 ps after the ring's mean at SS, and
sign-off saw up to 188 ps on R1. R2's hold repair began on the ring's input
registers, and 583 lines of its log name a ``u_ring`` endpoint:

    [INFO RSZ-0046] Found 5835 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -115.124 | -39549.074 | u_ring.header_hops[1]$_DFF_P_/D

The tree stage now moves the ring sinks within 50 um of the pin
(``CTS_ENTRY_REACH``) onto a branch of their own. A BUFx4 beside them drives
the branch from the pin's net, and the leaf buffer that is left without
loads is removed. Delay buffers (BUFx2) are then added ahead of the BUFx4
until the group's mean arrival is within half a buffer of the ring's mean
at SS. The stage reads that mean with ``mean_clock_arrival``, the procedure
from ``/opt/signoff/sdc.tcl`` that the constraints already source for the
port budgets. In C6:

    ring entry: 18 sinks, 1 buffers removed, 9 delay buffers, +4.8 ps from the ring's mean at SS

Hold repair now starts elsewhere, and no line of it names a ``u_ring``
endpoint:

    [INFO RSZ-0046] Found 5308 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -73.942 | -37068.094 | u_band_writer.wr_data[118]$_SDFFE_PP0P_/SI

Between the 17 ring input ports and the registers they feed there are now
51 buffers, input buffers included, at most 3 on one port. R2 had 156, up
to 10 on one port (counted on both databases by a short odb script).

Clock edges inside the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

R2's tree left 36 clock inputs inside the tree over 60 ps at TT. The worst
was ``clkbuf_leaf_13_u_jacobian.six_cycle.step[17].u_step_gate.gclk/A`` at
104.2 ps. There were two causes. The RTL places every clock gate as an
ICGx1, whose edge was 62 to 87 ps at SS on one or two loads. Nine branch
nets driven by BUFx12f reach loads 60 to 135 um away, where the wire alone
makes the edge slow. A trial on R2's tree sized the ten lane gates and a
bank gate to ICGx4, which brought their loads from 62 to 87 ps down to 21
to 28 ps at SS. Sizing the long-wire drivers up to BUFx24 gained only 4 to
10 ps, for example:

    SIZE clknet_1_1_1_clk BUFx12f_ASAP7_75t_L -> BUFx24_ASAP7_75t_L input 23.8 ss 105.4 -> 98.4 tt 99.5 -> 95.1 hpwl 156.0

The tree stage now sizes every clock gate to ICGx4 (``CTS_GATE_CELL``)
before the tree is built. This includes the eight macro gates that it
already sized. After the tree, each group of loads over 60 ps at SS
(``CTS_MAX_SLEW``) on a buffer-driven clock net gets a BUFx12f halfway
along its wire. In C6 that was:

    long clock wires: 20 buffers on 9 nets

The gate models in ``tb/gate/icg_cell.v`` already cover ICGx4. No slew limit
was added to the constraints, so the specification's slew script for clock
paths is not needed for this change.

Mean insertion in the own report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On R1's final database with sign-off's SPEF, the report put clk's mean
insertion at SS at 477 ps, against 444 ps in sign-off's reference. The
report took each register's late arrival. Sign-off's port budgets count
from the arrival midway between the early and the late path. With 5%
derates both ways, the late arrival is about 5% above that. We ran a session
on R1's ``final.odb`` with sign-off's ``SS.spef`` and only the slow corner
loaded. Over the same 14,976 register clock pins it gave:

    MEAN clk       ss  late     476.68 ps over 14976
    MEAN clk       ss  early    410.63 ps over 14976
    MEAN clk       ss  mid      443.66 ps over 14976

``mean_clock_arrival clk ss`` gave 443.66 ps in the same session.

Sign-off's own figure is 443.658 ps (the mean of the ``sink`` lines in its
``func/SS`` timing facts). For ring_clk it is 318.063 ps, against 318.06 ps
in the same session. The midpoint of the rising arrivals gives sign-off's
figure to 0.01 ps with the kit's stock Liberty, so the other candidates add
nothing. These are the SPEF reading of the clock nets, the choice of sinks
(both leave the macro pins out), the rise or fall edge, source latency and
the driver slew at the root. The late figure of one corner (476.68 ps)
also agrees with the 477 ps recorded for the old report, which loads three
corners, so the corners loaded together were not a cause either. The report now takes the midpoint
for every insertion, skew and port-register figure. Its port-register
table also shows the earliest and the latest register, and splits them by
input and output ports.

The report as changed was not run on R1 (see below). On R2's ``7_cts.odb``
it puts clk's mean at SS at 378.9 ps, where the late arrival gave 407.2 ps.

Port registers of clk on R2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

R1's latest clk port register stood 49.8 ps after the mean at SS at
sign-off. On R2's ``7_cts.odb`` the report puts clk's port registers
between -23.7 and +17.0 ps of the mean at SS (-18.5 and +11.2 ps at FF).
The earliest is ``g_lane[0].u_lane.active.operand_plain[8]``. Tree C4 thus
keeps them within the 50 ps on R2's placement. The old report, with late
arrivals, gave -23.9 ps on the same database. C6 widens the range to -35.3
to +21.0 ps at SS, with the same register earliest.

Before and after
~~~~~~~~~~~~~~~~

=============================================  ======================  ======================
Figure (clock report, midpoint arrivals)       R2 ``7_cts.odb``        C6 ``7_cts.odb``
=============================================  ======================  ======================
clk mean insertion at SS / FF                  378.9 / 229.1 ps        359.3 / 217.5 ps
clk skew at SS / TT / FF                       117.4 / 87.6 / 70.4 ps  108.1 / 82.0 / 67.0 ps
clk port registers at SS, earliest / latest    -23.7 / +17.0 ps        -35.3 / +21.0 ps
clk port registers at FF, earliest / latest    -18.5 / +11.2 ps        -23.7 / +13.4 ps
ring_clk mean insertion at SS / FF             229.4 / 146.0 ps        228.0 / 144.3 ps
ring_clk skew at SS                            95.1 ps                 20.6 ps
ring input stage against its mean, SS          -0.1 to +85.5 ps        +1.6 to +8.7 ps
ring input stage against its mean, TT          -0.6 to +68.0 ps        -6.4 to +4.0 ps
ring input stage against its mean, FF          -0.7 to +57.3 ps        -16.2 to +3.9 ps
clock inputs in the tree over 60 ps at TT      36 (worst 104.2 ps)     0 (worst 58.3 ps)
worst register clock-pin slew at TT            52.5 ps                 52.6 ps
buffers from ring input ports to registers     156 (10 on one port)    51 (3 on one port)
hold buffers                                   9,719                   9,178
hold WNS before repair                         -115.1 ps               -73.9 ps
setup WNS at SS / FF after the stage           +20.8 / +253.6 ps       +20.5 / +254.3 ps
hold WNS at SS / FF after the stage            +8.4 / -4.1 ps          +11.9 / +3.8 ps
run time of the stage                          1,612 s at 8 threads    2,201 s at 2 threads
=============================================  ======================  ======================

The slack rows are the stage's own last lines, with both corners loaded and
placement parasitics:

    ss setup WNS 20.5 ps  TNS 0.0 ps  hold WNS 11.9 ps
    ff setup WNS 254.3 ps  TNS 0.0 ps  hold WNS 3.8 ps

The ring input stage rows cover the 20 registers that the report finds from
the ring's input ports. ``word_valid`` is one of them and sits in the east
group. The hold-buffer work in another clone was not part of C6, and the
drop from 9,719 to 9,178 comes from these tree changes alone.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The first attempt at C6 stopped after 175 s with ``Error: cts.tcl, 97
  extra characters after close-brace``. ``flow/cts.tcl`` had been edited
  (comments and one unused line) while the stage was running, and the
  session evidently read the script as it went. The stage was started again on the final file, which is the one
  its stamp records.
* C6 was not taken through global route, detailed route or sign-off. The
  ring's delay buffers are mostly cell delay, while the tree's wires grow
  when routed (the ring's mean at SS was 318 ps at sign-off on R1). So the
  input stage is likely to land some tens of ps before the mean at
  sign-off. That is well inside the 500 ps, but it was not measured.
* clk's earliest port register moved from -23.7 to -35.3 ps at SS. That is
  inside the 50 ps at this stage, but routing moved R1's latest port
  register to +49.8 ps, so this margin must be checked again on the routed
  layout.
* The report as changed was not run on R1's final database with sign-off's
  three SPEF files. The routed run beside this work left 3 to 5 GB of
  memory free. The midpoint rule was checked on R1 in a one-corner session
  only.
* The stage stops at 20 delay buffers on the ring branch without failing.
  Its ``fail`` when no ring sink lies within reach of the pin was never
  seen to trigger.
* The ring pin's own net (``wire3264/A``) stays at 74.1 ps at SS (58.3 ps at
  TT), because the long-wire step only treats nets driven by a buffer.
* The macro clock pins are 68.1 ps at SS on both trees. Sign-off judges them
  at TT, where they are 46.6 ps.
