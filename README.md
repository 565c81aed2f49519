# rgbd_odometry

`rgbd_odometry` is the dense RGB-D odometry engine of the depth-camera SLAM
chip. It aligns each reference frame of a 60 fps VGA depth camera to the
active keyframe over four pyramid levels, coarse to fine, and hands the pose
solver the 28 normal-equation totals of every iteration. It is one flat ASAP7
block at 1.0 GHz with eight `fakeram_256x128` macros holding the target level,
placed between the depth ISP (south) and the pose solver (north).

![Routed layout of run R4, release 1.0.1, standard cells coloured by unit](runs/layout.png)

The routed layout of run R4 with its fill left out (`make picture`): macros at
both ends, the lanes against them, the datapath units in the spine. The
legend names each unit's colour, and "other" holds the top level's cells,
the clock tree and the repair and hold buffers.

The specification is in `doc/`: the plan, the interface, the datapath
arithmetic, the integration notes and the design review. Runs are recorded
in `runs/`.

## Status

**Release 1.0.1 is signed off.** It is the layout of run R4, one `make
signoff` of commit e028a1e on a clean checkout with an empty build folder,
which ended `SIGNOFF PASS rgbd_odometry: 28 passed` with `signoff/pending`
empty and every project check passing. It replaces release 1.0 (run R3),
which a clean checkout could not rebuild (run RC1). R4's stages repeat
exactly: its digest of every checkpoint from the floorplan through the ECO
stage equals that of T1, an earlier build of the same stage scripts
(`runs/rebuild.rst`). Its worst hold is +0.29 ps at SS on a ring input,
which is thin.

**Release 1.1 is in progress.** ECO 1 (`eco/`) buffers the ports at their
pins and mends the ring_clk trunk's slow pin on 1.0.1's final database, and
`make signoff` now runs it and judges its layout with
`signoff/rgbd_odometry_eco1.toml`. Its trial on R4's database (E2b,
`runs/eco1.rst`) failed sign-off on 18 routing spacing violations of the
ECO's new wires (see Open), so 1.1 has no verdict yet.

**The RTL is frozen** at commit 02b93a2 (synthesis S3, 112,598 cells), so an
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit. The run history is in `runs/README.rst`. The figures
below are R4's, release 1.0.1.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 52,000 (planned size corrected to 112,598) | 111,895 at synthesis, 2.2 times the original plan (S3: 112,598; 107,245 at seven lanes, S4); 123,532 placed with taps and without fill | R4 sign-off, commit e028a1e; S3 02b93a2; S4 247a75b |
| Die | at most 53,168 um2 | 461.16 x 115.29 um, 53,167 um2; core 50,696 um2, cells 18,094 um2 | R4 sign-off |
| Throughput | at most 6.3 cycles a pixel at every lane count | 6.0674 | R4 sign-off, `goals` |
| Testbench | every sums beat bit-exact | 9 of 9 runs pass (48 s in all, over the 40 s aim); workload also at 7 and 14 lanes | R4 sign-off, `bench`; `make lanes`, commit cc5d0c9 |
| Coverage | 90% of lines and branches | 100% and 100%, ten unreachable points excluded with reasons | R4 sign-off |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 (three survivors, each with a proof in `tb/README.rst`) | R4 sign-off |
| Gate-level simulation | bench passes on both netlists | passes from every start on both netlists | R4 sign-off |
| Core clock | 1.0 GHz at SS with OCV | func setup +29.0 ps at SS, hold +0.29 ps at SS and +3.1 ps at FF; shift setup +751.2 ps; every output budget met (nearest `tgt_tready` +35.6 ps) | R4 sign-off |
| Port-register clock arrival | within 50 ps of clk's mean | clk: -34.0 ps at SS (`g_lane[5]`, early); ring_clk: +50.0 ps at SS (at most 500) | R4 sign-off, `clocks` |
| Clock-pin slew | at most 60 ps at TT | registers 39.7 ps at TT, no pin over; one trunk buffer input 66.8 ps (`wire3264/A`, see Open) | R4 sign-off, `clocks`; own clock report |
| Signal slew | Liberty's 320 ps | no pin over at any corner (worst 252.2 ps at SS) | R4 sign-off, `electrical` |
| Lane-loop group | own path group | +140.2 ps at SS, +320.9 at TT, +426.7 at FF; 3,047 cells, 3,039 LVT, 5 RVT, 2 SLVT | R4, `make final-reports` on sign-off's SPEF |
| SLVT share | at most 28% | 0.08% (104 of 123,532 cells, fill and taps left out); utilization 58.2% | R4, `make final-reports` |
| Routing | no overflow, no violation | global route 0 overflow, router 0 violations; DRC (113 of 564 windows), LVS and routing pass | R4 sign-off |
| Static IR drop | at most 3% a rail | VDD 1.43% (9.99 mV), VSS 1.38% (9.65 mV) at 70.4 mW, map in `runs/ir_drop.png` (`make ir-map`) | R4 sign-off, `ir` |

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

