# rgbd_odometry

`rgbd_odometry` is the dense RGB-D odometry engine of the depth-camera SLAM
chip. It aligns each reference frame of a 60 fps VGA depth camera to the
active keyframe over four pyramid levels, coarse to fine, and hands the pose
solver the 28 normal-equation totals of every iteration. It is one flat ASAP7
block at 1.0 GHz with eight `fakeram_256x128` macros holding the target level,
placed between the depth ISP (south) and the pose solver (north).

![Routed layout of run R3, standard cells coloured by unit](runs/layout.png)

The routed layout of run R3 with its fill left out (`make picture`): macros at
both ends, the lanes against them, the datapath units in the spine. The
legend names each unit's colour, and "other" holds the top level's cells,
the clock tree and the repair and hold buffers.

The specification is in `doc/`: the plan, the interface, the datapath
arithmetic, the integration notes and the design review. Runs are recorded
in `runs/`.

## Status

The block is not signed off. Run R1, the first whole `make signoff`, ended
`SIGNOFF OPEN` with gatesim, power, ir and electrical open. Run R2 carried
their fixes (bus ports kept through synthesis, slew repaired with a 35%
margin at global route, fill placed after routing, and the ECO stage on the
routed layout's own extraction). In R2 gatesim, power, electrical and ir
pass, with a static drop of 1.47% on VDD and 1.37% on VSS. R2 ended
`SIGNOFF FAIL`: the sums_valid output misses setup by 17.3 ps at SS, 13
register clock pins on one leaf net are over the 60 ps slew limit at TT
(worst 65.3 ps), and LVS and DRC failed on router patches that the ECO stage
dropped. R2b, R2's last stages rebuilt with the ECO stage's extraction in a
session of its own, passes LVS, DRC and routing. The causes of the other two
misses are found and fixed in the flow (commit b59986c, `runs/signoff.rst`,
R2). Run R3, a whole `make signoff` from a clean clone of that commit with
the release bars, is the closing run, so `signoff/pending` is empty for it.
At R3's global route `sums_valid` had +36.7 ps at SS and no register clock
pin was over 55 ps at TT.

The flow also gained, each judged at the clock tree or global route on R2's
placement: the scan chains stitched again in clock-tree order (hold buffers
9,719 to 3,855, run C5) and the ring's input stage on a clock branch of its
own with no slow clock edge inside the tree (run C6). Lanes in the strips
above the macros (runs P4 and G3) stay off, for the reason in the plan.

**The RTL is frozen** at commit 02b93a2. Its synthesis (S3) has 112,598
cells, 15,968 of them flip-flops, with 15,161 um2 of standard cells and
11,236 um2 for the eight macros as the floorplan counts them. At 52%
utilization that gives a die of 461.16 x 115.29 um (53,167 um2) with a core
of 456.84 x 110.97 um, which the floorplan now takes as a constant. The
specification planned about 52,000 cells. At seven lanes the RTL still has
107,245 (run S4), because the units outside the lanes hold about 87,000, so
ten lanes stays and the planned size is the measured 112,598. From here on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 52,000 (planned size corrected to 112,598) | 112,598 at synthesis, 2.2 times the original plan; 107,245 at seven lanes | S3, commit 02b93a2; S4, commit 247a75b |
| Die | at most 53,168 um2 | 461.16 x 115.29 um, 53,167 um2 | R2 |
| Throughput | at most 6.3 cycles a pixel | 6.0674 | R1 sign-off, `goals` |
| Testbench | every sums beat bit-exact | 6 of 6 runs pass; workload also at 7 and 14 lanes | R1 sign-off; `make lanes`, commit cc5d0c9 |
| Coverage | 90% of lines and branches | 100% and 100%, seven unreachable points excluded | R1 sign-off |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | R1 sign-off |
| Gate-level simulation | bench passes on both netlists | passes from every start on both netlists | R2 sign-off |
| Core clock | 1.0 GHz at SS with OCV | R1: setup +15.5 ps at SS, hold +3.1 ps at FF. R2: one output path (sums_valid) misses setup by 17.3 ps at SS | R1, R2 sign-off |
| Port-register clock arrival | within 50 ps of clk's mean | 49.8 ps at SS | R1 sign-off |
| Clock-pin slew | at most 60 ps at TT | R1: 49.4 ps. R2: 13 pins over, worst 65.3 ps | R1, R2 sign-off |
| Signal slew | Liberty's 320 ps | no pin over at any corner (R1: 83 over at SS) | R2 sign-off |
| Lane-loop group | own path group | +263.7 ps at SS, +421.3 at TT, +513.5 at FF; 3,452 LVT and 3 RVT cells | R1, `make final-reports` on sign-off's SPEF |
| SLVT share | at most 28% | 0.05% (63 of 130,628 cells, fill left out); utilization 59.2% | R1, `make final-reports` |
| Routing | no overflow, no violation | R1: DRC and LVS pass. R2: 0 router violations, DRC and LVS fail on router patches dropped by the ECO stage. R2b: DRC, LVS and routing pass | R1, R2 sign-off; R2b, `--only lvs,drc,routing` |
| Static IR drop | at most 3% a rail | VDD 1.47% (10.3 mV), VSS 1.37% (9.6 mV), map in `runs/ir_drop.png` | R2 sign-off, commit 822aa98 |

## Tools

The project needs, on the `PATH`: Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout's Python module (as
`$PYTHON_EXE`), `jq`, Python 3.11 with numpy and pytest, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/rgbd_odometry.toml` signs the block off.

## Test command

    make ci

This runs the model's tests, `signoff run signoff/rgbd_odometry.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement,
`signoff run --early` on the placed database and the floorplan check with its
deliberate fault. `.ci/run` installs what it needs and calls it.

