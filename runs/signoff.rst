First whole sign-off run R1
===========================

R1 is ``make signoff`` in a clean clone of the repository, with ``build/``
empty. The layout stages up to global route were built at commit 2291d72.
Detailed routing first ran at 14 threads and was stopped when the router
passed 43 GB of the machine's 47 GB in its first iteration. The clone was
then moved to commit 0f85842, which routes at 10 threads and changes no
input of stages 1 to 8 (their content stamps were unchanged and they did
not run again), and the route was started again with a 32 GB swap file on
the machine. It was stopped once more at the end of a working session in its
fourth iteration and restarted from global route at commit 2fac2ee, whose
stage inputs are the same. The sign-off command then ran at 2fac2ee and,
with ``signoff/pending`` written, once more at b5f7673.

The run follows S3's RTL (frozen at 02b93a2) with the flow of C3 and G2 and
the M8 straps every 10 um.

Layout stages
-------------

========================  ==========  ==============================================
Stage                     Run time    Result
========================  ==========  ==============================================
synthesis                 275 s       112,598 cells, as S3
floorplan to placement    558 s       as P3 (setup +3.6 ps at SS, ideal clocks)
clock tree                1,569 s     11,179 hold buffers, 1,231 on scan_en
global route              1,161 s     no overflow, 1,118,371 um, one repair round
fill and detailed route   8,223 s     0 violations after 5 iterations, 46.0 GB peak
finish                    419 s       rows filled exactly, every net routed
GDS                       56 s        302,616 cells, 1,426,294 vias
========================  ==========  ==============================================

After global route and one repair round (global-route parasitics):

    after repair round 1: ss setup WNS 4.0 ps  TNS 0.0 ps  hold WNS 6.6 ps
    after repair round 1: ff setup WNS 213.8 ps  TNS 0.0 ps  hold WNS 2.7 ps

The hold repair after the tree was held up for a long time on the ring's
input registers (``u_ring.header_hops[4]`` at -117 ps while other endpoints
were mended), whose clock arrives well after ring_clk's mean because the
ring's input stage stands at the west edge and the ring's tree is rooted
in the middle of the die. It inserted 11,179 hold buffers, against 7,086
for the same stage on P2 (C3).

The detailed router's count by iteration (fill is placed before it, so it
sees 302,616 instances, 166,014 of them fill):

    [INFO DRT-0199]   Number of violations = 32338.
    [INFO DRT-0199]   Number of violations = 4908.
    [INFO DRT-0199]   Number of violations = 3477.
    [INFO DRT-0199]   Number of violations = 110.
    [INFO DRT-0199]   Number of violations = 0.
    elapsed 8222.69 s, peak memory 46014096 kB

Most of the first iteration's markers were end-of-line keep-outs and
spacing on M2 (11,535 and 754) and shorts on M2 (2,220), all cleared by the
later iterations. Wire is on M2 to M6 (164, 260, 262, 61 and 143 mm) and
hardly on M7 (2 mm).

Sign-off
--------

The first sign-off run (2,822 s at 14 jobs) ended
``SIGNOFF FAIL ... 24 passed; failed: gatesim, power, ir, electrical``, and
``make signoff`` stopped there, before the project's own checks. The
Makefile now runs the own checks whatever the verdict, and the four misses
are listed in ``signoff/pending``, so the second run of the command reads
them as open.

===========  =======  ==========================================================
Check        Result   Figure or message
===========  =======  ==========================================================
lock         pass
design       pass
bench        pass     6 runs, 6.0674 cycles a pixel; the runs took 66 s in all
coverage     pass     100% of lines and branches, seven points excluded
mutants      pass     93.3% of 30, 95% of 20 in control logic
gatesim      open     "the synth netlist lacks the RTL's ports ref_tdata, ..."
size         pass     111,895 cells as sign-off counts them
equiv        pass     scan_en and scan_mode at 0
rtl          pass     5 of 49,702 points rest on 20,000 random cycles
structure    pass     49 listed unread inputs
crossings    pass     752 crossings
placement    pass     130,628 cells, 18,586 um2, 59.2% of the core
macros       pass
grid         pass
routing      pass     892,638 um, 1,327,775 vias
antenna      n/a      the kit has no antenna rules
power        open     stops on the split ports, as gatesim
ir           open     needs the power check's workload power
drc          pass     0 violations on 113 of the die's 564 windows
lvs          pass     metal and vias traced to the cells' pins
corners      pass
parasitics   pass
slack        pass     setup +15.5 ps at SS, hold +3.1 ps at FF
clocks       pass     clk port registers 49.8 ps from the mean (at most 50)
electrical   open     83 pins over the 320 ps slew limit at SS, 3 at TT
sdc          pass
constrained  pass
exceptions   pass     12 exceptions over 3,008 endpoints
goals        pass     pixel_cycles 6.0674 (at most 6.3)
===========  =======  ==========================================================

