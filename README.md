# rgbd_odometry

`rgbd_odometry` is the dense RGB-D odometry engine of the depth-camera SLAM
chip. It aligns each reference frame of a 60 fps VGA depth camera to the
active keyframe over four pyramid levels, coarse to fine, and hands the pose
solver the 28 normal-equation totals of every iteration. It is one flat ASAP7
block at 1.0 GHz with eight `fakeram_256x128` macros holding the target level,
placed between the depth ISP (south) and the pose solver (north).

![Routed layout of run R1, standard cells coloured by unit](runs/layout.png)

The routed layout of run R1 with its fill left out: macros at both ends, the
lanes against the spine, the datapath units in the spine.

The specification is in `doc/`: the plan, the interface, the datapath
arithmetic, the integration notes and the design review. Runs are recorded
in `runs/`.

## Status

The block is not signed off. The first whole run, `make signoff` from a
clean clone (run R1, recorded in `runs/signoff.rst`), reached the GDS with
no routing violation and ended `SIGNOFF OPEN`: 24 checks passed, and
gatesim, power, ir and electrical are open in `signoff/pending`. Setup and
hold are met in both modes at SS, TT and FF on the extracted layout, and
DRC, LVS, routing, clocks and equivalence pass. Three of the project's own
checks failed in that run on faults of their own scripts, since mended
(see Open below).

The next run, R2, carries the fixes for R1's misses: bus ports kept through
synthesis (gatesim, power, ir), an ECO stage on the routed layout's
extraction (electrical) and a clock tree with 78 ps of skew at SS instead
of 114 ps on the same placement (`runs/route.rst`, C4). R2 has reached
global route with no overflow and setup and hold met there (`runs/README.rst`).

**The RTL is frozen** at commit 02b93a2. Its synthesis (S3) has 112,598
cells, 15,968 of them flip-flops, with 15,161 um2 of standard cells and
11,236 um2 for the eight macros as the floorplan counts them. At 52%
utilization that gives a die of 461.16 x 115.29 um (53,167 um2) with a core
of 456.84 x 110.97 um. From here on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 52,000 | 112,598 at synthesis (open, 2.2 times the plan) | S3, commit 02b93a2 |
| Throughput | at most 6.3 cycles a pixel | 6.0674 | R1 sign-off, `goals` |
| Testbench | every sums beat bit-exact | 6 of 6 runs pass; workload also at 7 and 14 lanes | R1 sign-off; `make lanes`, commit cc5d0c9 |
| Coverage | 90% of lines and branches | 100% and 100%, seven unreachable points excluded | R1 sign-off |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | R1 sign-off |
| Gate-level simulation | bench passes on both netlists | open: the netlists split the bus ports | R1 sign-off |
| Core clock | 1.0 GHz at SS with OCV | setup +15.5 ps at SS, hold +3.1 ps at FF, both modes | R1 sign-off |
| Port-register clock arrival | within 50 ps of clk's mean | 49.8 ps at SS | R1 sign-off |
| Clock-pin slew | at most 60 ps at TT | 49.4 ps | R1 sign-off |
| Signal slew | Liberty's 320 ps | open: 83 pins over at SS, worst 484 ps | R1 sign-off |
| Lane-loop group | own path group | +263.7 ps at SS, +421.3 at TT, +513.5 at FF; 3,452 LVT and 3 RVT cells | R1, `make final-reports` on sign-off's SPEF |
| SLVT share | at most 28% | 0.05% (63 of 130,628 cells, fill left out); utilization 59.2% | R1, `make final-reports` |
| Routing | no overflow, no violation | no overflow; 0 router violations, DRC and LVS pass | R1 sign-off |
| Static IR drop | at most 3% a rail | open: no workload power, since the power check stopped | R1 sign-off |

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

- Sign-off misses of R1, listed in `signoff/pending`: gatesim, power and ir
  (the netlists carried each bus bit as an escaped port of its own) and
  electrical (83 pins over 320 ps of slew at SS). Their fixes are in the
  flow since commit 3a50e6c and c02b96a and have not run in a whole run yet.
- The ECO stage (`make eco`) has not completed on this block. Its trial on
  R1's routed database repaired the 83 slew misses, but the incremental
  detailed route passed 28 GB and was stopped (`runs/eco.rst`).
- Own checks in R1: scan_shift and xcheck stopped on a missing model of
  ICGx4, to which the tree stage sizes the clock gates, and the
  lane-loop and utilization report did not find sign-off's SPEF files.
  Both are mended, and on their rerun on R1's final database every own
  check passed (`runs/signoff.rst`).
- The own clock report read clk's mean insertion at SS as 477 ps on R1
  against sign-off's 444 ps, because it took the late arrival alone. It now
  takes the arrival midway between early and late, as the port budgets do.
  That rule gave 443.66 ps on R1 in a session of one corner, sign-off's
  figure (`CLOCK_RECORD.rst`).
- Cell count: 112,598 against a plan of about 52,000 (`runs/synthesis.rst`).
  Ten lanes is the smallest count that meets the throughput limit.
- Clock tree: TritonCTS's tree, whose top runs along the long axis, not a
  trunk of our own. The ring's input stage stood about 190 ps after
  ring_clk's mean on R1. The tree stage now clocks it from a branch of its
  own, delayed to the mean, which on R2's placement (run C6 in
  `runs/route.rst`) left it within 9 ps of the mean at SS (16 ps at FF)
  and cut the tree stage's hold buffers from 9,719 to 9,178. C6 has not
  been routed.
- Hand-off views: the model check (`make views-check`) fails on R1 on the 18
  `scan_out` arcs at SS and FF, where the models are up to 12.5 ps faster
  than flat timing over the block's long wires to those pins. The other
  arcs agree within 3.1 ps (`doc/integration.rst`, Hand-off views).
- Detailed routing needs about 46 GB and 2.3 hours at 10 threads; a 32 GB
  swap file was added to the 47 GB machine for it.
- The eight bench runs simulate 1,844 us and took 51 s in the sign-off run
  that `tb/README.rst` names, above the 40 s of `design.json`. The one
  L0 iteration of the band run alone needs 921,600 cycles. The three mutation
  survivors, with a proof for each that it changes no output at ten lanes, are
  in `tb/README.rst`.
