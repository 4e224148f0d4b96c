foreach library $::env(SKEW_LIBS) {
  read_liberty $library
}
foreach netlist $::env(SKEW_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SKEW_TOP)
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Every lane instance takes the lane's own file, so the top's tree and the lanes' trees are timed as one.
read_spef $::env(SKEW_TOP_SPEF)
set lanes [get_cells -filter "ref_name == $::env(SKEW_BLOCK)"]
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(SKEW_BLOCK_SPEF)
}

# CLOCK ARRIVAL AT REGISTERS
# Macro clock pins are left out, because the top's SRAM clocks are taken early from the tree on purpose.
set earliest ""
set latest ""
set sinks 0
foreach pin [all_registers -clock_pins -clock [get_clocks $::env(SKEW_CLOCK)]] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match "fakeram*" $cell]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$earliest eq "" || $early < $earliest} {
    set earliest $early
    set earliest_pin [get_full_name $pin]
  }
  if {$latest eq "" || $late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  incr sinks
}

set report [open $::env(SKEW_REPORT) w]
if {$sinks == 0} {
  puts $report "none no register on $::env(SKEW_CLOCK)"
} else {
  puts $report [format "skew %.1f" [expr {$latest - $earliest}]]
  puts $report [format "arrival_min %.1f" $earliest]
  puts $report [format "arrival_max %.1f" $latest]
  puts $report "earliest_pin $earliest_pin"
  puts $report "latest_pin $latest_pin"
  puts $report "sinks $sinks"
  puts $report "lanes [llength $lanes]"
  puts $report "parasitics $::env(SKEW_PARASITICS)"
}
close $report
