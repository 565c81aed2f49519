Rebuild of release 1.0
======================

Release 1.0 is the layout of run R3. RC1 was one ``make signoff`` of commit
14a2d2a on a clean clone with an empty build folder, on a 15-core machine of
the same kind with a swap file added. It ended in stage 10 with ``make: ***
[flow/signoff.mk:13: signoff] Error 2``, so it has no layout, verdict or own
check. Its stages had departed from R3's before routing, although no input
of stages 1 to 9 changed between b59986c and 14a2d2a:

=============================================  ====================  ====================
Figure                                         R3                    RC1
=============================================  ====================  ====================
synthesis, cells                               112,598               112,598
tree: ring entry from the ring's mean          +5.3 ps               +7.8 ps
tree: long clock wires                         29 buffers, 17 nets   36 buffers, 21 nets
tree: hold buffers                             5,017                 4,151
global route: slew buffers                     577 in 227 nets       538 in 220 nets
global route after repair, SS setup / hold     +22.1 / +10.7 ps      +21.1 / +11.7 ps
global route after repair, FF hold             +9.9 ps               +10.0 ps
detailed route                                 7,493 s, 44.2 GB      4,628 s, 44.2 GB
routed (OpenRCX), SS setup / hold              +23.1 / -0.5 ps       +16.6 / -8.1 ps
routed (OpenRCX), FF hold                      +3.4 ps               -1.2 ps
ECO stage                                      7 flavour swaps       0 swaps kept, then
                                                                     a routed round
=============================================  ====================  ====================

RC1's routed round added 9 hold buffers on 18 nets. The router ran pin
access over the whole block (4 minutes) and two iterations over it (406,
then 372 violations, 31 minutes, 47.7 GB peak for the stage), and stopped in
the third on a pin that the round had not touched, as R3's first try had::

    [ERROR DRT-1231] Pin u_residual_weight.carried\[476\]$_DFFE_PP_/SI does not have access point
    Error: eco.tcl, 194 DRT-1231

Three causes stand behind this. Each is described below with its fix.

Synthesis did not repeat
------------------------

Two syntheses of 14a2d2a, run side by side from empty build folders (D1 and
D2), wrote different netlists. Their logs matched line for line apart from
run times and temporary paths, and the cell counts by type matched, but
77,093 lines of ``1_synth.v`` differed, all in the names of cells and wires
inside the units. Every later stage then differed as well, so this is where
RC1 left R3.

RTLIL dumps after each step of ``flow/synth.tcl`` located it. The two runs
agreed line for line through ``abc``. After ``splitnets``, ``opt_clean``,
``hilomap`` and ``insbuf`` they held the same objects in a different order,
and ``rename -enumerate`` numbers cells and wires in that order. Elaboration
on one thread (``read_slang -j 1``) changed nothing. With the design sorted
before numbering and writing, only the buffers that ``insbuf`` adds for
unit outputs that drive each other still changed names, since ``insbuf``
creates them in a varying order and names them by a counter. Named after the
wires they drive (``rename -wire``), the two netlists were the same byte for
byte (commit 88933c4).

The other candidates were checked as follows. With the same netlist (D1's
``1_synth.v`` copied into D2's empty build folder), floorplan, scan swap,
power grid, global placement and detailed placement wrote identical
checkpoints, byte for byte, at the pinned four threads while other runs
shared the machine. The tree stage did not: of some 130,000 instances, one
cell had another orientation, and its log showed why::

    D1  [INFO DPL-0020] Mirrored 49152 instances   HPWL after 798885.7 u
    D2  [INFO DPL-0020] Mirrored 49153 instances   HPWL after 798886.3 u

with the same HPWL before mirroring (812,819.4 um). ``optimize_mirroring``
ran in the session that had done the tree stage's threaded repair. Run on
D1's tree checkpoint in four fresh sessions, two of them with address
randomization off, it gave the same result four times. Two full builds of
88933c4 (D3 and D4) then repeated byte for byte through the tree stage, so
the step does not always depart. Each placement stage now runs its last
legalization and mirroring in a session of its own (``flow/legalize.tcl``),
at the cost of reading the checkpoint once more. Mirroring
takes 1.7% off the wire length, so it stays.

The stage scripts have no loop bounded by time and take no order from a
file listing. Besides the kit and the installed tools, the only file read
from outside the checkout is Yosys's merged-Liberty cache in ``/tmp``, which
is keyed by the library paths and gave the same log in both runs.

``make digests`` writes, for each stage, a digest of its checkpoint with
instances, nets, guides and wires listed by name, so that two builds can be
compared stage by stage where the database files themselves differ in
internal order. D3 and D4 gave the same digests through the tree stage::

    1_synth.v           b2b5d977340c10aebce963ec168564df29e7ba36c17a278ba56f7a89331a437b
    6_detail_place.odb  85857cd35c0b2d689c8d89adb99a4d22e38c62447d5fb8d6d544924470275056
    7_cts.odb           a544a83841ab0494c2c82101967ebd2a066f1f2108e16532ef77c12c75650318

Two more full builds, of 83c38b4 with legalization and mirroring in their
own sessions and the ring entry's lead (D5 and D6, side by side with a
detailed route and a sign-off run on the machine, so that the placement
and tree stages took 13 to 15 and 41 to 43 minutes), wrote the same checkpoint files
byte for byte at every stage through the tree stage. So did T1, a third
build of the same stage scripts (``7_cts.odb`` sha256 aace662bae13e417...
in all three).

