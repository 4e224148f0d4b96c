set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count $::env(SCAN_CHAIN_COUNT)
set max_length $::env(SCAN_MAX_LENGTH)
set band [expr {round($::env(SCAN_BAND_UM) * $dbu)}]
set domain_order $::env(SCAN_DOMAINS)
set end_lockup $::env(SCAN_END_LOCKUP)
set sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)
set handoff $::env(SCAN_HANDOFF_DIR)

proc output_iterm { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK DOMAINS
# Walks back from a clock pin through buffers, inverters and clock gates to
# the clock port, and counts the inversions on the way.
proc clock_source { net } {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      return [list unclocked 0]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" || $pin eq "A"} {
          set next [$iterm getNet]
        }
      }
    }
    if {$next eq "NULL"} {
      return [list "unclocked" 0]
    }
    set net $next
  }
  return [list unclocked 0]
}

# Falling-edge flops come first within a domain, so that every stage shifts
# exactly once per cycle.
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] domain inversions
  set rising [expr {($edge eq "H") != ($inversions % 2)}]
  lassign [$inst getLocation] x y
  set band_index [expr {$y / $band}]
  set key [expr {$band_index % 2 ? -$x : $x}]
  dict lappend groups "$domain $rising" [list $band_index $key [$inst getName] $domain $rising]
}

# PLACEMENT ORDER
# Each group is walked in a serpentine over horizontal bands, and the walk is
# cut into chains that differ by one flop at most.
set order {}
set domains [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
foreach domain $domains {
  if {[lsearch $domain_order $domain] < 0} {
    lappend domain_order $domain
  }
}
foreach domain $domain_order {
  foreach rising {0 1} {
    if {[dict exists $groups "$domain $rising"]} {
      set walk [lsort -integer -index 1 [dict get $groups "$domain $rising"]]
      lappend order {*}[lsort -integer -index 0 $walk]
    }
  }
}

set total [llength $order]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
if {$base + ($extra > 0) > $max_length} {
  puts "Warning: scan chains need [expr {$base + 1}] flops each, above $max_length"
}

# CUTTING
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # A chain must not end on the first stage of a synchronizer, because its
  # output would then reach a scan port through a metastable flop.
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $sync_pattern [lindex $members $index 2]]} {
      break
    }
  }
  if {$index >= 0 && $index != $last} {
    set end [lindex $members $last]
    lset members $last [lindex $members $index]
    lset members $index $end
  }
  lappend chains $members
}

# STITCHING
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# The scan output ports carry a tie-low from the RTL until they are stitched.
proc connect_output_port { block name net } {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc add_lockup { block inst rising name data_net } {
  set cell [expr {$rising ? $::env(SCAN_LOCKUP_CELL) : $::env(SCAN_LOCKUP_CELL_FALLING)}]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  lassign [$inst getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

set report [open [file join $handoff scan_chains.txt] w]
puts $report "# chain scan_in scan_out flops lockups"
set lockups 0
set chain 0
foreach members $chains {
  set net [port_net $block "scan_in\[$chain\]"]
  set previous {}
  set lines {}
  set chain_lockups 0
  foreach member $members {
    lassign $member band_index key name domain rising
    set inst [$block findInst $name]
    if {$previous ne ""} {
      lassign $previous previous_inst previous_domain previous_rising
      set net [output_net $block $previous_inst QN]
      if {$previous_domain ne $domain} {
        set latch_name "scan_lockup_${chain}_${chain_lockups}"
        set net [add_lockup $block $previous_inst $previous_rising $latch_name $net]
        lappend lines "  lockup $latch_name $previous_domain"
        incr chain_lockups
      }
    }
    [$inst findITerm SI] connect $net
    lappend lines "  flop $name $domain [expr {$rising ? "rise" : "fall"}]"
    set previous [list $inst $domain $rising]
  }

  set out_port "scan_out\[$chain\]"
  lassign $previous previous_inst previous_domain previous_rising
  set net [output_net $block $previous_inst QN]
  if {$end_lockup} {
    set latch_name "scan_lockup_${chain}_${chain_lockups}"
    set net [add_lockup $block $previous_inst $previous_rising $latch_name $net]
    lappend lines "  lockup $latch_name $previous_domain"
    incr chain_lockups
  }

  # The flow buffers the ports before the chains exist, so each scan output
  # gets its own buffer beside its pin. It is kept from later buffer removal.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_buffer_${chain}_y"]
  [$buffer findITerm Y] connect $net
  set pin_box [[$block findBTerm $out_port] getBBox]
  set core [$block getCoreArea]
  set margin [expr {2 * $dbu}]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  connect_output_port $block $out_port $net

  puts $report "chain $chain scan_in\[$chain\] $out_port [llength $members] $chain_lockups"
  puts $report [join $lines "\n"]
  incr lockups $chain_lockups
  incr chain
}
close $report

puts "scan stitch: $total flops in $chain_count chains of $base to [expr {$base + ($extra > 0)}], $lockups lockup latches"

# TEST MODES
set modes [open [file join $handoff test_modes.txt] w]
puts $modes "# mode pin value"
foreach mode {shift capture} enable {1 0} {
  foreach hold $::env(SCAN_HOLD_PINS) {
    lassign [split $hold =] pin value
    puts $modes "$mode $pin $value"
  }
  puts $modes "$mode scan_en $enable"
  foreach clock $::env(SCAN_CLOCKS) {
    puts $modes "$mode clock $clock 10.0"
  }
}
puts $modes "shift pulse all"
puts $modes "capture pulse one"
close $modes