The second run of the command (at b5f7673, 2,650 s to its last check)
ended

    SIGNOFF OPEN rgbd_odometry (not signed off): 24 passed; open: gatesim, power, ir, electrical

with the same figures, and wrote ``runs/signoff.csv``.

Slack by mode and corner (ns):

======  ======  ========  ========
Mode    Corner  Setup     Hold
======  ======  ========  ========
func    SS      +0.0155   +0.0066
func    TT      +0.1772   +0.0043
func    FF      +0.2384   +0.0031
shift   SS      +0.7674   +0.0066
shift   TT      +0.8419   +0.0043
shift   FF      +0.8819   +0.0031
======  ======  ========  ========

The clock check passed with no room on ``clk``: the latest port register
(``g_lane[9].u_lane.active.product_sum[26]``) sits 49.8 ps after the mean
of 443.7 ps at SS, against 50 ps allowed. ring_clk's port registers lie up
to 188 ps from its mean, within its 500 ps. The worst register clock-pin
slew was 49.4 ps at TT (at most 60).

Own checks
----------

``make signoff`` then ran the project's own checks on R1's final database:

    FAIL  scan_shift           no simulation model for cells ICGx4_ASAP7_75t_L
    FAIL  xcheck               no simulation model for cells ICGx4_ASAP7_75t_L
    FAIL  vt_and_utilization   expected one ss SPEF in build/signoff/rgbd_odometry/parasitics, found 0
    PASS  clock_tree

The tree stage sizes the eight macro clock gates to ICGx4, for which the
gate-level models had no module, and the report looked for ``ss`` in the
name of sign-off's ``SS.spef``. Both scripts were mended (the model at
3a50e6c, the SPEF lookup at f0fa69a) and the own checks were run again in
the same clone on R1's files with those two files taken from f0fa69a:

    PASS  scan_shift           SCAN SHIFT PASS: 9 chains, 15778 flops, 3808 shifts
    PASS  xcheck               XCHECK PASS: 600 core and 57 ring cycles after reset, every control output known
    PASS  vt_and_utilization

The lane-loop group and the slack of the flow's own report, on sign-off's
SPEF, equal sign-off's figures:

======  ===========  =============  ===============  ==============
Corner  Setup WNS    Hold WNS       lane_loop setup  sum to sum
======  ===========  =============  ===============  ==============
SS      +15.5 ps     +6.6 ps        +263.7 ps        +390.2 ps
TT      +179.6 ps    +4.3 ps        +421.3 ps        +565.8 ps
FF      +241.3 ps    +3.1 ps        +513.5 ps        +662.0 ps
======  ===========  =============  ===============  ==============

The lane loops' 3,456 cells are 3,452 LVT, 3 RVT and one tie cell. That
run counted the fill cells too (utilization 97.8%), which the report now
leaves out; its figures without fill are under Vt mix below.

Vt mix
------

``make final-reports`` with the fill left out (commit 9e379ed's report,
run on R1's final database and sign-off's SPEF):

    cells 130628  LVT 115620  RVT 14945  SLVT 63 (0.0%, cap 28%)
    utilization 59.2% (cells and taps 18760 um2, macros 11236 um2, core 50696 um2)

Causes of the misses
--------------------

gatesim, power and ir have one cause. ``flow/synth.tcl`` runs
``splitnets -ports``, which writes each bit of a bus port as an escaped port
of its own (``\ref_tdata[0]``). OpenROAD keeps those names, so the final
netlist has 392 one-bit ports and the testbench cannot bind to either
netlist. The same message was seen first on a trial sign-off run on R1's
global route. The fix is a flow change (bus ports kept through synthesis)
and reruns every stage, so it goes into the next run.

The slew misses are on nets that routed longer than their global route
(``u_target_store._1852_/A`` at 484 ps, ``u_target_store.rd_data[337]/SI``
at 463 ps, ``u_jacobian._21776_/B`` at 350 ps at TT). No stage repairs on
extracted parasitics yet. A trial of an ECO stage on R1's routed database
(repair_design and hold repair on its own extraction) is recorded in
``eco.rst``.

