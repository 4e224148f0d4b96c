{
  "top": "kakisa_wsu",
  "files": [
    "rtl/common/wsu_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sync_2ff.sv",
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
    "rtl/lane/wsu_lane.sv",
    "rtl/top/kakisa_wsu.sv",
    "rtl/top/wsu_ahb.sv",
    "rtl/top/wsu_bist.sv",
    "rtl/top/wsu_host.sv",
    "rtl/top/wsu_host_counter.sv",
    "rtl/top/wsu_lane_config.sv",
    "rtl/top/wsu_library.sv",
    "rtl/top/wsu_library_arbiter.sv",
    "rtl/top/wsu_library_array.sv",
    "rtl/top/wsu_library_buffer.sv",
    "rtl/top/wsu_library_host.sv",
    "rtl/top/wsu_mbist.sv",
    "rtl/top/wsu_prefetch.sv",
    "rtl/top/wsu_sbus.sv",
    "rtl/top/wsu_schedule.sv",
    "rtl/top/wsu_tap.sv",
    "rtl/top/wsu_wb_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "hclk",
      "period_ns": 2.857,
      "target_ns": 2.857
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wsu_tb",
    "files": [
      "tb/wsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset,status_poll,cmd_retry",
      "+test=tap_reset",
      "+test=all_resets",
      "+test=mbist_tap",
      "+test=mbist_ahb,mbist_refusal",
      "+test=slots,reschedule",
      "+test=windows",
      "+test=model",
      "+test=strobes",
      "+test=collide"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": [
    "wsu_lane",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kakisa_wsu/config.mk",
    "sdc": [
      "constraints/kakisa_wsu/func.sdc"
    ]
  },
  "goal": {
    "figure": "capture_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of FPGA based Channel Sounder for Large scale antenna systems using RFNoC on USRP Platform"
    ]
  }
}
