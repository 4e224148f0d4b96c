# BANK ROW
# Ten banks sit in one row under the capture band at the outer (north) edge.
# Banks 2p and 2p+1 form a mirrored pair whose pin edges face one channel,
# so each pair shares its hold buffers and escape routes.

set ::lane_capture_band 15.12              ;# capture registers between the pins and the banks
set ::lane_pin_channel 8.64                ;# between the pin edges of a pair

proc bank_slots { block } {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set core_top [expr {[$core yMax] / double($dbu)}]
  set master [[ord::get_db] findMaster fakeram7_128x64]
  set bank_width [expr {[$master getWidth] / double($dbu)}]
  set bank_height [expr {[$master getHeight] / double($dbu)}]

  set pair_width [expr {2 * $bank_width + $::lane_pin_channel}]
  set gap [expr {($core_right - $core_left - 5 * $pair_width) / 6.0}]
  set bank_bottom [expr {$core_top - $::lane_capture_band - $bank_height}]
  set bank_bottom [expr {floor($bank_bottom / 0.048) * 0.048}]

  set slots {}
  for {set pair 0} {$pair < 5} {incr pair} {
    set pair_left [expr {$core_left + $gap + $pair * ($pair_width + $gap)}]
    set pair_left [expr {round($pair_left / 0.054) * 0.054}]
    set right_left [expr {$pair_left + $bank_width + $::lane_pin_channel}]
    set right_left [expr {round($right_left / 0.054) * 0.054}]
    lappend slots [list $pair_left $bank_bottom MY $bank_width $bank_height]
    lappend slots [list $right_left $bank_bottom R0 $bank_width $bank_height]
  }
  return $slots
}
