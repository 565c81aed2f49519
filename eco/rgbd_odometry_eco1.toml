include = ["signoff/rgbd_odometry.limits.toml", "signoff/power_sources.toml", "signoff/rgbd_odometry.common.toml"]

# Release 1.1: ECO 1 on the final database of release 1.0.1
[files]
synth = "build/rgbd_odometry/1_synth.v"
odb = "build/rgbd_odometry_eco1/final.odb"
gds = "build/rgbd_odometry_eco1/final.gds"

[frozen]
start = "build/rgbd_odometry/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
except = ["wire3264"]
reason = "The ring_clk trunk buffer that the global route's repair placed 116 um from the pin is sized up and moved midway to the pin, because the port drives its input and there is no driver in the block to size. wire3264 is its name in the ECO's plan. The fill taken out under the new cells needs no exception, since the placement check leaves fill out."

# Goals on the change, from its plan on release 1.0.1's database (trial
# E2b): 71 port buffers, one trunk buffer resized and moved, 144 nets with
# changed pins
[[goal]]
figure = "cells_added"
max = 71

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 144
