foreach library $::env(SLEW_LIBS) {
  read_liberty $library
}
read_db $::env(SLEW_DB)
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

# CLOCK NETWORK PINS
# The network is walked from each clock source through buffers, inverters, clock gates and muxes, and ends
# at registers, macros and lanes, whichever of their pins the clock reaches.
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend frontier $source
  }
}

set network {}
set seen [dict create]
while {[llength $frontier] > 0} {
  set driver [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set name [get_full_name $load]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    lappend network $load
    set cell [get_property [get_property $load instance] ref_name]
    if {![string match "*_ASAP7_75t_*" $cell] || [regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
      continue
    }
    foreach output [get_pins -of_objects [get_property $load instance] -filter "direction == output"] {
      if {![dict exists $seen [get_full_name $output]]} {
        dict set seen [get_full_name $output] 1
        lappend network $output
        lappend frontier $output
      }
    }
  }
}

# SLEW
set worst ""
set worst_pin ""
foreach pin $network {
  set slew [get_property $pin slew_max]
  if {$worst eq "" || $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}

set report [open $::env(SLEW_REPORT) w]
puts $report "pins [llength $network]"
puts $report [format "slew_max %.2f" $worst]
puts $report "slew_pin $worst_pin"
close $report
