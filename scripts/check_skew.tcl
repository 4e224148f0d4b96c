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
proc clock_arrivals {clock} {
  set earliest ""
  set latest ""
  set sinks 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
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
  if {$sinks == 0} {
    return {}
  }
  return [list $earliest $latest $sinks $earliest_pin $latest_pin]
}

# The spread with the constraints' derates is kept beside the skew, which is taken without them.
set derated [clock_arrivals $::env(SKEW_CLOCK)]
unset_timing_derate
set nominal [clock_arrivals $::env(SKEW_CLOCK)]

set report [open $::env(SKEW_REPORT) w]
if {$nominal eq ""} {
  puts $report "none no register on $::env(SKEW_CLOCK)"
} else {
  lassign $nominal earliest latest sinks earliest_pin latest_pin
  puts $report [format "skew %.1f" [expr {$latest - $earliest}]]
  puts $report [format "arrival_min %.1f" $earliest]
  puts $report [format "arrival_max %.1f" $latest]
  puts $report "earliest_pin $earliest_pin"
  puts $report "latest_pin $latest_pin"
  puts $report "sinks $sinks"
  puts $report "lanes [llength $lanes]"
  puts $report "parasitics $::env(SKEW_PARASITICS)"
  lassign $derated earliest latest
  puts $report [format "skew_derated %.1f" [expr {$latest - $earliest}]]
}
close $report