Release 1.0.1 is the layout of run R4, from one `make signoff` of commit
e028a1e on a clean checkout (record in `runs/signoff.csv`, stage digests in
`runs/digests_R4.txt`). Its sign-off run with the release bars (`make
release`, which compares its figures with R4's record) ran on R4's layout
after `make signoff` and ended `SIGNOFF PASS rgbd_odometry: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults` in 4,001 s at 14 jobs.
Against release 1.0 (R3) nothing in the RTL, the constraints or the
configuration changed. The flow was changed so that it repeats and so that
hold survives routing (`runs/rebuild.rst`): synthesis names and sorts its
netlist, the placement and tree stages legalize and mirror in a session of
their own, global route repairs hold to a 13 ps margin, the ring's entry
branch leads by 10 ps, and the ECO stage routes in a window. The layout
differs from R3's in every stage from synthesis on, with setup +29.0 ps
(R3 +23.1) and hold +0.29 ps at SS (R3 +6.1).

Release 1.0 (run R3, sign-off at f51d1e8) stays in the history. Its layout
cannot be rebuilt from a clean checkout.

The hand-off views of 1.0.1 are written from R4's database by `make views
VIEW_FROM=<R4 build folder>/rgbd_odometry`, and their checks are in
`doc/integration.rst`. `make views-check` fails on the 54 `scan_out` arcs,
as it did on R3 (see Open).

| View | File in `build/rgbd_odometry/views/` |
|---|---|
| Layout | `rgbd_odometry.gds` |
| Abstract | `rgbd_odometry.lef` |
| Netlist | `rgbd_odometry.v` |
| Constraints, functional and shift mode | `rgbd_odometry.sdc`, `rgbd_odometry_shift.sdc` |
| Timing models at SS, TT and FF | `rgbd_odometry_ss.lib`, `rgbd_odometry_tt.lib`, `rgbd_odometry_ff.lib` |
| Parasitics at SS, TT and FF | `rgbd_odometry_ss.spef`, `rgbd_odometry_tt.spef`, `rgbd_odometry_ff.spef` |

To rebuild release 1.0.1, check out e028a1e into a folder with an empty
`build/` and run `make signoff`, then `make views views-check` and `make
release`. Later commits build the same layout with the same stage scripts,
through `make signoff-base` and `make release-base`, but their own clock
report fails on `wire3264/A` (see Open), because it now fails on any clock
tree pin over 60 ps at TT. R4 took
4 hours 30 minutes from start to its last own check, with the ECO 1 trials
and the views sharing the machine: the layout stages 3 hours 2 minutes
(detailed route 1 hour 54 minutes at 10 threads, 42.3 GB at its peak),
the sign-off run 59 minutes at 14 jobs, the own checks 29 minutes. The
release run took 4,001 s, and the views with their checks about 40
minutes at 2 threads.

Release 1.1 will be ECO 1 on release 1.0.1's final database. `make signoff`
on a clean checkout rebuilds 1.0.1, runs the ECO into
`build/rgbd_odometry_eco1/` and signs that layout off; `make release`
follows it. That run has not been made yet (see Status).

## Open

- Release 1.1 has no run of record, and ECO 1's routed round is not clean.
  A whole sign-off run of its trial on R4's database (E2b,
  `runs/eco1.rst`) passed timing (hold +2.6 ps at SS), the frozen check and
  the goals, and the views' model check passed on every arc, but the
  routing check found 18 spacing violations (corner spacing on M3 and M4,
  end of line on M4) between new wires and the nets that the windows hold
  as special wiring, which the router did not report. That must be mended
  before one `make signoff` of one commit on a clean checkout, then `make
  release`, can give release 1.1.
- The timing-model check (`make views-check`) fails on release 1.0.1 (R4),
  as on R3 and R1, on the 54 `scan_out` arcs, where the models are up to
  12.3 ps faster than flat timing. Each chain's end drives its pin over a
  long wire with no buffer at the pin (`doc/integration.rst`). Every other
  arc agrees within the allowance. ECO 1 puts a buffer at each pin.
- One buffer input on the ring_clk trunk (`wire3264/A`, a repair buffer of
  global route, driven from the pin over 116 um) reads 66.8 ps at TT on R4.
  No register or macro clock pin is over 60 ps at TT, which is what
  sign-off limits. From this commit the own clock report fails on it, so
  `make signoff-base` on 1.0.1's layout now ends with that own check
  failing; ECO 1 mends it (49.2 ps worst in E2b).
- Sign-off's worst hold on R4 is +0.29 ps at SS, on `ring_in_data[2]`. A
  layout that differed in any stage could miss it. `make final-reports`
  reads -3.2 ps there on sign-off's SPEF, and `eco/eco1_report.tcl` +1.8 ps
  on OpenRCX's. `flow/report.tcl` reads the constraints before the SPEF, so
  the port delays that the constraints take from the clock's arrival are
  set on estimated wires, which is the likely cause; it has not been
  tested. The report's slack line is not a check.
- Detailed routing needs 42 to 44 GB at its peak at 10 threads (R4: 42.3
  GB). Fill was not the cause, and neither is the memory allocator (E1b).
  The router's data for the whole block grows through its first iteration,
  and what holds it has not been found.
- The lanes in the strips above the macros (P4) relieve the spine but pull
  the ring's input stage away from its pins, which the tree stage's ring
  entry branch needs. They stay off until the input stage is held there.
- DRC ran on the sign-off command's sample of 113 of the 564 windows. The
  macros are black boxes, so paths, power and drop through them are
  estimates from the typical-only SRAM model.
- The bench runs took 48 s in R4's sign-off, above the 40 s of
  `design.json`. Three mutation survivors stand, each with a proof in
  `tb/README.rst`.
- CI (`.ci/run` on a clean clone with an empty build folder and an empty
  HOME) passed in 25 minutes 40 seconds on commit 7ccd5b1, while a release run and
  the ECO's views shared the machine, against an aim of 20 minutes. Later
  commits change documents and records only. It
  runs the model tests, sign-off's function checks, the flow through
  global placement, the early sign-off checks and the floorplan fault
  check.
