include = ["signoff/rgbd_odometry.limits.toml", "signoff/power_sources.toml", "signoff/rgbd_odometry.common.toml"]

# An earlier checkpoint can be judged by the logic and timing checks while
# the layout is being finished: -D stage=8_global_route
[vars]
stage = "final"

[files]
synth = "build/rgbd_odometry/1_synth.v"
odb = "build/rgbd_odometry/$stage.odb"
gds = "build/rgbd_odometry/final.gds"
