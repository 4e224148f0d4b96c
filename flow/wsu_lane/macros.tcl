source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# BANKS BY INDEX
# Each bank is found by the index in its instance name, so bank k lands in
# slot k under the capture pins cap_data[64k+63:64k].
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(\d+)\\?\][^\[]*$} $name -> index]} {
    error "bank instance $name carries no index"
  }
  lappend banks [list $index $name]
}
if {[llength $banks] != 10} {
  error "expected ten banks, found [llength $banks]"
}
set banks [lsort -integer -index 0 $banks]

set slots [bank_slots $block]
foreach bank $banks slot $slots {
  lassign $slot x y orient
  place_macro -macro_name [lindex $bank 1] -location [list $x $y] -orientation $orient
}

# EDGE STRIPS
# Between the core's east and west edges and the outer banks' halos only
# short rows are left, and their rails reach the straps on one side alone.
# Cells there showed the lane's worst static drop, so global placement keeps
# out of the strips. The blockages are soft because the rows' end caps and
# taps stand in them.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set outer_banks [list [lindex $banks 0 1] [lindex $banks end 1]]
foreach name $outer_banks {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
    set left [$core xMin]
    set right [expr {[$box xMin] - $halo_x}]
  } else {
    set left [expr {[$box xMax] + $halo_x}]
    set right [$core xMax]
  }
  if {$right > $left} {
    set blockage [odb::dbBlockage_create $block $left [expr {[$box yMin] - $halo_y}] $right [expr {[$box yMax] + $halo_y}]]
    $blockage setSoft
    puts [format "edge strip: %.2f to %.2f um beside %s kept free" \
      [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] $name]
  }
}
