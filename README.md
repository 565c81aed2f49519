# rgbd_odometry

`rgbd_odometry` is the dense RGB-D odometry engine of the depth-camera SLAM
chip. It aligns each reference frame of a 60 fps VGA depth camera to the
active keyframe over four pyramid levels, coarse to fine, and hands the pose
solver the 28 normal-equation totals of every iteration. It is one flat ASAP7
block at 1.0 GHz with eight `fakeram_256x128` macros holding the target level,
placed between the depth ISP (south) and the pose solver (north).

![Routed layout of run R8, release 1.1, standard cells coloured by unit](runs/layout.png)

The final layout of run R8 with its fill left out (`make picture
PICTURE_DB=build/rgbd_odometry/final.odb`): macros at
both ends, the lanes against them, the datapath units in the spine. The
legend names each unit's colour, and "other" holds the top level's cells,
the clock tree and the repair and hold buffers.

The specification is in `doc/`: the plan, the interface, the datapath
arithmetic, the integration notes and the design review. Runs are recorded
in `runs/`.

## Status

**Release 1.1 is signed off.** It is the layout of run R8, one `make
signoff` of commit 5224bb9 in a fresh clone with no `build/` folder, which
ended `SIGNOFF PASS rgbd_odometry: 28 passed` with `signoff/pending` empty
and every project check passing. `make release` on the same layout ended
`SIGNOFF PASS rgbd_odometry: 29 passed` (`runs/signoff.rst`). Later commits
change documents and records only.

**The RTL is frozen** at commit 860c99d (synthesis 112,648 cells), so an RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit. The run history is in `runs/README.rst`. The figures
below are R8's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 52,000 (planned size corrected to 112,598) | 111,945 at synthesis as sign-off counts them, 2.2 times the original plan (S3: 112,598; 107,245 at seven lanes, S4); 124,645 placed with taps and without fill | R8 sign-off, commit 5224bb9; S3 02b93a2; S4 247a75b |
| Die | at most 53,168 um2 | 461.16 x 115.29 um, 53,167 um2; core 50,696 um2, cells 18,176 um2 | R8 sign-off |
| Throughput | at most 6.3 cycles a pixel at every lane count | 6.0674 | R8 sign-off, `goals` |
| Testbench | every sums beat bit-exact | 8 of 8 runs pass (39.1 s in all, within the 40 s aim); workload also at 7 and 14 lanes; status snapshot assertion over the reset sweeps (`make status-assert`) | R8 sign-off, `bench`; `make lanes`, commit cc5d0c9; `make status-assert`, b560c99 |
| Coverage | 90% of lines and branches | 100% and 100%, ten unreachable points excluded with reasons | R8 sign-off |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 (three survivors, each with a proof in `tb/README.rst`) | R8 sign-off |
| Gate-level simulation | bench passes on both netlists | passes from every start on both netlists | R8 sign-off |
| Core clock | 1.0 GHz at SS with OCV | func setup +13.0 ps at SS, hold +6.0 ps at SS and +7.2 ps at FF; shift setup +755.2 ps; every output budget met (nearest `tgt_tready` +39.6 ps) | R8 sign-off |
| Port-register clock arrival | within 50 ps of clk's mean | clk: -37.0 ps at SS (`g_lane[4]`, early, the end of scan chain 1); ring_clk: +73.5 ps at SS (at most 500) | R8 sign-off, `clocks` |
| Clock-pin slew | at most 60 ps at TT | registers 35.3 ps at TT, no pin over; every clock tree pin 43.3 ps at TT at most, buffers and gates included | R8 sign-off, `clocks`; own clock report |
| Signal slew | Liberty's 320 ps | no pin over at any corner (worst 229.6 ps at SS) | R8 sign-off, `electrical` |
| Lane-loop group | own path group | +110.8 ps at SS, +289.2 at TT, +391.9 at FF; 2,858 cells, 2,852 LVT, 3 RVT, 2 SLVT, 1 other | R8, `make final-reports` on sign-off's SPEF |
| SLVT share | at most 28% | 0.13% (156 of 124,645 cells, fill and taps left out); utilization 58.4% | R8, `make final-reports`, which fails above the cap (`make vt-cap-fault`) |
| Routing | no overflow, no violation | global route 0 overflow, router 0 violations, ECO route check clean; DRC (sample of windows), LVS and routing pass | R8 sign-off |
| Static IR drop | at most 3% a rail | VDD 1.41% (9.89 mV), VSS 1.35% (9.45 mV) at 70.6 mW, map in `runs/ir_drop.png` (`make ir-map`) | R8 sign-off, `ir` |

## Tools

The project needs, on the `PATH`: Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout's Python module (as
`$PYTHON_EXE`), `jq`, Python 3.11 with numpy and pytest, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. Only `SIGNOFF PASS` from `signoff run` of a
release's configuration signs the block off: `signoff/rgbd_odometry.toml`.

## Test command

    make ci

