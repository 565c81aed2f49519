include = "signoff/rgbd_odometry.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rgbd_odometry/1_synth.v"
odb = "build/rgbd_odometry/final.odb"
gds = "build/rgbd_odometry/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[macro]]
name = "fakeram_256x128"

# Resets and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pin and pass only through reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_req", "u_ring.status_req", "u_sequencer.commit_ack", "u_sequencer.status_ack"]
reason = "four-phase commit and status handshakes, each bit through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow*"]
reason = "the core copies the shadow settings only while the synchronized commit request is high, and the ring cannot write them until the acknowledge has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.status_snap*"]
reason = "the ring copies the status snapshot only once the synchronized status acknowledge is high, and the core holds it until the request falls"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"
