Placement run P1
================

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

The picture in ``layout.png`` is P1's global placement, cells coloured by
unit: macros grey at both ends, lanes orange against the spine, warp green,
Jacobian blue, residual and weight violet, sample magenta, sequencer yellow,
ring cyan, band writer red.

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

What went unchecked
-------------------

No placed timing exists yet, so the setup slack at SS, the lane-loop path
group, the SLVT share and the placed density map (review finding R7) are not
measured. The congestion map at global route (R6) was not run.
