Placement runs P1 to P3
=======================

P1 took the S2 netlist (130,520 cells, commit 9bd5ac7, flow of commit
be27278 and the fixes below) through floorplan, scan swap, power grid and
global placement, and failed in detailed placement.

============================  =======================================
Figure                        P1
============================  =======================================
die                           473.04 x 118.26 um
core                          468.72 x 113.94 um
utilization at floorplan      52.0% (16,519 um2 cells, 11,236 um2 macros)
spine region                  127.4 to 345.7 um, 48.6% local density
lane regions                  about 29 um wide, 47 to 49% local density
scan flops                    15,217 SDFHx1, 12 synchronizer flops kept
scan chains                   8 x 1,801 on clk, 808 on ring_clk
global placement              271 s at four threads
detailed placement            failed (DPL-0036, then DPL-0017)
============================  =======================================

P1's global placement, drawn with cells coloured by unit, had the macros at
both ends, the lanes against the spine, and the warp, Jacobian, residual and
weight, sample, sequencer, ring and band writer in the spine. ``layout.png``
has since been redrawn from later runs.

Cause and fix
-------------

The first detailed placement of the full design stopped with

    [ERROR DPL-0036] Detailed placement failed.

after ``repair_design`` had inserted 3,144 buffers in 1,262 nets. The lane and
spine regions are exclusive fences, and the buffers that repair and port
buffering add join no group, so the legalizer could not place them inside a
fence, and some landed over the macros far from any free row. The flow now
moves such cells into the free core or into the nearest region within 30 um
before each legalization (``adopt_region_cells`` and ``settle_loose_cells`` in
``flow/common.tcl``). The second attempt got past that point (305 cells moved
into the free core, 2,631 joined a region) and stopped with

    [ERROR DPL-0017] cannot place instance u_jacobian._42330_.

The spine's fence is the likely cause again, since the Jacobian's repaired
cells must fit inside it at 48.6% local density plus repair. Global placement
overflow ended at 0.634 at a target density of 0.60.

P2
--

P2 (commit c589fd4) keeps the lane fences and the bank channel fences but
drops the spine fence, which made repair and legalization take 858 s instead
of 18 s. Detailed placement then completes. Timing is with ideal clocks and placement parasitics,
scan flops, clock gates, 5% derates and the specification's uncertainty.

========================  ===========  ==========  ==========
Figure (mode func)        SS           TT          FF
========================  ===========  ==========  ==========
setup WNS                 -0.3 ps      152.2 ps    245.2 ps
setup TNS                 -0.3 ps      0           0
hold WNS                  11.8 ps      6.6 ps      0.5 ps
lane_loop setup WNS       222.2 ps     443.5 ps    549.8 ps
lane_loop sum to sum      282.0 ps     484.2 ps    607.6 ps
========================  ===========  ==========  ==========

Before setup repair the worst slack at SS was -376 ps. The lane_loop group
(1,568 endpoints) has 3,513 cells: 3,509 LVT, 3 RVT, no SLVT. Of all 133,399
cells 513 are SLVT (0.4%, against the 28% cap). Utilization after placement
is 55.6%. There are no unconstrained endpoints in func mode and no constraint
that matches nothing in either mode. Shift mode has +701.4 ps of setup slack
at SS. Its report lists 8,774 endpoints as unconstrained, mostly registers
behind clock gates whose test enable is held at 1, which OpenSTA does not
time; sign-off times those itself.

Nine of the ten worst paths run from ``u_sequencer.sums_lane[1]`` to
``sums_data``: about 330 ps of their 947 ps is wire on the lane read-out
select that spans both lane groups, so that select needs a pipeline stage in
the RTL. The combinational ``wr_ack`` return from the store to the band
writer is the next.

What went unchecked
-------------------

The setup-repair margin is 0, so the clock tree will take from P2's slack.
The lane and spine regions run at about 47% local density instead of 45%,
because at 45% they need 293.5 um between the macro groups and get 278.7 um.
The placed density map (review finding R7) and the congestion map at global
route (R6) were not made. Nothing ran past placement.

P3
--

P3 places the S3 netlist (commit 02b93a2) with the flow of P2. The die
shrinks with the cell area to 461.16 x 115.29 um (core 456.84 x 110.97 um,
52.1% at floorplan). Before setup repair the worst slack at SS was -152.6 ps
(P2: -376 ps), and repair and legalization took 286 s (P2: 858 s).

========================  ===========  ==========  ==========
Figure (mode func)        SS           TT          FF
========================  ===========  ==========  ==========
setup WNS                 +3.6 ps      171.6 ps    260.2 ps
setup TNS                 0            0           0
hold WNS                  11.9 ps      6.7 ps      0.5 ps
lane_loop setup WNS       220.0 ps     372.0 ps    477.6 ps
lane_loop sum to sum      415.5 ps     574.6 ps    674.0 ps
========================  ===========  ==========  ==========

