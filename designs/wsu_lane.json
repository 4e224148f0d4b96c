{
  "top": "wsu_lane",
  "files": [
    "rtl/common/wsu_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/lane/lane_bist.sv",
    "rtl/lane/lane_buffer.sv",
    "rtl/lane/lane_carrier.sv",
    "rtl/lane/lane_carrier_sine.sv",
    "rtl/lane/lane_correlator.sv",
    "rtl/lane/lane_correlator_power.sv",
    "rtl/lane/lane_equalizer.sv",
    "rtl/lane/lane_interpolator.sv",
    "rtl/lane/lane_sequencer.sv",
    "rtl/lane/lane_timing.sv",
    "rtl/lane/wsu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lane_tb",
    "files": [
      "tb/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic +exact",
      "+test=worst +exact",
      "+test=overlap +exact",
      "+test=disable +exact",
      "+test=reset +exact",
      "+test=mbist +exact",
      "+test=fields +exact",
      "+test=search +exact",
      "+test=workload +exact",
      "+test=load_edge +exact",
      "+test=early_ready +exact",
      "+test=end_edge +exact"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wsu_lane/config.mk",
    "sdc": [
      "constraints/wsu_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of FPGA based Channel Sounder for Large scale antenna systems using RFNoC on USRP Platform"
    ]
  }
}
