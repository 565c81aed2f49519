# rgbd_odometry

`rgbd_odometry` is the dense RGB-D odometry engine of the depth-camera SLAM
chip. It aligns each reference frame of a 60 fps VGA depth camera to the
active keyframe over four pyramid levels, coarse to fine, and hands the pose
solver the 28 normal-equation totals of every iteration. It is one flat ASAP7
block at 1.0 GHz with eight `fakeram_256x128` macros holding the target level,
placed between the depth ISP (south) and the pose solver (north).

![Detailed placement of run P2, cells coloured by unit](runs/layout.png)

Detailed placement of run P2 (`runs/placement.rst`): macros at both ends, the
lanes against the spine, the datapath units in the spine.

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the datapath arithmetic (`doc/arithmetic.rst`),
integration notes (`doc/integration.rst`) and the design review
(`doc/design_review.rst`). Runs are recorded in `runs/`.

## Status

The RTL is complete at full size (ten lanes) and matches the reference model
bit for bit in the testbench. The flow runs from synthesis through detailed
placement (run P2), with ideal clocks so far. The block is not signed off. What is open
is listed below the table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 52,000 | 130,520 (open) | S2, commit 9bd5ac7 |
| Throughput | at most 6.3 cycles a pixel | 6.065 | `test=workload`, commit daa8e03 |
| Testbench | every sums beat bit-exact | 6 of 6 runs pass | `signoff --only design,bench`, commit daa8e03 |
| Mutants | 26 of 30, 14 of 20 control | PASS: 45 caught, 3 hung, 3 equivalent, 2 survivors | `signoff --only mutants`, commit daa8e03 |
| Core clock | 1.0 GHz at SS with OCV | WNS -0.3 ps placed, ideal clocks | P2, commit c589fd4 |
| Lane-loop group | own path group | 222 / 444 / 550 ps at SS / TT / FF, all LVT | P2 |
| SLVT share | at most 28% | 0.4% | P2 |
| Utilization | 52% at floorplan | 52.0%, die 473.04 x 118.26 um | P1 |
| Static IR drop | at most 3% a rail | not run | |

## Tools

The project needs, on the `PATH`: Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, `jq`, Python 3.11 with numpy and pytest,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/rgbd_odometry.toml` signs the block off.

## Test command

    make ci

This runs the model's tests, `signoff run signoff/rgbd_odometry.toml --only
lock,design,bench,mutants`, the flow through global placement, `signoff run
--early` on the placed database and the floorplan check with its deliberate
fault. `.ci/run` installs what it needs and calls it.

## Building

| Target | What it makes |
|---|---|
| `make synth` | `build/rgbd_odometry/1_synth.v` and cell counts by unit |
| `make floorplan` | die, macros, regions, pins and taps |
| `make place` | scan swap, power grid, global placement with scan stitching, repair, detailed placement, timing reports |
| `make ci-flow` | synthesis through global placement, then the floorplan check |
| `make check-floorplan-fault` | shows that the floorplan check rejects a rotated macro |

`build/` holds every checkpoint and report, and a stage is redone when the
content of its inputs changes. `python3 tests/gen_cases.py` regenerates the
committed test cases.

## Open

- Cell count: 130,520 against a plan of about 52,000 (`runs/synthesis.rst`).
- Placed timing is with ideal clocks and a setup-repair margin of 0. The
  lane read-out select into `sums_data` needs a pipeline stage in the RTL.
  The placed density map and the global-route congestion map were not made
  (`runs/placement.rst`).
- `flow/abc_speed.abc` follows a published ABC delay script closely and is to
  be replaced by a script of the project's own and measured again.
- Clock tree, routing, GDS, the whole sign-off run, coverage and gate-level
  simulation have not been run. Known mutation survivors are listed in
  `tb/README.rst`.
