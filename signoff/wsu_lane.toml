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
modes = ["func"]
reason = "asynchronous reset pin, taken through the lane's own synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
