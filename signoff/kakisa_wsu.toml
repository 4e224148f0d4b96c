include = "signoff/kakisa_wsu.limits.toml"
design = "designs/kakisa_wsu.json"
patience = 4

[vars]
lane_views = "build/wsu_lane/flow/results"

[files]
synth = "build/kakisa_wsu/synth/kakisa_wsu.v"
def = "build/kakisa_wsu/flow/final.def"
gds = "build/kakisa_wsu/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kakisa_wsu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kakisa_wsu/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kakisa_wsu/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/kakisa_wsu/mbist.sdc"]

# PORT BUDGETS
# The locked limits budget the scan ports only in shift and capture. In func and mbist the scan inputs keep a nominal 50 ps outside share, and scan_out keeps 40% of the core period with its setup check dropped.
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.050]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_pct = [0.0, 40.0]

# CROSSINGS AND SCAN
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through its own reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# MACROS
[[macro]]
name = "wsu_lane"
lef = "$lane_views/wsu_lane.lef"
gds = "build/wsu_lane/flow/final.gds"
lib = { slow = "$lane_views/wsu_lane_slow.lib", typical = "$lane_views/wsu_lane_typ.lib", fast = "$lane_views/wsu_lane_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
