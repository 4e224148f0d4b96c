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
scheme = "other"
from = ["rst_n"]
to = ["u_lane*.rst_n"]
modes = ["func", "capture", "mbist"]
reason = "each lane takes rst_n straight from the pin into its own reset synchronizer, which the lane's sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["func", "capture", "mbist"]
reason = "asynchronous reset pins, each taken through its own reset synchronizer in every domain that it reaches, which no test mode bypasses"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_flag", "u_host.command_acknowledge", "u_host.command_busy", "u_ahb.start_level", "u_tap.start_level",
  "u_mbist.done", "u_mbist.rejected", "u_mbist.running", "core_reset"]
reason = "the host command toggles, the core's busy flag, the MBIST start levels and the MBIST and core reset status flags, each a register of its own domain into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.command_op", "u_ahb.command_index", "u_ahb.stage", "u_ahb.cfg_lane_enable", "u_ahb.cfg_frame_length",
  "u_ahb.cfg_next_slot"]
to = ["u_host.*"]
reason = "AHB command word, staging data and configuration, held from the request toggle to its acknowledge; the core loads its copies only while the synchronized request is open"

[[crossing]]
scheme = "qualified"
from = ["g_config*.u_config.stage_*"]
to = ["g_config*.u_config.cfg_*"]
reason = "each lane's fabric copy of the CFG words is written only by accepted CFG writes, which the fabric refuses while a command is open, and its core copy loads only on a commit, which the core takes from the synchronized request and holds the busy flag over until the load"

[[crossing]]
scheme = "qualified"
from = ["u_host.readback_data"]
to = ["u_ahb.readback_copy"]
reason = "the core's read-back register is held while a command is open, and the fabric copies it only when the synchronized acknowledge and busy flags show none open"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail", "u_mbist.pass", "u_mbist.timeout"]
to = ["u_ahb.hrdata", "u_tap.dr_shift"]
reason = "MBIST result bits are stable while the core reports done, and the AHB and TAP sides read them only through an AND with their synchronized done flag"

[[crossing]]
scheme = "other"
from = ["u_ahb.*", "u_tap.*", "g_config*.u_config.stage_*"]
to = ["scan_out*"]
reason = "the last flop of a chain in the hclk or tck domain drives its scan_out pin, which carries data only while shifting at the tester clock and is not read in the other modes; the stitching by placement picks that flop, so the entry names the blocks that hold hclk and tck flops"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave has no burst handling, so htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a top scan chain passes from one clock domain to the next, added by the layout flow's stitching"

