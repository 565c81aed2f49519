# Modes, macros, crossings, scan and exclusions shared by every layout of the block
design = "design.json"
patience = 4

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
reason = "the core copies the shadow settings only at the edge that raises the commit acknowledge, and the ring writes them only while its request and synchronized acknowledge are both low. The shadow registers have no reset. A ring reset drops the request and the core's synchronized copy of it falls two core cycles later, long before a ring reset of at least four ring cycles ends, so no write reaches a register that the core may still be copying"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.status_snap*"]
reason = "the ring copies the status snapshot only while its synchronized acknowledge is high, and the core loads the snapshot only at the edge that raises the acknowledge, after the ring's request has risen again. The snapshot has no reset, and after a core reset the core loads no new sample for 32 core cycles, longer than the three ring cycles in which the ring can still see the acknowledge from before the reset"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Inputs that no logic reads
[[allow]]
what = "unread_input"
names = [
  "ref_tdata[24]", "ref_tdata[25]", "ref_tdata[26]", "ref_tdata[27]",
  "ref_tdata[28]", "ref_tdata[29]", "ref_tdata[30]", "ref_tdata[31]",
  "ref_tdata[56]", "ref_tdata[57]", "ref_tdata[58]", "ref_tdata[59]",
  "ref_tdata[60]", "ref_tdata[61]", "ref_tdata[62]", "ref_tdata[63]",
  "tgt_tdata[24]", "tgt_tdata[25]", "tgt_tdata[26]", "tgt_tdata[27]",
  "tgt_tdata[28]", "tgt_tdata[29]", "tgt_tdata[30]", "tgt_tdata[31]",
  "tgt_tdata[56]", "tgt_tdata[57]", "tgt_tdata[58]", "tgt_tdata[59]",
  "tgt_tdata[60]", "tgt_tdata[61]", "tgt_tdata[62]", "tgt_tdata[63]",
  "tgt_tdata[88]", "tgt_tdata[89]", "tgt_tdata[90]", "tgt_tdata[91]",
  "tgt_tdata[92]", "tgt_tdata[93]", "tgt_tdata[94]", "tgt_tdata[95]",
  "tgt_tdata[120]", "tgt_tdata[121]", "tgt_tdata[122]", "tgt_tdata[123]",
  "tgt_tdata[124]", "tgt_tdata[125]", "tgt_tdata[126]", "tgt_tdata[127]",
]
reason = "Bits 31:24 of each 32-bit pixel on both streams are specified as zero and carry nothing, so the engine ignores them."

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "Shift needs only scan_en, which also opens every clock gate's test enable. scan_mode is held at 0 in func and at 1 in shift by case analysis and is kept for the chip's test controller."

# Coverage exclusions
[[coverage.exclude]]
module = "pass_sequencer"
text = ["default: state <= IDLE;"]
reason = "The state register resets to IDLE and every assignment names one of the nine states, so the seven spare codes of its 4-bit encoding never occur."

[[coverage.exclude]]
module = "register_ring"
text = ["default: ;"]
reason = "Both cases run only under settings_write, which is true only for an RW address of the register table. The level-block case lists all eleven RW offsets and the other case all five global RW addresses, so neither default is ever selected."

[[coverage.exclude]]
module = "reciprocal"
text = ["if (i + 1 < n) begin"]
reason = "The compress calls in this module start from 9 and 6 terms, so the trees pass through 9, 6, 4 and 3 terms and never leave two terms over after the groups of three. The arm depends only on these constant counts. The copy of compress in warp takes it at 11 terms."

[[coverage.exclude]]
module = "residual_weight"
text = ["if (intensity_rounded > 17'sd32767)", "else if (intensity_rounded < -17'sd32767)"]
reason = "Both intensities are 8-bit, so the interpolated and reference values differ by at most 255 * 2^16 and the rounded residual stays within +-32,640. The saturation at +-32,767 that the Residual and weight rule applies is a guard that no input reaches."

[[coverage.exclude]]
module = "residual_weight"
text = ["weight <= (weight_shifted > 27'd65536)"]
reason = "The clamp at 65,536 never acts. The denominator is at least 1280, and the reciprocal rule gives a largest weight of 65,535 at exactly 1280, which we checked for every denominator up to 1280 + 2 * (2^20 - 1) with the reference model."