The lane_loop group has 2,723 cells, 2,718 of them LVT and 4 RVT. Of all
115,123 cells 28 are SLVT. Utilization after placement is 55.9%. The worst
setup paths still run from ``u_sequencer.sums_lane`` to ``sums_data``
(+3.6 ps), now only through the ten-way select of the registered lane
read-outs. The worst hold paths are the ``ring_in_data`` inputs at FF
(+0.5 ps, ideal clocks), which the tree stage repairs. Shift mode has
+756.7 ps of setup slack at SS.

========================  ============  ============
Figure                    P2            P3
========================  ============  ============
cells after repair        133,399       115,123
setup WNS at SS           -0.3 ps       +3.6 ps
WNS before repair         -376 ps       -152.6 ps
repair and legalization   858 s         286 s
========================  ============  ============

The setup-repair margin is still 0, and the timing is with ideal clocks.

P4: fixed outline, lanes above the macros
-----------------------------------------

P4 places S3's netlist (commit 02b93a2) on the outline that is now fixed at
461.16 x 115.29 um. P2's and P3's maps showed the 25.6 um of rows above each
macro group, about 9% of the core, holding almost nothing but buffers, while
the spine averaged 56.6% and one Jacobian patch stood at 100%. P4 moves two
lanes of each side (3 and 4, 8 and 9) into those strips, side by side, and
lets the spine and the remaining bands share the room between the macro
groups in proportion to their area. The floorplan report gives:

========================  ==================  ==================
Region                    P3                  P4
========================  ==================  ==================
spine                     124.7 to 336.5 um   113.6 to 347.7 um
spine local density       47.7%               43.1%
band lanes                five a side, 48%    three a side, 43%
strip lanes               none                four, 29 to 34%
========================  ==================  ==================

The first try stopped in global placement (GPL-0301, a region at 822%
utilization). The loose-cell step ahead of global placement had moved every
unplaced cell on a port's net (the flops on clk, scan_en and the resets) to
that port, and so into the strip regions beside the side pins, which then
adopted 77,029 cells. The step now starts only real port buffers, the one
cell on their port's net, at their ports and leaves other unplaced cells to
global placement.

========================  ===========  ==========  ==========
Figure (mode func)        SS           TT          FF
========================  ===========  ==========  ==========
setup WNS                 +8.0 ps      169.8 ps    259.0 ps
setup TNS                 0            0           0
hold WNS                  34.0 ps      22.1 ps     12.3 ps
lane_loop setup WNS       146.7 ps     238.8 ps    296.8 ps
lane_loop sum to sum      377.7 ps     547.5 ps    653.6 ps
========================  ===========  ==========  ==========

Before setup repair the worst slack at SS was -195.3 ps (P3: -152.6 ps),
and setup repair met it again with 115,221 cells (P3: 115,123) at 56.0%
utilization. The lane loops lost 73 ps at SS against P3 (146.7 against
220.0 ps), because the strip lanes sit up to 110 um from the spine, and
keep a wide margin. The lane_loop group has 2,881 cells, 2,870 of them LVT
and 10 RVT, and 39 of all cells are SLVT. Hold is with ideal clocks.

P4 was taken on through the tree stage and global route with the flow of
its commit (run G3, without the tree changes C5 and C6), beside R2, which
has P3's floorplan. ``density.png`` and ``congestion.png`` are G3's, from
``make maps`` on its ``8_global_route.odb``. Over the 2.7 um bins of the
placed cells, and the global-route cells of M2 to M7:

=====================================  ============  ============
Figure                                 R2            G3
=====================================  ============  ============
hold buffers of the tree stage         9,719         9,257
after the tree: SS setup, hold         +20.8, +8.4   +25.8, +11.1
after the tree: FF hold                -4.1 ps       +5.2 ps
spine bins (x 130 to 330 um), mean     57.9%         54.6%
spine bins at 90% or more              59            35
all bins at 90% or more                147           143
horizontal cells at 90% or more        16,725        19,654
vertical cells at 90% or more          5             0
overflow                               0             0
after repair: SS setup, SS hold        +21.0, +14.6  +23.0, +10.5
after repair: FF hold                  +9.7 ps       +9.6 ps
=====================================  ============  ============

The spine is less dense and the tree stage needs fewer hold buffers, while
the wires from the strip lanes to the spine add horizontal demand, all
within capacity. The floorplan stays as P4 for the next whole run.

The strip lanes are not the default (``STRIP_LANES`` is 0 at commit 8914190).
With them, and with the tree changes of C6, the tree stage stopped because
the ring's input stage had been placed about 210 um from the ring_clk pin,
at the ring's body, where R2 had it within 14 um. The loose-cell change
above was also taken back at that commit, since with it the input stage
left its pins even without strip lanes. Holding the input stage at its
pins (a fence in the strip's free edge) is the next step for P4.