# POWER
# Each rail is fed from bumps at a 50 um pitch along its groups of five M9 straps, whose middle straps stand 50 um apart
# (VSS from x = 12.5 um, VDD from x = 37.5 um). Each bump is one feed point on the middle strap of its group. Its pad would
# lie above M9, the top supply layer, so it is not drawn, and the pad's spread over the other four straps is left out.
[power]
sources.VDD = [
  ["M9", 37.5, 25.0], ["M9", 37.5, 75.0], ["M9", 37.5, 125.0], ["M9", 37.5, 175.0], ["M9", 37.5, 225.0], ["M9", 37.5, 275.0], ["M9", 37.5, 325.0], ["M9", 37.5, 375.0],
  ["M9", 87.5, 25.0], ["M9", 87.5, 75.0], ["M9", 87.5, 125.0], ["M9", 87.5, 175.0], ["M9", 87.5, 225.0], ["M9", 87.5, 275.0], ["M9", 87.5, 325.0], ["M9", 87.5, 375.0],
  ["M9", 137.5, 25.0], ["M9", 137.5, 75.0], ["M9", 137.5, 125.0], ["M9", 137.5, 175.0], ["M9", 137.5, 225.0], ["M9", 137.5, 275.0], ["M9", 137.5, 325.0], ["M9", 137.5, 375.0],
  ["M9", 187.5, 25.0], ["M9", 187.5, 75.0], ["M9", 187.5, 125.0], ["M9", 187.5, 175.0], ["M9", 187.5, 225.0], ["M9", 187.5, 275.0], ["M9", 187.5, 325.0], ["M9", 187.5, 375.0],
  ["M9", 237.5, 25.0], ["M9", 237.5, 75.0], ["M9", 237.5, 125.0], ["M9", 237.5, 175.0], ["M9", 237.5, 225.0], ["M9", 237.5, 275.0], ["M9", 237.5, 325.0], ["M9", 237.5, 375.0],
  ["M9", 287.5, 25.0], ["M9", 287.5, 75.0], ["M9", 287.5, 125.0], ["M9", 287.5, 175.0], ["M9", 287.5, 225.0], ["M9", 287.5, 275.0], ["M9", 287.5, 325.0], ["M9", 287.5, 375.0],
  ["M9", 337.5, 25.0], ["M9", 337.5, 75.0], ["M9", 337.5, 125.0], ["M9", 337.5, 175.0], ["M9", 337.5, 225.0], ["M9", 337.5, 275.0], ["M9", 337.5, 325.0], ["M9", 337.5, 375.0],
  ["M9", 387.5, 25.0], ["M9", 387.5, 75.0], ["M9", 387.5, 125.0], ["M9", 387.5, 175.0], ["M9", 387.5, 225.0], ["M9", 387.5, 275.0], ["M9", 387.5, 325.0], ["M9", 387.5, 375.0],
  ["M9", 437.5, 25.0], ["M9", 437.5, 75.0], ["M9", 437.5, 125.0], ["M9", 437.5, 175.0], ["M9", 437.5, 225.0], ["M9", 437.5, 275.0], ["M9", 437.5, 325.0], ["M9", 437.5, 375.0],
  ["M9", 487.5, 25.0], ["M9", 487.5, 75.0], ["M9", 487.5, 125.0], ["M9", 487.5, 175.0], ["M9", 487.5, 225.0], ["M9", 487.5, 275.0], ["M9", 487.5, 325.0], ["M9", 487.5, 375.0],
  ["M9", 537.5, 25.0], ["M9", 537.5, 75.0], ["M9", 537.5, 125.0], ["M9", 537.5, 175.0], ["M9", 537.5, 225.0], ["M9", 537.5, 275.0], ["M9", 537.5, 325.0], ["M9", 537.5, 375.0],
  ["M9", 587.5, 25.0], ["M9", 587.5, 75.0], ["M9", 587.5, 125.0], ["M9", 587.5, 175.0], ["M9", 587.5, 225.0], ["M9", 587.5, 275.0], ["M9", 587.5, 325.0], ["M9", 587.5, 375.0],
]
sources.VSS = [
  ["M9", 12.5, 25.0], ["M9", 12.5, 75.0], ["M9", 12.5, 125.0], ["M9", 12.5, 175.0], ["M9", 12.5, 225.0], ["M9", 12.5, 275.0], ["M9", 12.5, 325.0], ["M9", 12.5, 375.0],
  ["M9", 62.5, 25.0], ["M9", 62.5, 75.0], ["M9", 62.5, 125.0], ["M9", 62.5, 175.0], ["M9", 62.5, 225.0], ["M9", 62.5, 275.0], ["M9", 62.5, 325.0], ["M9", 62.5, 375.0],
  ["M9", 112.5, 25.0], ["M9", 112.5, 75.0], ["M9", 112.5, 125.0], ["M9", 112.5, 175.0], ["M9", 112.5, 225.0], ["M9", 112.5, 275.0], ["M9", 112.5, 325.0], ["M9", 112.5, 375.0],
  ["M9", 162.5, 25.0], ["M9", 162.5, 75.0], ["M9", 162.5, 125.0], ["M9", 162.5, 175.0], ["M9", 162.5, 225.0], ["M9", 162.5, 275.0], ["M9", 162.5, 325.0], ["M9", 162.5, 375.0],
  ["M9", 212.5, 25.0], ["M9", 212.5, 75.0], ["M9", 212.5, 125.0], ["M9", 212.5, 175.0], ["M9", 212.5, 225.0], ["M9", 212.5, 275.0], ["M9", 212.5, 325.0], ["M9", 212.5, 375.0],
  ["M9", 262.5, 25.0], ["M9", 262.5, 75.0], ["M9", 262.5, 125.0], ["M9", 262.5, 175.0], ["M9", 262.5, 225.0], ["M9", 262.5, 275.0], ["M9", 262.5, 325.0], ["M9", 262.5, 375.0],
  ["M9", 312.5, 25.0], ["M9", 312.5, 75.0], ["M9", 312.5, 125.0], ["M9", 312.5, 175.0], ["M9", 312.5, 225.0], ["M9", 312.5, 275.0], ["M9", 312.5, 325.0], ["M9", 312.5, 375.0],
  ["M9", 362.5, 25.0], ["M9", 362.5, 75.0], ["M9", 362.5, 125.0], ["M9", 362.5, 175.0], ["M9", 362.5, 225.0], ["M9", 362.5, 275.0], ["M9", 362.5, 325.0], ["M9", 362.5, 375.0],
  ["M9", 412.5, 25.0], ["M9", 412.5, 75.0], ["M9", 412.5, 125.0], ["M9", 412.5, 175.0], ["M9", 412.5, 225.0], ["M9", 412.5, 275.0], ["M9", 412.5, 325.0], ["M9", 412.5, 375.0],
  ["M9", 462.5, 25.0], ["M9", 462.5, 75.0], ["M9", 462.5, 125.0], ["M9", 462.5, 175.0], ["M9", 462.5, 225.0], ["M9", 462.5, 275.0], ["M9", 462.5, 325.0], ["M9", 462.5, 375.0],
  ["M9", 512.5, 25.0], ["M9", 512.5, 75.0], ["M9", 512.5, 125.0], ["M9", 512.5, 175.0], ["M9", 512.5, 225.0], ["M9", 512.5, 275.0], ["M9", 512.5, 325.0], ["M9", 512.5, 375.0],
  ["M9", 562.5, 25.0], ["M9", 562.5, 75.0], ["M9", 562.5, 125.0], ["M9", 562.5, 175.0], ["M9", 562.5, 225.0], ["M9", 562.5, 275.0], ["M9", 562.5, 325.0], ["M9", 562.5, 375.0],
]

# MACROS
[[macro]]
name = "wsu_lane"
lef = "$lane_views/wsu_lane.lef"
gds = "build/wsu_lane/flow/final.gds"
lib = { slow = "$lane_views/wsu_lane_slow.lib", typical = "$lane_views/wsu_lane_typ.lib", fast = "$lane_views/wsu_lane_fast.lib" }
# The lane's whole run, kept with the repository (its inputs' hashes name the GDS and RTL that it passed)
report = "runs/wsu_lane_signoff.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