What went unchecked
-------------------

The DRC deck ran on a sample of windows, as the command does by default,
and did not see inside the macros, which are empty cells in the GDS. The
fast and slow corners share one set of extraction rules. Paths through the
SRAMs rest on their typical-only Liberty. No power or IR figure exists for
R1, because the workload simulation did not start.

R2: the fixes of R1's misses, one whole run
-------------------------------------------

R2 ran ``make signoff`` in a clone of its own. Stages 1 to 7 (synthesis to
the clock tree) are those of commit d37d74e, which carry the bus ports and
tree C4. Global route, detailed route, the ECO stage and finish ran at
commits 247a75b and 822aa98: global route repairs slew with a 35% margin,
the rows are filled after routing with fill cells only, and the ECO stage
runs on OpenRCX extraction. The function checks ran on the testbench of
822aa98 (six runs). The sign-off run's limits file predates the outline goal,
so lock failed there.

==============================  ================  ================
Stage                           R1                R2
==============================  ================  ================
global route, SS setup / hold   .                 +21.0 / +14.6 ps
  FF hold                       .                 +9.7 ps
slew buffers at global route    none              543 in 213 nets
detailed route, 10 threads      8,223 s           9,969 s
  peak memory                   46.0 GB           43.6 GB
  violations, iterations 0-4    32,338 to 0       32,366 to 0
OpenRCX after routing           .                 SS +8.2 / +7.5 ps
  setup / hold                                    FF hold +0.4 ps
  slew and cap misses           83 (sign-off)     0
ECO rounds                      no stage          none needed, 333 s
==============================  ================  ================

R2's detailed route shared the machine with placement and tree runs, which
is most of its longer time. Leaving fill out of the router saved 2.4 GB of
peak memory and left the first iteration's 32,366 violations as they were
(11,535 M2 end-of-line keep-outs in R1), so fill is not what makes the
router heavy. Its memory grows with the share of the first iteration done
(12.7 GB at 10%, 30 GB at 30%, 37.5 GB at its end) and stays there, which
points at the routed design itself. The cause has not been found, and the
router still needs the 32 GB swap file on the 47 GB machine.

Sign-off's verdict was SIGNOFF FAIL. Of its checks:

* gatesim, power and electrical pass. The bench runs on both netlists from
  every start, the workload's power is computed, and no pin is over the
  slew or capacitance limit at any corner. Their pending rows had nothing
  left to hold and were removed.
* The static drop is 10.3 mV on VDD, 1.47% of the supply (worst 0.690 V,
  average drop 4.8 mV), and 9.6 mV on VSS (1.37%, average 5.6 mV), at
  70.3 mW with 3 mW on each macro and the bump feed of
  ``signoff/power_sources.toml``. The worst VDD node is at (165.6, 10.5) um
  and the worst VSS node at (188.5, 54.0) um on R2's map (``make ir-map``).
* slack fails one item: ``output_setup/func/SS`` at -17.3 ps, from
  ``u_core_reset.rst_n_out`` to ``sums_valid``. It is the only one of 95
  output endpoints that misses. The path runs from the core reset register
  through 430 ps of the reset's buffer tree and the port's AND gate, which
  keeps ``sums_valid`` low during reset. OpenRCX's SPEF gives exactly
  sign-off's -17.276 ps once the constraints are read after it. The ECO
  stage read them before extraction, and the port delays then named the
  register nearest the mean on ideal wires with both corners loaded
  (``u_jacobian.six_cycle.ok_2``, 430 ps at SS, against 395 ps for sign-off's
  ``depth_total[31]``), which put the port at +18.3 ps. So neither the ECO
  stage nor the repair rounds of global route saw the miss. Global route and
  the ECO stage now read the constraints once the parasitics are in (commit
  b59986c).
* lvs and drc fail because the ECO stage wrote its checkpoint after OpenRCX
  extraction, which drops the router's patches. The GDS lacked 12 wires and
  vias of the database, and the deck found 35,914 V1 enclosures by M2 and
  2,959 corner spacings on the windows it ran. The stage now extracts in a
  session of its own (``flow/extract.tcl``, commit c9852d9). The mended ECO,
  finish and GDS of R2 were rebuilt beside the run (R2b, 432 s, 588 s and
  53 s). ``signoff run --only lvs,drc,routing`` on R2b passed all three
  (lvs 7 of 7, routing 6 of 6, drc 3 of 3 on its sample of windows).