Hold lost from global route to extraction
-----------------------------------------

``make hold-correlation`` times the routed layout's worst hold endpoints
(400 of each path group) at each corner on OpenRCX's SPEF, and the same
endpoints on the global route's estimate. On R3:

======  ======================  =====  =======  ======  ======  =============  ========
Corner  Class                   Count  Mean     5%      Worst   Routed worst   Clock
======  ======================  =====  =======  ======  ======  =============  ========
SS      register                782    -1.9     -7.9    -14.8   +19.4          -35.2
SS      port ring_in_data       16     -11.7    -16.1   -16.1   -0.5           -31.0
SS      port scan_in            1      -23.9    -23.9   -23.9   +22.1          -29.9
FF      register                758    -1.9     -7.1    -12.0   +3.4           -20.7
FF      port ring_in_data       7      -10.8    -11.2   -11.2   +14.5          -13.7
FF      port tgt_tdata          28     -1.2     -4.1    -4.2    +6.3           -14.6
======  ======================  =====  =======  ======  ======  =============  ========

The columns are the change of hold slack (ps, routed minus estimate), the
worst routed slack of the class, and the mean change of the capture clock's
arrival. The clock arrives 30 to 35 ps earlier at SS once routed. Wire
capacitance, compared net by net over 117,446 nets (routed over estimate),
is 0.875 on signal nets, 0.80 on the tree's leaf nets and 0.65 on the
trunk's nets with their double-spacing rule, and the data paths' own wires
change little. So the estimate makes the clock's wires slower than the
extraction does, and most of all the trunk's.

Registers lose little, because launch and capture move together, but the
ring's inputs lose 11 to 16 ps at SS. Their input delay counts from the
ring's mean arrival, which falls with the trunk's wires (39 ps at SS on
the worst path), while the input stage's entry branch is mostly delay
buffers and falls 31 ps. A uniform capacitance scale of 0.87 on the
estimate halved the loss but moved the estimate's SS setup from +21.7 to
+36.4 ps against +23.1 ps routed, so it was not taken. The fixes are two
margins, each derived from this table:

* The tree stage leaves the ring's entry branch ``CTS_ENTRY_LEAD`` (10 ps)
  early at SS, where it stopped within half a delay buffer of the ring's
  mean before (R3 +5.3 ps, RC1 +7.8 ps, D1 -4.1 ps).
* The global route stage repairs hold to ``GRT_HOLD_MARGIN`` (13 ps, the
  worst register loss at FF plus 1 ps), where it used the tree's 10 ps.
  Its repair rounds now also run when hold is short of that margin, not
  only on a miss.

The flavour swaps and the routed round of the ECO stage stay as the
fallback.

T1: a rebuild through the ECO stage
-----------------------------------

T1 built the stage scripts of 83c38b4 from synthesis through the ECO stage,
one stage at a time, with other runs on the machine. Its tree stage put in
3,720 hold buffers and left the ring's entry branch 14.5 ps early. The global
route stage ran two repair rounds, which put in 388 hold buffers for the
13 ps margin::

    after the electrical repair: ss setup WNS -5.0 ps  TNS -39.8 ps  hold WNS 6.6 ps
    after the electrical repair: ff setup WNS 255.5 ps  TNS 0.0 ps  hold WNS 6.9 ps
    after repair round 2: ss setup WNS 22.1 ps  TNS 0.0 ps  hold WNS 13.7 ps
    after repair round 2: ff setup WNS 255.5 ps  TNS 0.0 ps  hold WNS 13.0 ps

Detailed routing ended with no violation in 8,192 s at a peak of 42.1 GB.
The ECO stage found nothing to repair::

    routed: ss setup WNS 29.0 ps  TNS 0.0 ps  hold WNS 1.8 ps
    routed: ff setup WNS 264.5 ps  TNS 0.0 ps  hold WNS 3.1 ps
    routed: 0 slew and capacitance misses

``make hold-correlation`` on T1:

