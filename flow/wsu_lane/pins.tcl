source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]

set tracks {}
foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] {
  lappend tracks [expr {$x / double($dbu)}]
}

proc bus_bits { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc nearest_track { tracks x } {
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $x} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return $high
}

# Places ports on M5 tracks along a horizontal edge, stepping by a number of
# tracks (negative steps go west), and returns the next free track.
proc place_row { ports tracks track step y } {
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list [lindex $tracks $track] $y]
    incr track $step
  }
  return $track
}

# CAPTURE PORT
# Each bank's 64 data bits are spread over the bank's own width, so the
# capture register of every bit lies straight under its pin.
set data [bus_bits $block cap_data*]
set slots [bank_slots $block]
for {set bank 0} {$bank < 10} {incr bank} {
  lassign [lindex $slots $bank] x y orient width
  set first [nearest_track $tracks [expr {$x + 0.5}]]
  set last [nearest_track $tracks [expr {$x + $width - 0.5}]]
  set step [expr {($last - $first) / 63}]
  place_row [lrange $data [expr {64 * $bank}] [expr {64 * $bank + 63}]] $tracks $first $step $die_top
}
lassign [lindex $slots 4] x y orient width
set middle [nearest_track $tracks [expr {$x + 2 * $width + $::lane_pin_channel}]]
place_row {cap_valid cap_ready} $tracks $middle 4 $die_top

# INNER CORNER
# The clock sits at the south-east corner, which faces the die centre in
# every orientation of the lane, and the state ports run west from it with
# the restore and write-back bits of one index side by side.
set track [nearest_track $tracks [expr {$die_right - 1.0}]]
set track [place_row {clk} $tracks $track -8 0.0]
set track [place_row {rst_n slot_start restore_valid restore_ack wb_valid wb_ready} $tracks $track -2 0.0]
foreach group {restore_source wb_source wb_status} {
  set track [place_row [bus_bits $block ${group}*] $tracks $track -2 0.0]
}

set restore [bus_bits $block restore_state*]
set writeback [bus_bits $block wb_state*]
set pairs {}
foreach r $restore w $writeback {
  lappend pairs $r $w
}
# Every other track, because wires leaving pins on neighbouring M5 tracks
# broke the end-of-line spacing rule at the edge.
set track [place_row $pairs $tracks $track -2 0.0]

set track [expr {$track - 8}]
foreach group {cfg_* stat_* bist_* test_mode scan_en} {
  set track [place_row [bus_bits $block $group] $tracks $track -2 0.0]
}
set pairs {}
foreach i [bus_bits $block scan_in*] o [bus_bits $block scan_out*] {
  lappend pairs $i $o
}
place_row $pairs $tracks $track -2 0.0
