source [file join [file dirname [info script]] lanes.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set centre_line [expr {$die_top / 2.0}]

proc track_list { block layer direction } {
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set positions [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [lmap position $positions {expr {$position / double($dbu)}}]
}

proc nearest_track { tracks value } {
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $value} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return $high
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

# Places ports on one edge along a column of horizontal tracks, stepping by a
# number of tracks, and returns the next free track.
proc place_column { ports layer tracks track step x } {
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x [lindex $tracks $track]]
    incr track $step
  }
  return $track
}

# CAPTURE PORTS
# Every capture pin of the top lies on the same M5 track as the lane pin it
# feeds, on the north edge for lanes 0 and 1 and on the south edge for lanes
# 2 and 3.
set vertical [track_list $block M5 x]
set lane 0
foreach inst [lane_instances $block] {
  set edge [expr {$lane < 2 ? $die_top : 0.0}]
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![string match cap_* $name]} {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [lane_point $inst $x $y] die_x die_y
    set track [nearest_track $vertical [expr {$die_x - 0.024}]]
    place_pin -pin_name "lane${lane}_$name" -layer M5 -location [list [lindex $vertical $track] $edge]
  }
  incr lane
}

# WEST EDGE
# The clock and reset sit on the spine's centre line, the slot inputs next
# to them, and the soft-bit bus input fills the spine above and below.
set m4 [track_list $block M4 y]
set centre [nearest_track $m4 $centre_line]
place_column {clk} M4 $m4 $centre 1 0.0
place_column {rst_n} M4 $m4 [expr {$centre - 8}] 1 0.0
place_column [concat slot_strobe [bus_bits $block slot_index*]] M4 $m4 [expr {$centre + 8}] 2 0.0

set bus_in [concat sbus_in_valid [bus_bits $block sbus_in_data*]]
set half [expr {[llength $bus_in] / 2}]
place_column [lrange $bus_in 0 [expr {$half - 1}]] M4 $m4 [expr {$centre - 16}] -2 0.0
place_column [lrange $bus_in $half end] M4 $m4 [expr {$centre + 32}] 2 0.0

# EAST EDGE
# The bus output mirrors its input on M4. Fabric, TAP and scan ports take
# the M6 tracks over the same stretch of the spine.
set bus_out [concat sbus_out_valid [bus_bits $block sbus_out_data*]]
set half [expr {[llength $bus_out] / 2}]
place_column [lrange $bus_out 0 [expr {$half - 1}]] M4 $m4 [expr {$centre - 16}] -2 $die_right
place_column [lrange $bus_out $half end] M4 $m4 [expr {$centre + 32}] 2 $die_right

set control {}
foreach group {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp irq tck trst_n tms tdi tdo tdo_oe test_mode scan_en} {
  lappend control {*}[bus_bits $block $group]
}
foreach scan_input [bus_bits $block scan_in*] scan_output [bus_bits $block scan_out*] {
  lappend control $scan_input $scan_output
}
set m6 [track_list $block M6 y]
set first [expr {[nearest_track $m6 $centre_line] - [llength $control]}]
place_column $control M6 $m6 $first 2 $die_right