======  ======================  =====  =======  ======  ======  =============  ========
Corner  Class                   Count  Mean     5%      Worst   Routed worst   Clock
======  ======================  =====  =======  ======  ======  =============  ========
SS      register                783    -1.8     -6.0    -18.5   +16.2          -34.9
SS      port ring_in_data       16     -9.8     -13.1   -13.1   +1.8           -31.6
SS      port scan_in            1      -18.1    -18.1   -18.1   +33.2          -32.9
FF      register                747    -1.4     -5.1    -12.5   +3.1           -21.0
FF      port ring_in_data       9      -16.2    -18.1   -18.1   +16.6          -13.7
FF      port ref_tdata          21     -2.2     -3.4    -4.6    +10.9          -13.3
======  ======================  =====  =======  ======  ======  =============  ========

The spread is the same as R3's. The ring's inputs still lose about 10 ps at
SS, but they started from the 13 ps margin, so the routed hold of the
whole block is +1.8 ps at SS and +3.1 ps at FF, where RC1 had -8.1 and
-1.2 ps. That is thin: the ring's inputs are the SS minimum, and in R3
sign-off's FF hold came out 1.6 ps below OpenRCX's. T1 did not reach the
finish stage or sign-off. Its stage digests are in ``digests_T1.txt``, for
comparison with the next clean build (the ECO stage changed nothing, so
``10_eco`` has the digest of ``9_detail_route``).

An ECO route over the whole block
---------------------------------

The ECO stage's routed round ran the detailed router in the session that
also held both corners' timing and parasitics. The router recomputes pin
access for every instance and runs its iterations over every tile of the
block, however few nets it routes, and the stage peaked at 47.7 GB. The
round destroyed the wires of the nets on new, moved or resized cells only,
so wires of other nets that crossed the new cells' place on M1 or M2 now
collided with their pins. These are the likely source of RC1's 406
violations: with those nets taken out as well, the same whole-block route
on R3's database (E1b, below) had no violation at 10% and 20% of its first
iteration. The repair of such violations rips up and reroutes nets that the
round had not touched, which is how we read the stop on an untouched pin.
RC1's router log was not at hand, so that last step is inferred, not
observed.

The stage now runs each step in a session of its own: extraction, a repair
pass on the extracted timing, the route, and the merge of the new wires
into the repaired database. The repair pass also takes out the wires of
every net with a shape on M1 or M2 over a new, moved or resized cell. The
route runs on a copy of the block cut down to a window around the nets to
route (their pins and guides with ``ECO_ROUTE_MARGIN``, 5 um, around them).
Inside the window every other net keeps its wire and via shapes as special
wiring, which the router treats as fixed, with its pins disconnected, and
every cell outside the window is left out. The new wires are written as
DEF routing and encoded into the repaired database by ``flow/eco_merge.tcl``
(a round trip of three nets, with patches, vias and a clock net's
non-default rule, gave the same DEF text). A route that still stops with
DRT-1231 names the pin, and the next try takes out that pin's net too, up
to ``ECO_ROUTE_TRIES`` tries.

E1b: the routed round on R3's routed database
---------------------------------------------

E1b ran the new ECO stage on a copy of R3's ``9_detail_route.odb``, whose
hold is -0.5 ps at SS, with the flavour swaps turned off
(``ECO_SWAP_PASSES=0``), so that the round had to add cells. It ran at 10
threads while other runs shared the machine::

    routed: ss setup WNS 23.1 ps  TNS 0.0 ps  hold WNS -0.5 ps
    routed: 6 cells new, resized or moved, 16 nets to reroute (12 on their pins, 4 over them)
    ECO route window: (0.00 39.46) to (122.42 110.45) um, 17 nets
    ECO route: 10454 nets held as 178153 special shapes, 119406 cells outside the window left out
    ECO route violations: 0
    after ECO round 1: ss setup WNS 23.1 ps  TNS 0.0 ps  hold WNS 6.2 ps
    after ECO round 1: ff setup WNS 263.0 ps  TNS 0.0 ps  hold WNS 3.6 ps

=================================  ====================  ======================
Routed round                       Before (RC1, R3)      After (E1b)
=================================  ====================  ======================
nets routed                        18 (RC1)              17
router                             whole block           window of 122 x 71 um
pin access                         4 min, whole block    2 s, window
time to a routed database          stopped after 35 min  125 s route, 14 s merge
                                   (RC1), 75 min (R3)
peak memory                        47.7 GB (RC1 stage)   4.9 GB (route)
result                             DRT-1231              0 violations
whole ECO stage                    stopped               916 s, 5.1 GB peak
=================================  ====================  ======================