* clocks fails on clock-pin slew at TT: 13 of 15,790 register clock pins
  are over 60 ps, worst ``u_jacobian.six_cycle.jz1_2[8]`` at 65.3 ps. All
  13 hang on one leaf net of 24 sinks under a Jacobian clock gate
  (``clknet_4_3__leaf_u_jacobian.six_cycle.step[12].u_step_gate.gclk``,
  BUFx12f). On R2's tree its worst pin read 57.2 ps at SS on the placement
  estimate, 62.6 ps at TT on the global route and 65.3 ps at TT routed. R2's
  tree predates C6's long-wire buffers, whose threshold of 60 ps at SS on
  the placement estimate would not have caught it, so the threshold is now
  50 ps (commit b59986c).
* lock failed on the clone's limits file, which predates the outline goal.
  R2's die is 461.16 x 115.29 um (53,167 um2, at most 53,168).

The project's own checks did not run in R2 by the time of this record.

R3: the closing run
-------------------

R3 is ``make signoff`` in a clean clone of commit b59986c, with ``build/``
empty. Synthesis to detailed route ran at that commit. The ECO stage then
stopped (see below), and ``make signoff`` was run again at commit 3d90249,
which changes only the ECO stage, so make kept stages 1 to 9 and began at
the ECO stage. The sign-off run itself was started at commit f51d1e8, whose
changes since 3d90249 touch no stage input (the release target, documents
and pictures).

==============================  ================  ================
Stage                           R2                R3
==============================  ================  ================
synthesis, cells                112,598 (S3)      111,903
tree, hold buffers              9,719             5,017
tree, long clock wires          none (pre-C6)     29 buffers on 17 nets
ring entry, from the mean       .                 +5.3 ps at SS
global route, SS setup / hold   +21.0 / +14.6 ps  +22.1 / +10.7 ps
  FF hold                       +9.7 ps           +9.9 ps
  sums_valid at SS              .                 +36.7 ps
slew buffers at global route    543 in 213 nets   577 in 227 nets
detailed route, 10 threads      9,969 s           7,493 s
  peak memory, swap used        43.6 GB           44.2 GB, none
  violations, iterations 0-5    32,366 to 0       32,750 to 0
OpenRCX after routing           SS +8.2 / +7.5    SS +23.1 / -0.5 ps
  setup / hold                  FF hold +0.4      FF hold +3.4 ps
ECO stage                       no round          7 flavour swaps
  after the ECO                 .                 SS hold +5.8, FF +4.3 ps
==============================  ================  ================

R3's detailed route ran alone on the machine. Its memory grew with the first
iteration (34.1 GB at 50%, 41.6 GB at its end, 44.2 GB at the peak in the
second) and stayed in the 47 GB of RAM, so the swap file was not touched.

After routing, seven register inputs on ``u_ring``'s header missed hold at
SS by up to 0.53 ps, all on paths from ``ring_in_data`` through a hold
buffer, the port's input buffer and a second hold buffer:

    routed: ss setup WNS 23.1 ps  TNS 0.0 ps  hold WNS -0.5 ps
    routed: ff setup WNS 263.0 ps  TNS 0.0 ps  hold WNS 3.4 ps

The ECO stage's routed round inserted six hold buffers and ran the router
again. The router worked over the whole block rather than around the 12
rerouted nets, took 25 minutes an iteration at up to 48.5 GB, left 370 M1
and M2 spacing markers after two iterations, and stopped on a pin that the
round had not touched::

    [ERROR DRT-1231] Pin u_sample.field_low\[54\]$_DFF_P_/D does not have access point

The stage now mends small hold misses first by giving a cell on the short
path the next slower flavour (LVT to RVT), which keeps the outline and the
pins, so no route changes. In R3 the seven input buffers became
``BUFx2_ASAP7_75t_R``:

    after hold swaps, pass 1 (7 cells): ss setup WNS 23.1 ps  TNS 0.0 ps  hold WNS 5.8 ps
    after hold swaps, pass 1 (7 cells): ff setup WNS 267.3 ps  TNS 0.0 ps  hold WNS 4.3 ps

The routed round stays for misses that the swaps cannot mend, and its
DRT-1231 stop is not mended yet.

Sign-off of R3
~~~~~~~~~~~~~~

