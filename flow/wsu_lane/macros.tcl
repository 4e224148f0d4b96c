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