This runs the model's tests, `signoff run signoff/rgbd_odometry.toml --only
lock,design,bench,coverage,mutants`, the status snapshot assertion (`make
status-assert`), the flow through global placement,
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
| `make signoff` | the GDS from a clean build, the power sources, the whole sign-off run of `signoff/rgbd_odometry.toml` (recorded in `runs/signoff.csv`) and the project's own checks on the final layout |
| `make release` | the sign-off run with the release bars on the same layout, after `make signoff` |
| `make scan-shift`, `make xcheck` | shift through every scan chain of the final netlist; four-state Icarus run after reset |
| `make clock-report`, `make maps` | insertion delay and skew over every register and macro clock pin, and the slew of every clock tree pin, failing above 60 ps at TT; density and congestion maps |
| `make hold-report` | the hold buffers of a database (`HOLD_DB`) traced to their endpoints, by endpoint class, with each endpoint's hold slack without them in both modes |
| `make power-sources` | the bump feed points that sign-off's drop check uses |
| `make hold-correlation` | hold slack of the routed layout's worst endpoints against the global route's estimate, by endpoint class and corner |
| `make digests` | a digest of each stage's checkpoint, with instances, nets and wires listed by name, for comparing two builds |
| `make ci-flow` | synthesis through global placement, then the floorplan check |
| `make status-assert` | the reset sweeps of the bench with an assertion bound into the engine: the status snapshot holds from the edge that raises the acknowledge until the ring's synchronized acknowledge has fallen |
| `make check-floorplan-fault`, `make scan-shift-fault`, `make xcheck-fault`, `make views-check-fault`, `make clock-report-fault`, `make vt-cap-fault`, `make status-assert-fault` | show that each check rejects a broken input |

`build/` holds every checkpoint and report, and a stage is redone when the
content of its inputs changes. `python3 tests/gen_cases.py` regenerates the
committed test cases.

## Release

To build release 1.1, check out commit 5224bb9 or a later one into a folder
with an empty `build/` and run `make signoff`, then `make release` and
`make views views-check`. Its RTL differs from release 1.0.1 in the status
path of `pass_sequencer` only (commit 860c99d). Run R8 is that build, and
`runs/signoff.csv` is its record, against which `make release` compares.
Its stage digests are in `runs/digests_R8.txt`.

On the machine of R8 (15 cores, 47 GB and 32 GB of swap) the layout took
1 hour 44 minutes (6,225 s) from synthesis to GDS, with detailed route
3,414 s at 10 threads and 43.6 GB at its peak. The sign-off run took
2,315 s at 14 jobs, the own checks 624 s, the release run 2,139 s at 14
jobs, and the views with their checks 1,265 s at 2 threads beside the
release run.

The hand-off views are written from the final database by `make views`, and
their checks are in `doc/integration.rst`. `make views-check` fails on the
54 `scan_out` arcs (see Open).

| View | File in `build/rgbd_odometry/views/` |
|---|---|
| Layout | `rgbd_odometry.gds` |
| Abstract | `rgbd_odometry.lef` |
| Netlist | `rgbd_odometry.v` |
| Constraints, functional and shift mode | `rgbd_odometry.sdc`, `rgbd_odometry_shift.sdc` |
| Timing models at SS, TT and FF | `rgbd_odometry_ss.lib`, `rgbd_odometry_tt.lib`, `rgbd_odometry_ff.lib` |
| Parasitics at SS, TT and FF | `rgbd_odometry_ss.spef`, `rgbd_odometry_tt.spef`, `rgbd_odometry_ff.spef` |

Release 1.0.1 (run R4) is built the same way from commit e028a1e. ECO 1
(`eco/`) buffers the ports at their pins on release 1.0.1's final database
and runs at commit 55682f9 (`make eco1`, then `make signoff`). Release 1.1
does not need it, and make and CI do not run it.

## Open

- The timing-model check (`make views-check`) fails on the 54 `scan_out`
  arcs: the models are up to 11.9 ps faster than flat timing (FF,
  `scan_out[3]`). Each chain's end drives its pin over a long wire with no
  buffer at the pin (`doc/integration.rst`). Every other arc agrees within
  the allowance. ECO 1 puts a buffer at each pin, but it is made for
  release 1.0.1's database.
- ECO 1 has no route check. Its window route holds the other nets as
  special wiring, against which the router does not keep the end-of-line
  and corner spacing rules (`runs/eco1.rst`). The flow's ECO stage checks
  its merged routing and routes the offending nets again.
- Sign-off's worst hold is +6.0 ps at SS, on a ring input
  (`ring_in_data[12]`), and `make final-reports` reads +4.9 ps on the same
  SPEF. `flow/report.tcl` reads the constraints before the SPEF, so the
  port delays that the constraints take from the clock's arrival are set on
  estimated wires. That is the likely cause, and it has not been tested.
  The report's slack line is not a check.
- After a core reset the core takes no status sample for 32 core cycles.
  With a core reset of the minimum four cycles that covers three ring
  cycles at 100 MHz with 6 ns to spare. A slower ring clock than the
  specification's would need a longer hold-off.
- Detailed routing needs about 43 GB at its peak at 10 threads. Fill is not
  the cause, and neither is the memory allocator. The router's data for the
  whole block grows through its first iteration, and what holds it has not
  been found.
- Lanes placed in the strips above the macros would relieve the spine but
  pull the ring's input stage away from its pins, which the tree stage's
  ring entry branch needs (run P4). They stay off until the input stage is
  held there.
- DRC ran on the sign-off command's sample of windows. The macros are black
  boxes, so paths, power and drop through them are estimates from the
  typical-only SRAM model.
- Three mutation survivors stand, each with a proof in `tb/README.rst`.
- CI (`.ci/run` on a clean clone with an empty build folder and an empty
  HOME) runs the model tests, sign-off's function checks, the status
  snapshot assertion, the flow through global placement, the early sign-off
  checks and the floorplan fault check. It passed in 880 s on commit
  5224bb9.
