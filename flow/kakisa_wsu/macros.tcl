source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# LIBRARY AND SCHEDULE
# The five library macros and the schedule SRAM stand upright in three
# mirrored pairs across the spine centre line, each pair with its pin edges
# facing a shared channel. The pairs are spread over the span of the lanes'
# state pins, so that each pair's pins and bus drivers sit among the prefetch
# buffers and write-back merges that they serve. The middle pair's channel
# lies on the die centre and holds the clock root.
set pin_channel 30.0
set pair_gap 55.0

set library {}
set schedule {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    regexp {(\d+)\\?\][^\[]*$} [$inst getName] -> index
    lappend library [list $index $inst]
  } elseif {$master eq "fakeram7_256x32"} {
    set schedule $inst
  }
}
if {[llength $library] != 5 || $schedule eq ""} {
  puts "Warning: [llength $library] library macros and [llength $schedule] schedule SRAM in the netlist, none placed"
  return
}
set order [lmap entry [lsort -integer -index 0 $library] {lindex $entry 1}]
lappend order $schedule

set width [expr {[[[lindex $order 0] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[lindex $order 0] getMaster] getHeight] / double($dbu)}]
set pair_width [expr {2 * $width + $pin_channel}]
set bottom [expr {floor(($centre_y - $height / 2.0) / 0.048) * 0.048}]

set span [expr {3 * $pair_width + 2 * $pair_gap}]
set left [expr {$centre_x - $span / 2.0}]
set pair_lefts [list $left [expr {$left + $pair_width + $pair_gap}] [expr {$left + 2 * ($pair_width + $pair_gap)}]]

set index 0
foreach pair_left $pair_lefts {
  set west [lindex $order $index]
  set east [lindex $order [expr {$index + 1}]]
  set x [expr {round($pair_left / 0.054) * 0.054}]
  place_macro -macro_name [$west getName] -location [list $x $bottom] -orientation MY
  set x [expr {round(($pair_left + $width + $pin_channel) / 0.054) * 0.054}]
  set y $bottom
  if {$east eq $schedule} {
    set y [expr {floor(($centre_y - [[$east getMaster] getHeight] / 2.0 / $dbu) / 0.048) * 0.048}]
  }
  place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
  incr index 2
}
