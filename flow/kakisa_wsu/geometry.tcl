# DIE PLAN
# The lanes sit 2x2 around the spine, each 0.96 um from the die edges so that
# capture wires drop straight from the top's pins into the lane's pins. The
# vertical channel is an odd number of half M5 pitches wide, so the pins of
# the mirrored lanes land on the top's M5 tracks too.

set ::top_edge_gap 0.96
set ::top_channel 10.008
set ::top_spine 170.0

# Lower-left corner and orientation of u_lane0 to u_lane3.
proc lane_slots { block } {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_top [expr {[$die yMax] / double($dbu)}]
  set master [[ord::get_db] findMaster wsu_lane]
  set lane_width [expr {[$master getWidth] / double($dbu)}]
  set lane_height [expr {[$master getHeight] / double($dbu)}]

  set west $::top_edge_gap
  set east [expr {$::top_edge_gap + $lane_width + $::top_channel}]
  set south $::top_edge_gap
  set north [expr {$die_top - $::top_edge_gap - $lane_height}]
  return [list \
    [list $west $north R0] \
    [list $east $north MY] \
    [list $west $south MX] \
    [list $east $south R180]]
}

# Transforms a point of the lane master into the die for a placed lane.
proc lane_point { inst x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set width [expr {[$box getDX] / double($dbu)}]
  set height [expr {[$box getDY] / double($dbu)}]
  switch [$inst getOrient] {
    R0 { return [list [expr {$left + $x}] [expr {$bottom + $y}]] }
    MY { return [list [expr {$left + $width - $x}] [expr {$bottom + $y}]] }
    MX { return [list [expr {$left + $x}] [expr {$bottom + $height - $y}]] }
    R180 { return [list [expr {$left + $width - $x}] [expr {$bottom + $height - $y}]] }
  }
  error "lane [$inst getName] has orientation [$inst getOrient]"
}

proc lane_instances { block } {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wsu_lane"} {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend lanes [list $index $inst]
    }
  }
  if {[llength $lanes] != 4} {
    error "expected four lanes, found [llength $lanes]"
  }
  return [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
}
