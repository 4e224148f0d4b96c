foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# The lane is read as its own netlist, so every lane register is timed in place and no lane view is used.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design kakisa_wsu

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
set lanes [get_cells -filter "ref_name == wsu_lane"]
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}

# CONSTRAINTS
# The constraints are read after the parasitics and with the tree marked as built, as sign-off reads them.
# The port budgets then count from the register nearest the mean clock arrival rather than from the clock
# pin, and the port loads are timed with the wires in place.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set run "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
set report [open $::env(FLAT_REPORT).new w]
puts $report "FLAT $run: [llength $lanes] lanes, top from $::env(FLAT_TOP_DB), lane from $::env(FLAT_LANE_DB)"

# SETUP AND HOLD
# Beside the overall figure stand the worst path between registers and the worst one across the lane boundary,
# which neither level's own timing sees whole. The worst paths go to the log.
set registers [all_registers]
set lane_registers {}
set top_registers {}
foreach register $registers {
  if {[string match "u_lane*/*" [get_full_name $register]]} {
    lappend lane_registers $register
  } else {
    lappend top_registers $register
  }
}

foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  set internal [get_property [lindex [find_timing_paths -from $registers -to $registers -path_delay $side -sort_by_slack] 0] slack]
  set verdict [expr {$wns >= 0.0 ? "PASS" : "MISS"}]

  if {[llength $lane_registers] && [llength $top_registers]} {
    set outward [lindex [find_timing_paths -from $lane_registers -to $top_registers -path_delay $side -sort_by_slack] 0]
    set inward [lindex [find_timing_paths -from $top_registers -to $lane_registers -path_delay $side -sort_by_slack] 0]
    set across [format "%.1f ps" [expr {min([get_property $outward slack], [get_property $inward slack])}]]
  } else {
    set across "no registers"
    set verdict MISS
  }

  puts $report [format "kakisa_wsu-flat-%s %s: WNS %.1f ps (%s to %s), TNS %.1f ps, %.1f ps between registers, %s across the lane boundary, limit 0 ps: %s" \
    $check $run $wns [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    $tns $internal $across $verdict]
  report_checks -path_delay $side -format full_clock_expanded -digits 1
}

# CORE CLOCK SKEW
# Arrivals are taken at the clock pins of every register of the top and the lanes, without derates. SRAM clock
# pins are left out, because the top's SRAM clocks are taken early from the tree on purpose.
unset_timing_derate
set arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match "fakeram*" $cell]} {
    continue
  }
  lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}

set count [llength $arrivals]
if {$count == 0} {
  puts $report "kakisa_wsu-core-skew $run: no register on clk: MISS"
} else {
  set arrivals [lsort -real -index 0 $arrivals]
  set low [lindex $arrivals [expr {int(0.05 * ($count - 1))}] 0]
  set high [lindex $arrivals [expr {int(0.95 * ($count - 1))}] 0]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set verdict [expr {$spread <= $::env(FLAT_SKEW_LIMIT) ? "PASS" : "MISS"}]
  puts $report [format "kakisa_wsu-core-skew %s: %.1f ps from 5%% to 95%%, %.1f ps max over %d registers (%.1f to %.1f ps, %s to %s), limit %s ps: %s" \
    $run [expr {$high - $low}] $spread $count [lindex $earliest 0] [lindex $latest 0] [lindex $earliest 1] \
    [lindex $latest 1] $::env(FLAT_SKEW_LIMIT) $verdict]
}

close $report
file rename -force $::env(FLAT_REPORT).new $::env(FLAT_REPORT)