## Building

| Target | What it makes |
|---|---|
| `make synth` | `build/rgbd_odometry/1_synth.v` and cell counts by unit |
| `make floorplan` | die, macros, regions, pins and taps |
| `make place` | scan swap, power grid, global placement with scan stitching, repair, detailed placement, timing reports |
| `make cts`, `make route` | clock tree, scan chains stitched again in tree order, setup and hold repair, then global and detailed route |
| `make eco` | repair on the routed layout's own extraction, with the touched nets routed again |
| `make final`, `make gds` | final checks, database, DEF, netlist and constraints, then the GDS |
| `make views` | the hand-off views: GDS, LEF, netlist, SDC of both modes, Liberty and SPEF at SS, TT and FF, checked against the database (`VIEW_FROM=` another run's folder) |
| `make views-check` | every arc of the timing models against flat timing of the netlist and its SPEF, by interface and corner |
| `make signoff` | the GDS from a clean build, the power sources, the whole sign-off run (recorded in `runs/signoff.csv`) and the project's own checks |
| `make release` | the sign-off run with the release bars on the same layout, after `make signoff` |
| `make scan-shift`, `make xcheck` | shift through every scan chain of the final netlist; four-state Icarus run after reset |
| `make clock-report`, `make maps` | insertion delay and skew over every register and macro clock pin; density and congestion maps |
| `make hold-report` | the hold buffers of a database (`HOLD_DB`) traced to their endpoints, by endpoint class, with each endpoint's hold slack without them in both modes |
| `make power-sources` | the bump feed points that sign-off's drop check uses |
| `make ci-flow` | synthesis through global placement, then the floorplan check |
| `make check-floorplan-fault`, `make scan-shift-fault`, `make xcheck-fault`, `make views-check-fault` | show that each check rejects a broken input |

`build/` holds every checkpoint and report, and a stage is redone when the
content of its inputs changes. `python3 tests/gen_cases.py` regenerates the
committed test cases.

## Open

- R2's two misses (the sums_valid output path at -17.3 ps at SS and 13
  clock pins over 60 ps of slew at TT) are fixed in the flow, and R3 is the
  first whole run with the fixes, the scan reorder (C5) and the tree changes
  (C6).
- Detailed routing needs 43.6 GB at its peak and 2.3 to 2.8 hours at 10
  threads. Fill was not the cause, and the cause has not been found. The
  router needs the 32 GB swap file on the 47 GB machine.
- The lanes in the strips above the macros (P4) relieve the spine but pull
  the ring's input stage away from its pins, which the tree stage's ring
  entry branch needs. They stay off until the input stage is held there.
- The timing-model check (`make views-check`) fails on R1 on the 18
  `scan_out` arcs, where the models are up to 12.5 ps faster than flat
  timing (`doc/integration.rst`).
- The bench runs took 51 s in their last sign-off run, above the 40 s of
  `design.json`. Three mutation survivors stand, each with a proof in
  `tb/README.rst`.
- CI (`.ci/run` on a clean clone with an empty build folder) took 25
  minutes on commit 8914190, the last flow change of this landing, against
  an aim of 20. It runs the model tests, sign-off's function checks, the flow through
  global placement, the early sign-off checks and the floorplan fault check.
