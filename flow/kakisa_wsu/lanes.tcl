source [file join [file dirname [info script]] geometry.tcl]

# LANES
# The lanes are placed with the floorplan, ahead of the pins, because the
# capture pins of the top are put straight over the lanes' own.
set block [ord::get_db_block]
foreach inst [lane_instances $block] slot [lane_slots $block] {
  lassign $slot x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
