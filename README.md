# rgbd_odometry

`rgbd_odometry` is the dense RGB-D odometry engine of the depth-camera SLAM
chip. It aligns each reference frame of a 60 fps VGA depth camera to the
active keyframe over four pyramid levels, coarse to fine, and hands the pose
solver the 28 normal-equation totals of every iteration. It is one flat ASAP7
block at 1.0 GHz with eight `fakeram_256x128` macros holding the target level,
placed between the depth ISP (south) and the pose solver (north).

![Placed layout](runs/layout.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the datapath arithmetic (`doc/arithmetic.rst`),
integration notes (`doc/integration.rst`) and the design review
(`doc/design_review.rst`). Runs are recorded in `runs/`.

## Status

The RTL is complete at full size (ten lanes) and matches the reference model
bit for bit in the testbench. The flow runs from synthesis to detailed
placement. Timing is not closed and the block is not signed off. What is open
is listed below the table and in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 52,000 | see `runs/README.rst` | synthesis, `runs/README.rst` |
| Throughput | at most 6.3 cycles a pixel | 6.065 | `test=workload`, `signoff --only bench` |
| Testbench | every sums beat bit-exact | 6 of 6 runs pass | `signoff --only design,bench` |
| Mutants | 26 of 30, 14 of 20 control | 45 caught of 53 drawn, 2 known survivors | `signoff --only mutants` |
| Core clock | 1.0 GHz at SS with OCV | see `runs/README.rst` | placement, `runs/README.rst` |
| SLVT share | at most 28% | see `runs/README.rst` | placement |
| Utilization | 52% at floorplan | 52.0% | floorplan |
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
