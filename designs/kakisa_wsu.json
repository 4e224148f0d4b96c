{
  "top": "kakisa_wsu",
  "files": [
    "rtl/common/wsu_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/lane/wsu_lane.sv",
    "rtl/top/kakisa_wsu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.714, "target_ns": 0.714},
    {"port": "hclk", "period_ns": 2.857, "target_ns": 2.857},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wsu_tb",
    "files": ["tb/wsu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/kakisa_wsu/config.mk", "sdc": ["constraints/kakisa_wsu/func.sdc"]},
  "goal": {"figure": "capture_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Implementation of FPGA based Channel Sounder for Large scale antenna systems using RFNoC on USRP Platform"]}
}
