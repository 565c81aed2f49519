# rgbd_odometry

`rgbd_odometry` is the dense RGB-D odometry engine of the depth-camera SLAM
chip. It aligns each reference frame of a 60 fps VGA depth camera to the
active keyframe over four pyramid levels, coarse to fine, and hands the pose
solver the 28 normal-equation totals of every iteration. It is one flat ASAP7
block at 1.0 GHz with eight `fakeram_256x128` macros holding the target level,
placed between the depth ISP (south) and the pose solver (north).

![Detailed placement of run P3, cells coloured by unit](runs/layout.png)

Detailed placement of run P3 (`runs/placement.rst`): macros at both ends, the
lanes against the spine, the datapath units in the spine.

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the datapath arithmetic (`doc/arithmetic.rst`),
integration notes (`doc/integration.rst`) and the design review
(`doc/design_review.rst`). Runs are recorded in `runs/`.

## Status

The block is not signed off. The first whole run, `make signoff` from a
clean clone (run R1, `runs/signoff.rst`), has placed, built the clock tree and
routed globally with no overflow and met setup and hold there, but was still in
detailed routing (3,477 violations after the third iteration) when this
status was written. No sign-off verdict exists yet, so `signoff/pending` is
not written.

**The RTL is frozen** at commit 02b93a2. Its synthesis (S3) has 112,598
cells, 15,968 of them flip-flops, with 15,161 um2 of standard cells and
11,236 um2 for the eight macros as the floorplan counts them. At 52%
utilization that gives a die of 461.16 x 115.29 um (53,167 um2) with a core
of 456.84 x 110.97 um. From here on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 52,000 | 112,598 at synthesis (open, 2.2 times the plan) | S3, commit 02b93a2 |
| Throughput | at most 6.3 cycles a pixel | 6.0674 | `test=workload`, commit 02b93a2 |
| Testbench | every sums beat bit-exact | 6 of 6 runs pass; workload also at 7 and 14 lanes | `signoff --only design,bench`, `make lanes`, commit cc5d0c9 |
| Coverage | 90% of lines and branches | 100% and 100%, seven unreachable points excluded | `signoff --only coverage`, commit 454313d |
| Mutants | 26 of 30, 14 of 20 control | PASS: 28 of 30, 19 of 20 | `signoff --only bench,mutants`, commit 454313d |
| Core clock | 1.0 GHz at SS with OCV | setup +4.0 ps, hold +6.6 ps at SS and +2.7 ps at FF, at global route | R1, commit 2291d72 |
| Lane-loop group | own path group | +174.5 ps at SS, 3,445 LVT and 3 RVT cells, at global route | G2, commit cb1fd8b |
| SLVT share | at most 28% | 0.5% (711 of 144,522 cells) at global route | G2 |
| Clock-pin slew | at most 60 ps at TT | 47.0 ps at global route | G2 |
| Routing | no overflow, no violation | no global-route overflow; 3,477 router violations after iteration 3, still running | R1 |
| Static IR drop | at most 3% a rail | estimate only, on P2 at default activity (`doc/plan.rst`, Bump feed) | |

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
| `make cts`, `make route` | clock tree with setup and hold repair, then global and detailed route |
| `make final`, `make gds` | final checks, database, DEF, netlist and constraints, then the GDS |
| `make signoff` | the GDS from a clean build, the power sources, the whole sign-off run (recorded in `runs/signoff.csv`) and the project's own checks |
| `make scan-shift`, `make xcheck` | shift through every scan chain of the final netlist; four-state Icarus run after reset |
| `make clock-report`, `make maps` | insertion delay and skew over every register and macro clock pin; density and congestion maps |
| `make power-sources` | the bump feed points that sign-off's drop check uses |
| `make ci-flow` | synthesis through global placement, then the floorplan check |
| `make check-floorplan-fault`, `make scan-shift-fault`, `make xcheck-fault` | show that each check rejects a broken input |

`build/` holds every checkpoint and report, and a stage is redone when the
content of its inputs changes. `python3 tests/gen_cases.py` regenerates the
committed test cases.

## Open

- The whole sign-off run (R1) has not finished: no GDS, sign-off verdict,
  IR figure, scan shift or four-state run on the final netlist yet. The
  detailed router needs about 46 GB at this size and starts with 32,338
  violations, which points at local pin-access or track congestion to be
  found in its report.
- Cell count: 112,598 against a plan of about 52,000 (`runs/synthesis.rst`).
  Ten lanes is the smallest count that meets the throughput limit.
- Clock tree: TritonCTS's tree, whose top runs along the long axis, not a
  trunk of our own. At SS, clk's skew was 175 ps on G2 and registers on port
  paths lie up to 114 ps after clk's mean (up to 167 ps for ring_clk, whose
  input stage is far from its tree), which sign-off's clocks check is
  expected to fail. The tree stage adds about 11,000 hold buffers
  (`runs/route.rst`, `runs/signoff.rst`).
- No ECO stage is built yet. `make views` writes the hand-off views (doc/integration.rst, Hand-off views).
- The IR-drop figures so far are estimates on P2 at default activity; the
  M8 straps were doubled on that estimate (`doc/plan.rst`, Bump feed).
- The six bench runs take 49 to 54 s on a loaded machine, above the 40 s of
  `design.json`. Mutation survivors and the untested L1 hold with a slow
  target stream are listed in `tb/README.rst`.