The sign-off run took 3,937 s at 14 jobs and ended::

    SIGNOFF PASS rgbd_odometry: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty for it, and ``runs/signoff.csv`` is its
record. Every check that R2 failed passes: slack 42 of 42, clocks 16 of 16,
lvs 7 of 7, drc 3 of 3 on its sample of windows, and routing 6 of 6.

Slack by mode and corner (ns), from the run's ``timing/MODE/CORNER/sta.tsv``:

======  ======  ========  ========
Mode    Corner  Setup     Hold
======  ======  ========  ========
func    SS      +0.0231   +0.0061
func    TT      +0.1952   +0.0068
func    FF      +0.2640   +0.0027
shift   SS      +0.7388   +0.0061
shift   TT      +0.8224   +0.0068
shift   FF      +0.8684   +0.0027
======  ======  ========  ========

The worst hold endpoint is ``u_target_store.rd_data[15]`` (SI, from
``scan_in[0]``) at FF. Of the 95 output endpoints, ``tgt_tready`` is the
nearest at +53.7 ps at SS, and ``sums_valid``, R2's miss, has +90.4 ps. The
worst register clock pin is at 48.4 ps at TT (limit 60), and the static
drop is 9.9 mV on VDD (1.42%) and 9.65 mV on VSS (1.38%) at 70.4 mW.

Own checks of R3
~~~~~~~~~~~~~~~~

``make signoff`` ran the project's checks after the sign-off run, and each
passed::

    PASS  scan_shift
    PASS  xcheck
    PASS  vt_and_utilization
    PASS  clock_tree

The flow's own report on sign-off's SPEF (``make final-reports``):

    ss  setup WNS     23.1 ps  TNS        0.0 ps  hold WNS      5.8 ps
    ff  setup WNS    264.2 ps  TNS        0.0 ps  hold WNS      3.1 ps
    ss  lane_loop setup WNS    142.9 ps  hold WNS     29.9 ps  (1568 endpoints), sum to sum    356.7 ps
    lane_loop cells: 2860  LVT 2852  RVT 6  SLVT 1  other 1
    cells 124536  LVT 116049  RVT 8385  SLVT 102 (0.1%, cap 28%)
    utilization 58.3% (cells and taps 18344 um2, macros 11236 um2, core 50696 um2)

Its FF hold (+3.1 ps) reads 0.4 ps above sign-off's +2.7 ps, since the
report loads the three corners in one session. The lane loops have +328.3 ps
at TT and +434.2 ps at FF. The clock report puts ``clk``'s port registers
between -25.7 and +17.5 ps of its mean at SS (at most 50), no register or
macro clock pin over 60 ps at TT (worst 48.4 ps), and one buffer input on the
ring_clk trunk, ``wire3278/A``, at 66.7 ps at TT. That buffer was put on the
trunk by the slew repair of global route, and sign-off does not limit the
slew inside the tree.

The hand-off views were written from R3's database with ``make views-check
VIEW_FROM=...`` at commit f51d1e8. The view checks pass and the model check
fails on the 18 ``scan_out`` arcs only (``doc/integration.rst``).

What went unchecked in R3: DRC ran on 113 of the 564 windows, the macros
are black boxes with a typical-only timing model, and the corners share one
set of extraction rules.

Release run on R3
~~~~~~~~~~~~~~~~~

``make release`` (``signoff run signoff/rgbd_odometry.toml --release``) ran
on R3's layout in the same clone after ``make signoff``, and compared its
figures with R3's record. It took 5,295 s at 14 jobs, with CI sharing the
machine for its first 25 minutes, and ended::

    SIGNOFF PASS rgbd_odometry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

R4: release 1.0.1
-----------------

R4 is ``make signoff`` in a fresh clone of commit e028a1e with an empty
``build/``. Its stages and their figures are in ``rebuild.rst``. The sign-off
run took 3,532 s at 14 jobs, with ECO 1's trials and the views sharing the
machine, and ended::

    PASS  slack        42 of 42 items passed, 1478 s
    PASS  clocks       16 of 16 items passed, 2369 s
    PASS  ir           2 of 2 items passed, 2861 s
    PASS  routing      6 of 6 items passed, 3532 s
    SIGNOFF PASS rgbd_odometry: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

'record' wrote R4's figures to ``signoff.csv`` in place of R3's.