The 17th net had no wire in R3's routed database and was routed with the
others. E1b's layout was then filled and streamed by the finish and GDS
scripts of 83c38b4 and judged by sign-off's layout checks alone
(``signoff run --only routing,drc,lvs``)::

    PASS  lvs          7 of 7 items passed, 526 s
    PASS  routing      6 of 6 items passed, 1595 s
    PASS  drc          3 of 3 items passed, 2524 s

DRC ran on the command's sample of 113 of the 564 windows, which was not
checked to cover the ECO's window. Before the window, the same round over the whole block with the
over-cell nets taken out reported no violation at 10% and 20% of its first
iteration, where RC1's had ended it with 406, but it had reached 37 GB at
20% and was stopped. A try with ``MALLOC_MMAP_THRESHOLD_=131072`` grew the
same way (16.2 GB at 10%, against 16.3 GB without it), so the memory is the
router's own data for the whole block rather than the allocator's. A try
with ``MALLOC_ARENA_MAX=2`` was so slow in pin access that it was stopped
before its first iteration.

R4: the clean rebuild, release 1.0.1
------------------------------------

R4 is one ``make signoff`` of commit e028a1e on a fresh clone of main with an
empty build folder, started at 19:02 and left alone apart from the reading
of its logs. It shared the machine with the ECO 1 trials (E2a, E2b in
``eco1.rst``), the views of its own layout and its stage digests, so its
times are upper bounds. It ended ``SIGNOFF PASS rgbd_odometry: 28 passed``
and every own check passed, which makes its layout release 1.0.1.

Its stages repeated T1 exactly. ``make digests`` on R4 gave T1's digest for
every checkpoint from the floorplan through the ECO stage
(``digests_R4.txt`` against ``digests_T1.txt``), and the finish stage run
on T1's ECO checkpoint wrote a ``final.def`` equal to R4's byte for byte.
So T1's hold correlation holds for R4 as it stands, and it was not run
again.

=============================================  ====================  ====================  ====================
Figure                                         R3                    RC1                   R4
=============================================  ====================  ====================  ====================
synthesis, cells                               112,598               112,598               112,598
detailed place, SS setup WNS / HPWL            .                     +3.58 ps / 748,351 um +3.5 ps / 757,142 um
tree: ring entry from the ring's mean          +5.3 ps               +7.8 ps               -14.5 ps
tree: long clock wires                         29 buffers, 17 nets   36 buffers, 21 nets   39 buffers, 20 nets
tree: hold buffers                             5,017                 4,151                 3,720
global route: slew buffers                     577 in 227 nets       538 in 220 nets       617 in 249 nets
global route: hold buffers                     .                     .                     388
global route after repair, SS setup / hold     +22.1 / +10.7 ps      +21.1 / +11.7 ps      +22.1 / +13.7 ps
global route after repair, FF hold             +9.9 ps               +10.0 ps              +13.0 ps
detailed route                                 7,493 s, 44.2 GB      4,628 s, 44.2 GB      6,816 s, 42.3 GB
routed (OpenRCX), SS setup / hold              +23.1 / -0.5 ps       +16.6 / -8.1 ps       +29.0 / +1.8 ps
routed (OpenRCX), FF hold                      +3.4 ps               -1.2 ps               +3.1 ps
ECO stage                                      7 flavour swaps       stopped, DRT-1231     nothing to repair
sign-off, SS setup / hold, FF hold             +23.1 / +6.1, +2.7    .                     +29.0 / +0.29, +3.1
=============================================  ====================  ====================  ====================

The tree stage's entry branch now leads by ``CTS_ENTRY_LEAD`` (10 ps), so
R4's -14.5 ps is by design. Sign-off's worst hold is +0.29 ps at SS, from
``ring_in_data[2]`` to ``u_ring.header_forward[2]``, where OpenRCX read
+1.8 ps. That is the ring's input stage again, and it is thin: a rebuild
that differed in any stage could miss it. ECO 1 on this layout moves the
ring_clk trunk buffer that sets the input stage's timing, and its trial E2b
read +3.7 ps there on OpenRCX.

Stage times of R4 (``logs/*.log``), with the sign-off run and own checks
(``make signoff``) and the release run (``make release``) on the same
layout:

=====================  ==========  ===========
Stage                  Time        Peak memory
=====================  ==========  ===========
synthesis              239 s       0.5 GB
floorplan, scan, grid  230 s       1.9 GB
global placement       146 s       1.3 GB
detailed placement     173 s       1.3 GB
clock tree             1,005 s     2.7 GB
global route           1,591 s     4.1 GB
detailed route         6,816 s     42.3 GB
ECO stage              291 s       3.4 GB
finish and GDS         456 s       5.0 GB
sign-off run           3,532 s     .
own checks             1,720 s     .
release run            4,001 s     .
=====================  ==========  ===========
