# CLOCK DOMAIN CROSSINGS
# In shift the chains pass between domains through lockup latches, and those scan paths are timed at the
# tester clock. The bound then ends only at the functional inputs of the receiving registers.
proc crossing_ends {clock} {
  if {!$::time_scan_crossings} {
    return [get_clocks $clock]
  }
  lmap pin [all_registers -clock $clock -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SI"} continue
    set pin
  }
}

# AHB commands and read-back cross between hclk and clk by toggle handshakes with held data, and MBIST start
# and status cross between tck and clk through synchronizers. Every mode keeps one core period without
# clock latency and no hold check on them, which keeps the unbalanced hclk and tck trees from costing hold
# buffers. In capture only one of the three clocks pulses in a capture cycle, so no path between them
# launches and captures in the same cycle.
foreach {launch capture} {clk hclk hclk clk clk tck tck clk} {
  set_max_delay 714 -ignore_clock_latency -from [get_clocks $launch] -to [crossing_ends $capture]
  set_false_path -hold -from [get_clocks $launch] -to [crossing_ends $capture]
}