=====================================  ==========================================================
Item                                   R4
=====================================  ==========================================================
setup, func, SS                        +29.0 ps, ``u_sequencer.sums_lane[1]`` to ``sums_data[36]``
output setup, func, SS                 +35.6 ps, ``tgt_tready``
hold, func, SS                         +0.29 ps, ``ring_in_data[2]`` to ``u_ring.header_forward[2]``
hold, func, TT and FF                  +9.4 ps and +3.1 ps, on a scan input of ``u_jacobian``
setup, shift, SS                       +751.2 ps
clock pin slew at TT                   39.7 ps, 0 of 15,790 pins over 60 ps
port registers against clk's mean      -34.0 ps at SS (at most 50)
slew and capacitance                   0 pins over (worst 252.2 ps, 11.7 fF)
drop, VDD and VSS                      1.43% and 1.38% at 70.4 mW
cells, area, utilization               123,532 placed, 18,094 um2, 58.2%
=====================================  ==========================================================

The own checks passed: the scan shift through every chain, the four-state
check after reset, the Vt mix and utilization (SLVT 104 of 123,532 cells,
lane loops +140.2 ps at SS), and the clock report of e028a1e, which listed
``wire3264/A`` at 66.8 ps at TT without failing on it. The report of
``make final-reports`` reads -3.2 ps of hold at SS on sign-off's SPEF,
against sign-off's +0.29 ps, where on R3 the two agreed within 0.3 ps.
``flow/report.tcl`` reads the constraints before the SPEF, so the port
delays that the constraints derive from the clock's arrival come from
estimated wires. ECO 1's report, which reads them after the SPEF, gives
+1.8 ps on OpenRCX's extraction of the same layout. That is the likely
cause, and it has not been tested.

The views were written from R4's database with the view scripts of e028a1e,
unchanged since. The view checks pass, and the model check fails on the 54
``scan_out`` arcs only, worst 12.3 ps at FF on ``scan_out[3]``
(``doc/integration.rst``).

Release run on R4
~~~~~~~~~~~~~~~~~

``make release`` ran on R4's layout in the same clone after ``make signoff``
and compared its figures with R4's record. It took 4,001 s at 14 jobs, with
CI, the ECO's views and a sign-off run of ECO 1's trial sharing the machine,
and ended::

    PASS  routing      6 of 6 items passed, 3977 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rgbd_odometry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

R5 to R7: the status mend
-------------------------

Commit 860c99d mends two faults of the status path in ``pass_sequencer``
(``busy`` counted the cycle in which the first level is loaded, and a core
reset cleared the status snapshot while the ring could still copy it), adds
the SLVT cap to ``flow/report.tcl``, and lets the tree stage buffer a clock
port's slow loads halfway along their wire. The RTL measures 112,648 cells
at synthesis (``synth_units.txt``), 50 more than S3, for the hold-off
counter of the status crossing.

R5 is ``make gds power-sources`` in a fresh clone of commit dd3e1bb with an
empty ``build/`` (the first attempt, at 860c99d, stopped in the tree stage
on a buffer that ``insert_buffer`` had renamed), then ``make signoff`` in a
fresh clone of b560c99 on the same folder, whose stamps left every layout
stage as it was. Its layout stages took 6,982 s: detailed route 3,910 s at
10 threads and 44.3 GB at its peak, 0 violations. The tree stage put a
buffer on each clock port, 20 um from ``clk``'s pin and 59 um from
``ring_clk``'s, and 32 long-wire buffers on 16 nets. OpenRCX in the ECO
stage read SS setup -3.8 ps before the round and +8.5 ps after it, hold +6.5
ps at SS and +5.7 ps at FF.

Sign-off failed on port skew::

    FAIL  clocks       15 of 16 items passed, 1846 s
            fail port_skew/func/SS/clk: 0.061212 ns (at most 0.05), g_lane[4].u_lane.active.operand_plain[3]$_DFF_P_/CLK at 0.3522, mean 0.4134; 2 of 723 port registers over

That register ends scan chain 1 and drives ``scan_out[1]``. The clock report
on the global route's estimate had shown it at -60.2 ps. The tree stage's
long-wire step had run once, so the loads of the buffers that it added were
never looked at again. We did not trace the register's early edge to one
net. The run was stopped
after ``ir`` to give R6's detailed route the memory, so routing, gatesim,
mutants, macros and record did not run on R5. Its own checks ran on the
SPEF that sign-off had extracted and passed. The clock report read 50.0 ps
at TT on ``clkbuf_wire_223255/A`` and 39.2 ps on the slowest register pin,
where the global route's estimate had given 55.0 and 53.8 ps, so that
estimate reads high on these long clock wires.

