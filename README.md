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

**Release 1.0 does not rebuild.** It is the layout of run R3, which ended
`SIGNOFF PASS` with `signoff/pending` empty and every project check passing.
A `make signoff` of commit 14a2d2a on a clean checkout (run RC1) departed
from R3 from synthesis on, although no stage input had changed, and stopped
in the ECO stage on a pin without access point (DRT-1231), with routed hold
at -8.1 ps at SS and -1.2 ps at FF. So no layout, verdict or own check came
from it. The causes and their fixes are in `runs/rebuild.rst`: builds of
one commit now repeat byte for byte through the tree stage, and a rebuild
through the ECO stage with the fixes (T1) routed with hold at +1.8 ps at SS
and +3.1 ps at FF and needed no ECO round. Until a clean run at one commit
passes sign-off, the figures below are R3's, for a layout that the current
flow does not reproduce exactly.

**The RTL is frozen** at commit 02b93a2 (synthesis S3, 112,598 cells), so an
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit. The run history is in `runs/README.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 52,000 (planned size corrected to 112,598) | 111,895 at synthesis, 2.2 times the original plan (S3: 112,598; 107,245 at seven lanes, S4); 130,516 placed with taps and without fill | R3 sign-off record, commit b59986c; S3 02b93a2; S4 247a75b |
| Die | at most 53,168 um2 | 461.16 x 115.29 um, 53,167 um2; core 50,696 um2, cells 18,170 um2 | R3 sign-off |
| Throughput | at most 6.3 cycles a pixel | 6.0674 | R3 sign-off, `goals` |
| Testbench | every sums beat bit-exact | 9 of 9 runs pass (57 s in all, over the 40 s aim); workload also at 7 and 14 lanes | R3 sign-off, `bench`; `make lanes`, commit cc5d0c9 |
| Coverage | 90% of lines and branches | 100% and 100%, ten unreachable points excluded with reasons | R3 sign-off |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 (three survivors, each with a proof in `tb/README.rst`) | R3 sign-off |
| Gate-level simulation | bench passes on both netlists | passes from every start on both netlists | R3 sign-off |
| Core clock | 1.0 GHz at SS with OCV | func setup +23.1 ps at SS, hold +6.1 ps at SS and +2.7 ps at FF; shift setup +738.8 ps; every output budget met (nearest `tgt_tready` +53.7 ps) | R3 sign-off |
| Port-register clock arrival | within 50 ps of clk's mean | clk: -25.7 to +17.5 ps at SS (worst `g_lane[9]`); ring_clk: -3.4 to +58.9 ps at SS (at most 500) | R3, own clock report on sign-off's SPEF; sign-off `clocks` passes |
| Clock-pin slew | at most 60 ps at TT | 48.4 ps at TT (`g_lane[7]`), no pin over | R3 sign-off, `clocks` |
| Signal slew | Liberty's 320 ps | no pin over at any corner | R3 sign-off, `electrical` |
| Lane-loop group | own path group | +142.9 ps at SS, +328.3 at TT, +434.2 at FF; 2,860 cells, 2,852 LVT, 6 RVT, 1 SLVT | R3, `make final-reports` on sign-off's SPEF |
| SLVT share | at most 28% | 0.08% (102 of 124,536 cells, fill and taps left out); utilization 58.3% | R3, `make final-reports` |
| Routing | no overflow, no violation | global route 0 overflow, router 0 violations; DRC (113 of 564 windows), LVS and routing pass | R3 sign-off |
| Static IR drop | at most 3% a rail | VDD 1.42% (9.9 mV), VSS 1.38% (9.65 mV) at 70.4 mW, map in `runs/ir_drop.png` (`make ir-map`) | R3 sign-off, `ir` |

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
| `make eco` | repair on the routed layout's own extraction, slower cell flavours first, then new cells with only the nets on and over them routed again, each step in a session of its own |
| `make final`, `make gds` | final checks, database, DEF, netlist and constraints, then the GDS |
| `make views` | the hand-off views: GDS, LEF, netlist, SDC of both modes, Liberty and SPEF at SS, TT and FF, checked against the database (`VIEW_FROM=` another run's folder) |
| `make views-check` | every arc of the timing models against flat timing of the netlist and its SPEF, by interface and corner |
| `make signoff` | the GDS from a clean build, the power sources, the whole sign-off run (recorded in `runs/signoff.csv`) and the project's own checks |
| `make release` | the sign-off run with the release bars on the same layout, after `make signoff` |
| `make scan-shift`, `make xcheck` | shift through every scan chain of the final netlist; four-state Icarus run after reset |
| `make clock-report`, `make maps` | insertion delay and skew over every register and macro clock pin; density and congestion maps |
| `make hold-report` | the hold buffers of a database (`HOLD_DB`) traced to their endpoints, by endpoint class, with each endpoint's hold slack without them in both modes |
| `make power-sources` | the bump feed points that sign-off's drop check uses |
| `make hold-correlation` | hold slack of the routed layout's worst endpoints against the global route's estimate, by endpoint class and corner |
| `make digests` | a digest of each stage's checkpoint, with instances, nets and wires listed by name, for comparing two builds |
| `make ci-flow` | synthesis through global placement, then the floorplan check |
| `make check-floorplan-fault`, `make scan-shift-fault`, `make xcheck-fault`, `make views-check-fault` | show that each check rejects a broken input |

`build/` holds every checkpoint and report, and a stage is redone when the
content of its inputs changes. `python3 tests/gen_cases.py` regenerates the
committed test cases.

## Release

Release 1.0 is the layout of run R3 (layout commits b59986c and 3d90249,
sign-off at f51d1e8, record in `runs/signoff.csv`). Its sign-off run with the
release bars (`make release`, which compares its figures with R3's record)
ran on R3's layout after `make signoff` and ended `SIGNOFF PASS rgbd_odometry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` in
5,295 s at 14 jobs. The hand-off views are written from R3's database by
`make views VIEW_FROM=<R3 build folder>/rgbd_odometry`, and their checks are
in `doc/integration.rst`.

| View | File in `build/rgbd_odometry/views/` |
|---|---|
| Layout | `rgbd_odometry.gds` |
| Abstract | `rgbd_odometry.lef` |
| Netlist | `rgbd_odometry.v` |
| Constraints, functional and shift mode | `rgbd_odometry.sdc`, `rgbd_odometry_shift.sdc` |
| Timing models at SS, TT and FF | `rgbd_odometry_ss.lib`, `rgbd_odometry_tt.lib`, `rgbd_odometry_ff.lib` |
| Parasitics at SS, TT and FF | `rgbd_odometry_ss.spef`, `rgbd_odometry_tt.spef`, `rgbd_odometry_ff.spef` |

A clean checkout is built and judged by `make signoff`, then `make views
views-check` and `make release`. That sequence did not reproduce R3 at
commit 14a2d2a (run RC1, see Status), and it has not yet run at the fixed
flow. On R3 the layout stages took
about 3 hours 20 minutes in all (detailed route 2 hours 5 minutes at 10
threads, on its own on the 15-core machine with 44.2 GB at its peak), the
sign-off run 66 minutes at 14 jobs, the own checks about 15 minutes, and the
views with their checks about 40 minutes at 2 threads. The known limits are
listed under Open.

## Open

- The timing-model check (`make views-check`) fails on R3, as on R1, on the
  18 `scan_out` arcs, where the models are up to 12.3 ps faster than flat
  timing. The chains' last flip-flops drive the pins over long wires with no
  port buffer (`doc/integration.rst`). Every other arc agrees within the
  allowance.
- The ECO stage's routed round now routes on a copy of the block cut down
  to a window around its nets, and on R3's routed database it completed in
  125 s at 4.9 GB with no violation (E1b, `runs/rebuild.rst`). It has not yet
  run inside a whole `make signoff`.
- One buffer input on the ring_clk trunk (`wire3278/A`, a repair buffer of
  global route) reads 66.7 ps at TT in the own clock report. No register or
  macro clock pin is over 60 ps at TT, which is what sign-off limits.
- Detailed routing needs 44.2 GB at its peak at 10 threads (R3, swap not
  touched, 7,493 s). Fill was not the cause, and neither is the memory
  allocator (E1b). The router's data for the whole block grows through its
  first iteration, and what holds it has not been found.
- The lanes in the strips above the macros (P4) relieve the spine but pull
  the ring's input stage away from its pins, which the tree stage's ring
  entry branch needs. They stay off until the input stage is held there.
- DRC ran on the sign-off command's sample of 113 of the 564 windows. The
  macros are black boxes, so paths, power and drop through them are
  estimates from the typical-only SRAM model.
- The bench runs took 57 s in R3's sign-off, above the 40 s of
  `design.json`. Three mutation survivors stand, each with a proof in
  `tb/README.rst`.
- CI (`.ci/run` on a clean clone with an empty build folder and an empty
  HOME) passed in 26 minutes 48 seconds on commit 335d7b9, while a detailed
  route, two builds and a sign-off run shared the machine, against an aim of
  20. Later commits of this landing change documents only. It runs the
  model tests, sign-off's function checks, the flow through global
  placement, the early sign-off checks and the floorplan fault check.
