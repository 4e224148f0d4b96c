include = "signoff/wsu_lane.limits.toml"
design = "designs/wsu_lane.json"
# Over 100,000 placed instances, so every tool gets twice its usual time.
patience = 2

[files]
synth = "build/wsu_lane/synth/wsu_lane.v"
def = "build/wsu_lane/flow/final.def"
gds = "build/wsu_lane/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wsu_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wsu_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wsu_lane/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wsu_lane/mbist.sdc"]

# PORT BUDGETS
# The lane's budgets are the project's own, derived from the top's boundary registers in constraints/wsu_lane/interfaces.sdc.
[[timing.port]]
name = ["cap_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["slot_start", "restore_*", "wb_*", "cfg_*", "stat_*", "bist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.050]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS AND SCAN
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "capture", "mbist"]
reason = "asynchronous reset pin, taken through the lane's own synchronizer, which no test mode bypasses"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain, added by the layout flow's stitching"

[[allow]]
what = "unread_input"
names = ["cfg_cold_phase[10]", "cfg_cold_phase[11]", "cfg_cold_phase[12]", "cfg_cold_phase[13]",
  "restore_state[570]", "restore_state[571]", "restore_state[572]", "restore_state[573]"]
reason = "of the integer offset (timing phase bits 15:10) pass 1 needs only whether it is 16 or more, which picks the search window, and the search finds the offset again"

[[allow]]
what = "unread_input"
names = ["restore_state[632]", "restore_state[633]", "restore_state[634]", "restore_state[635]",
  "restore_state[636]", "restore_state[637]", "restore_state[638]", "restore_state[639]"]
reason = "the flags byte of a restored state is written back with each slot's new status and never read on restore"

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