Commit 37430d0 repeats the long-wire pass up to three times on the buffers
that it added, at 42 ps instead of 50 (``CTS_MAX_SLEW``). On R5's placement
the three passes treated 25, 6 and 1 nets, and the global route's estimate
put the lane register at -39.6 ps and the slowest clock pin at 53.5 ps at
TT.

R6 is ``make signoff`` of commit 37430d0 in a fresh clone whose build
folder held the checkpoints of that trial: synthesis through detailed
placement from the first attempt at 860c99d, and the tree and global route
stages of the trial itself, whose script and settings were those of
37430d0, so the stamps left them as they were. ``make digests`` gave R5's
and R6's checkpoints through detailed placement the same digests
(``digests_R6.txt``). Detailed route took 3,606 s and 42.9 GB, 0
violations, and OpenRCX read SS setup +13.0 ps and hold +5.8 ps after the
ECO round, +7.2 ps of hold at FF. The ECO round rerouted 6 nets in a window.
Sign-off passed every check but routing::

    FAIL  routing      5 of 6 items passed, 2613 s
            fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: u_sequencer._6721_ and u_sequencer._6752_ at 172.720 69.120 um, ...
    SIGNOFF FAIL rgbd_odometry (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

``u_sequencer._6721_`` was one of the six rerouted nets, and
``u_sequencer._6752_`` was held in the window as special wiring, against
which the router does not keep the end-of-line rules, so the ECO route had
reported 0 violations. This is the cause that ECO 1's trial E2b met with
144 nets (``eco1.rst``). The clock checks passed: the lane register at
-37.0 ps at SS, the slowest register clock pin 35.3 ps at TT.

Commit c894774 adds a route check to the ECO stage. After each merge,
``flow/eco_check.tcl`` runs the router's own check (``drt::check_drc``) on
the merged database in a box around the rerouted nets, where every net is
ordinary wiring again. It keeps the markers that lie on a rerouted net a
micron or more inside the box, since the check cuts shapes at the box's
edge and marks them there, and the nets of those markers are routed again
in a window, up to ``ECO_ROUTE_TRIES`` times. On R6's ECO database with the two
nets above it found the three markers of sign-off and no other, in 25 s.

R7 is ``make signoff`` of c894774 in a fresh clone on a copy of R6's build
folder. The stamps left every stage through detailed route as it was, and
the ECO stage ran again (614 s, 22.2 GB at its peak, in the check of the
whole round's box)::

    ECO check: 3 violations on rerouted nets, of 164 markers in the box; 2 nets to route again
    ECO step check_1_1: 51 s, peak memory 21.2 GB
    ECO route window: (120.97 63.40) to (178.28 74.54) um, 2 nets
    ECO check: 0 violations on rerouted nets, of 28 markers in the box; 0 nets to route again

Sign-off of R7 took 2,188 s at 14 jobs to its last check and ended::

    PASS  ir           2 of 2 items passed, 1704 s
    PASS  routing      6 of 6 items passed, 2188 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rgbd_odometry: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

'record' wrote R7's figures to ``signoff.csv`` in place of R4's. The own
checks are below.

=====================================  ==============================================================  ==============================
Item                                   R7                                                              R4
=====================================  ==============================================================  ==============================
setup, func, SS                        +13.0 ps, ``u_sequencer.sums_lane[1]`` to ``sums_data[38]``     +29.0 ps
output setup, func, SS                 +39.6 ps, ``tgt_tready``                                        +35.6 ps
hold, func, SS                         +6.0 ps, ``ring_in_data[12]`` to ``u_ring.header_hops[4]``      +0.29 ps
hold, func, TT and FF                  +12.2 ps and +7.2 ps (FF on a scan input of ``g_lane[0]``)      +9.4 and +3.1 ps
setup, shift, SS                       +755.2 ps                                                       +751.2 ps
clock pin slew at TT                   35.3 ps, 0 of 15,796 pins over 60 ps                            39.7 ps
port registers against clk's mean      -37.0 ps at SS (at most 50)                                     -34.0 ps
slew and capacitance                   0 pins over (worst 229.6 ps, 11.3 fF)                           252.2 ps, 11.7 fF
drop, VDD and VSS                      1.41% and 1.35% at 70.6 mW                                      1.43% and 1.38%
cells, area, utilization               124,645 placed, 18,176 um2, 58.4%                               123,532, 18,094 um2, 58.2%
bench, RTL simulation                  8 runs, 26 s                                                    48 s
=====================================  ==============================================================  ==============================

The own checks on R7 passed: the scan shift through every chain (9 chains,
15,784 flops), the four-state check after reset, the Vt mix and
utilization (SLVT 156 of 124,645 cells, lane loops +110.8 ps at SS), and
the clock report, whose slowest clock tree pin at TT is 43.3 ps
(``clkbuf_leaf_22_g_lane[7].u_lane.active.gclk_regs/A``). R7 took 3,748 s
from ``make signoff`` to its last own check.

The views were written from R7's database by ``make views views-check
THREADS=2`` at c894774. The view checks pass, and the model check fails on
the 54 ``scan_out`` arcs only, worst 11.9 ps at FF on ``scan_out[3]``
(``doc/integration.rst``).

Release run on R7
~~~~~~~~~~~~~~~~~

``make release`` ran on R7's layout in the same clone after ``make signoff``
and compared its figures with R7's record. It took 2,639 s at 14 jobs, with
CI sharing the machine, and ended::

    PASS  routing      6 of 6 items passed, 2639 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rgbd_odometry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What went unchecked in R7: no build of c894774 started from an empty build
folder, DRC ran on the command's sample of windows, the macros are black
boxes with a typical-only timing model, and the corners share one set of
extraction rules.

R8: release 1.1 from a clean checkout
-------------------------------------

R7 did not count as sign-off, because its checkpoints through detailed
route came from R5's and R6's build folders. R8 is ``make signoff`` of
commit 5224bb9 in a fresh clone with no ``build/``, where ``build`` was
linked to an empty folder. Between c894774 and 5224bb9 only documents and
records changed. The machine had 15 cores, 47 GB and 32 GB of swap, and
nothing else ran on it during detailed route.

=========================  =========  ====================
Stage                      R8         Peak memory
=========================  =========  ====================
synthesis                  129 s      0.5 GB
floorplan to detail place  273 s      1.9 GB
clock tree                 625 s      2.8 GB
global route               927 s      4.4 GB
detailed route             3,414 s    43.6 GB (10 threads)
ECO                        621 s      22.2 GB
finish and GDS             236 s      5.1 GB
sign-off run               2,315 s    (14 jobs)
own checks                 624 s
=========================  =========  ====================

``make signoff`` took 9,166 s and ended::

    PASS  routing      6 of 6 items passed, 2313 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rgbd_odometry: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  scan_shift
    PASS  xcheck
    PASS  vt_and_utilization
    PASS  clock_tree

``make digests`` gave every checkpoint of R8, from ``1_synth.v`` to
``final.odb``, the same digest as R7's (``digests_R8.txt``). The two GDS
files differ in their library and structure dates only: read record by
record with the dates of BGNLIB and BGNSTR set aside, both hold the same
22,171,969 records (a short Python reading, not part of the repository).
Every figure in sign-off's ``report.json`` equals R7's but for run times
and folder names, and so does every figure of the four own checks' logs.
The bench took 39.1 s in all (R7 26.4 s), with the other checks sharing
the 14 jobs. ``--record`` rewrote ``signoff.csv`` with the same content.
The ECO round again rerouted the two nets of the route check::

    ECO check: 3 violations on rerouted nets, of 164 markers in the box; 2 nets to route again
    ECO check: 0 violations on rerouted nets, of 28 markers in the box; 0 nets to route again

The layout picture (``layout.png``) is drawn from R8's ``final.odb`` with
``make picture PICTURE_DB=build/rgbd_odometry/final.odb``, and the drop map
(``ir_drop.png``) by ``make ir-map`` from R8's node voltages.

``make release`` then ran on R8's layout in the same clone and compared its
figures with the record. It took 2,139 s at 14 jobs and ended::

    PASS  routing      6 of 6 items passed, 2127 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rgbd_odometry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Beside it, ``make views views-check THREADS=2`` wrote the views from R8's
database in 1,265 s. Every view file equals R7's but for the dates in the
GDS and the SPEF, and each SPEF equals sign-off's extraction of its corner
once the date line is removed. The view checks pass, and the model check
fails on the 54 ``scan_out`` arcs only, worst 11.9 ps at FF on
``scan_out[3]``, as on R7 (``doc/integration.rst``).

What went unchecked in R8: DRC ran on the command's sample of windows, the
macros are black boxes with a typical-only timing model, and the corners
share one set of extraction rules.
