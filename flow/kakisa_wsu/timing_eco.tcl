# LAST TIMING VIOLATIONS ON THE ROUTED TOP
# The soft-bit bus's port paths have a window of a few picoseconds between hold at FF (input and output
# delays of 0) and setup at SS (input delays of 390 ps, output delays of 355 ps), and the routed repair
# leaves endpoints on either side of it. This stage mends them one endpoint at a time on extracted wires:
# - setup: cells on a failing path take another threshold voltage where that raises the endpoint's setup
#   slack without taking the hold slack through the cell under its margin;
# - hold: buffers on a failing path and the capturing register take another threshold voltage, and then,
#   only where ECO_DELAY_CELLS names any, delay cells go in before the pin, where that raises the hold
#   slack without taking setup under its margin, ECO_DELAY_INWARD_UM towards the die's centre from the
#   register;
# - slew: pins over ECO_SLEW_FRACTION of the library's limit get a buffer halfway along their wire.
# A swap keeps every wire. Inserted cells alone are placed, and their nets are routed again. ECO_EXTRA_SDC
# is read after the flow's constraints (the hclk and tck chains' scan ports against their own clocks).
# The stage prints what it changed and the slack before and after.
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {[info exists ::env(ECO_EXTRA_SDC)]} {
  foreach file $::env(ECO_EXTRA_SDC) {
    source $file
  }
}
set_propagated_clock [all_clocks]
source $::env(ECO_RC)

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set spef $::env(ECO_WORK)/eco.spef

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $::spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}

proc report_slack {when} {
  foreach corner {slow fast} {
    puts [format "timing eco: %s, %s setup WNS %.1f ps, hold WNS %.1f ps" $when $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

proc endpoint_slacks {pin} {
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

proc path_buffers {path_end {patterns hold*}} {
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_property $pin instance]
    if {$inst eq ""} continue
    foreach pattern $patterns {
      if {[string match $pattern [get_full_name $inst]]} {
        lappend names [get_full_name $inst]
        break
      }
    }
  }
  return $names
}

# inward LOCATION UM: LOCATION moved UM micrometres along x towards the die's centre line, so that a cell
# that stands in for a pin beside the die's edge leaves the rows of port buffers there.
proc inward {location um} {
  lassign $location x y
  set die [$::block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set step [expr {round($um * [$::block getDbUnitsPerMicron])}]
  if {$x < $centre} {
    return [list [expr {$x + $step}] $y]
  }
  return [list [expr {$x - $step}] $y]
}

# slew_pins CORNER LIMIT: name, slew and limit of every pin whose transition at CORNER exceeds LIMIT (ps)
# or its own library limit, read from the timer's limit report with the design's limit set to LIMIT for
# the call and to ECO_SLEW_LIMIT, the library's default, after it. A violator's line that does not parse
# stops the stage.
proc slew_pins {corner limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner -digits 2
  set text [sta::redirect_string_end]
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
      lappend pins $name $slew $limit
    } elseif {[string match *VIOLATED* $line]} {
      error "timing eco: limit report line not read: $line"
    }
  }
  return $pins
}

proc cell_delay {name corner} {
  set in [get_pins $name/A]
  set out [get_pins $name/Y]
  if {$corner eq "fast"} {
    return [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
  }
  return [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
}

# ROUNDS
# A round reads the extracted wires, edits, and routes what it inserted; rerouted nets change the slack
# around them, so up to ECO_ROUNDS rounds run until one finds nothing to mend.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  # Inserted cells are placed and their nets routed again; cells swapped to another threshold voltage keep
  # their place and wires.
  set edited_nets {}
  set edited_insts {}
  set swapped_insts {}

  extract
  report_slack "round $round, before"

  set resized 0
  set inserted 0
  set left {}

  # THRESHOLD VOLTAGE
  # A cell on a failing path may take the same cell in another threshold voltage (L, R, SL). Such a swap
  # keeps the cell's footprint, pins, nets and extracted wires, so the slack read after each trial is the
  # routed one and no wire needs routing again.
  set ::families {}
  proc family {master} {
    if {[dict exists $::families $master]} {
      return [dict get $::families $master]
    }
    set list {}
    if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} {
      foreach flavour {L R SL} {
        if {[llength [get_lib_cells -quiet */$stem$flavour]]} {
          lappend list $stem$flavour
        }
      }
    }
    dict set ::families $master $list
    return $list
  }

  proc path_cells {path_end} {
    set names {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_property $pin instance]
      if {$inst eq "" || [get_property $inst is_hierarchical]} continue
      if {[llength [family [get_property [get_property $inst liberty_cell] name]]] < 2} continue
      lappend names $inst
    }
    return $names
  }

  # score ENDPOINT CELL FLOOR: the smaller of the endpoint's setup slack and the hold slack through the
  # cell's output, each less its margin; an edit that takes setup under its margin and under FLOOR scores
  # lowest.
  proc score {pin cell floor} {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      set hold [expr {min($hold, [get_property $out slack_min])}]
    }
    if {$setup < $::setup_margin && $setup < $floor} {
      return -1e9
    }
    return [expr {min($setup - $::setup_margin, $hold - $::hold_margin)}]
  }

  # size_path PATH_END: tries every master of each cell's family, keeps the best score per cell, and stops
  # once the score reaches zero.
  proc size_path {path_end} {
    set pin [get_property $path_end endpoint]
    set floor [get_property $pin slack_max]
    set changed {}
    foreach cell [path_cells $path_end] {
      set name [get_full_name $cell]
      set inst [$::block findInst $name]
      set master [[$inst getMaster] getName]
      set best [score $pin $cell $floor]
      if {$best >= 0} break
      set chosen $master
      foreach candidate [family $master] {
        if {$candidate eq $master} continue
        replace_cell $name $candidate
        set value [score $pin $cell $floor]
        if {$value > $best} {
          set best $value
          set chosen $candidate
        }
      }
      replace_cell $name $chosen
      if {$chosen ne $master} {
        lappend changed $name
      }
    }
    return $changed
  }

  # SETUP
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
      -group_path_count 400 -endpoint_path_count 1] {
    set endpoint_pin [get_property $path_end endpoint]
    lassign [endpoint_slacks $endpoint_pin] setup hold
    if {$setup >= $setup_margin} continue
    set changed [size_path $path_end]
    if {[llength $changed]} {
      lappend swapped_insts {*}$changed
      incr resized [llength $changed]
      lassign [endpoint_slacks $endpoint_pin] new_setup new_hold
      puts [format "timing eco: %d cells sized for %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        [llength $changed] [get_full_name $endpoint_pin] $setup $new_setup $hold $new_hold]
    }
  }

  # HOLD
  # Each failing hold endpoint is scored by the smaller of its two slacks less their margins. The buffers on
  # its path (hold and port buffers) are first tried in each threshold voltage, and then delay cells from
  # ECO_DELAY_CELLS go in before the pin, up to four. An edit stays only where it raises the
  # score and leaves setup at its margin or at least where it was.
  proc hold_score {pin floor} {
    lassign [endpoint_slacks $pin] setup hold
    if {$setup < $::setup_margin && $setup < $floor} {
      return -1e9
    }
    return [expr {min($setup - $::setup_margin, $hold - $::hold_margin)}]
  }
  set delay_cells $::env(ECO_DELAY_CELLS)
  set index 0
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
      -group_path_count 400 -endpoint_path_count 1] {
    set endpoint_pin [get_property $path_end endpoint]
    set endpoint [get_full_name $endpoint_pin]
    lassign [endpoint_slacks $endpoint_pin] setup hold
    if {$hold >= $hold_margin} continue
    set start_setup $setup
    set start_hold $hold
    set best [hold_score $endpoint_pin $setup]
    set edits 0
    # The capturing register is tried too: its hold time differs between threshold voltages.
    set names [path_buffers $path_end {hold* input*}]
    if {![get_property $endpoint_pin is_port]} {
      lappend names [get_full_name [get_property $endpoint_pin instance]]
    }
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      set chosen $master
      foreach candidate [family $master] {
        if {$candidate eq $master} continue
        replace_cell $name $candidate
        set value [hold_score $endpoint_pin $start_setup]
        if {$value > $best} {
          set best $value
          set chosen $candidate
        }
      }
      replace_cell $name $chosen
      if {$chosen ne $master} {
        lappend swapped_insts $name
        incr resized
        incr edits
      }
      if {$best >= 0} break
    }
    if {$best < 0 && [llength $delay_cells] > 0 && ![get_property $endpoint_pin is_port]} {
      set load [sta::sta_to_db_pin $endpoint_pin]
      set location [[$load getInst] getLocation]
      for {set added 0} {$added < 4 && $best < 0} {incr added} {
        set old_net [$load getNet]
        set buffer_name eco_hold_$index
        incr index
        insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $endpoint_pin] \
          -buffer_name $buffer_name -net_name ${buffer_name}_net
        # The new buffer drives the pin; insert_buffer may append a number to its name.
        set buffer NULL
        foreach iterm [[$load getNet] getITerms] {
          if {[$iterm getIoType] eq "OUTPUT"} {
            set buffer [$iterm getInst]
          }
        }
        if {$buffer eq "NULL" || ![string match ${buffer_name}* [$buffer getName]]} {
          error "timing eco: no buffer $buffer_name before $endpoint"
        }
        set buffer_name [$buffer getName]
        $buffer setLocation {*}[inward $location $::env(ECO_DELAY_INWARD_UM)]
        $buffer setPlacementStatus PLACED
        set chosen ""
        set value_best $best
        foreach cell $delay_cells {
          replace_cell $buffer_name $cell
          set value [hold_score $endpoint_pin $start_setup]
          if {$value > $value_best} {
            set value_best $value
            set chosen $cell
          }
        }
        if {$chosen eq ""} {
          remove_buffers [list $buffer_name]
          if {[$block findInst $buffer_name] ne "NULL"} {
            error "timing eco: $buffer_name could not be taken back"
          }
          break
        }
        replace_cell $buffer_name $chosen
        set best $value_best
        lappend edited_insts $buffer_name
        lappend edited_nets [$old_net getName]
        incr inserted
        incr edits
      }
    }
    lassign [endpoint_slacks $endpoint_pin] setup hold
    if {$edits > 0} {
      puts [format "timing eco: %d edits for %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
        $edits $endpoint $start_hold $hold $start_setup $setup]
    }
    if {$hold < $hold_margin} {
      lappend left [format "%s (hold %.1f ps, setup %.1f ps)" $endpoint $hold $setup]
    }
  }
  # SLEW
  # A pin whose transition at the slow corner is over ECO_SLEW_FRACTION of the library's limit gets a
  # buffer from ECO_SLEW_BUFFER in front of it, placed on the line from the net's driver to the pin as near
  # halfway as a row allows; the net's other loads keep the old driver. The routed repair leaves such pins
  # on long wires that its largest driver cannot bring under the limit (rebuffer288/A: a BUFx24 driving
  # 214 um of wire for a 76 um span, 366 ps at SS). Across the library's macro row halfway lies over a
  # macro or in a gap without rows, where legalizing took the buffer far off the wire.
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }
  set macros {}
  set halo [expr {round(2 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  proc on_free_row {x y} {
    set on_row 0
    foreach box $::rows {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set on_row 1
        break
      }
    }
    if {!$on_row} {
      return 0
    }
    foreach box $::macros {
      lassign $box xmin ymin xmax ymax
      if {$x >= $xmin && $x < $xmax && $y >= $ymin && $y < $ymax} {
        return 0
      }
    }
    return 1
  }
  # Points on the line come first, nearest halfway first; then the same points moved off the line, across
  # it, by up to 60 um, where the line runs along a macro row. An empty answer leaves the pin as it is.
  proc repeater_site {x0 y0 x1 y1} {
    set fractions {}
    for {set step 0} {$step <= 9} {incr step} {
      lappend fractions [expr {0.5 - 0.05 * $step}]
      if {$step > 0} {
        lappend fractions [expr {0.5 + 0.05 * $step}]
      }
    }
    set units [$::block getDbUnitsPerMicron]
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    if {$length == 0} {
      return {}
    }
    set normal_x [expr {-($y1 - $y0) / $length}]
    set normal_y [expr {($x1 - $x0) / $length}]
    foreach offset {0 5 -5 10 -10 15 -15 20 -20 25 -25 30 -30 35 -35 40 -40 45 -45 50 -50 55 -55 60 -60} {
      foreach fraction $fractions {
        set x [expr {round($x0 + $fraction * ($x1 - $x0) + $offset * $units * $normal_x)}]
        set y [expr {round($y0 + $fraction * ($y1 - $y0) + $offset * $units * $normal_y)}]
        if {[on_free_row $x $y]} {
          return [list $x $y]
        }
      }
    }
    return {}
  }
  set repeaters 0
  if {[llength $::env(ECO_SLEW_BUFFER)]} {
    foreach {name slew limit} [slew_pins slow [expr {$::env(ECO_SLEW_FRACTION) * $::env(ECO_SLEW_LIMIT)}]] {
      set pin [get_pins $name]
      # A driver's own pin over the limit follows its loads; only loads take a buffer.
      if {[get_property $pin direction] ne "input"} {
        puts [format "timing eco: %s at %.1f ps is a driver's pin, left to its loads" $name $slew]
        continue
      }
      set load [sta::sta_to_db_pin $pin]
      set old_net [$load getNet]
      set driver NULL
      foreach iterm [$old_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        error "timing eco: no driver on the net of $name"
      }
      lassign [$driver getLocation] x0 y0
      lassign [[$load getInst] getLocation] x1 y1
      set site [repeater_site $x0 $y0 $x1 $y1]
      if {![llength $site]} {
        puts [format "timing eco: %s at %.1f ps, no free row within 60 um of the line from %s, left as it is" \
          $name $slew [$driver getName]]
        continue
      }
      set buffer_name eco_slew_$index
      incr index
      insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins [list $pin] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set buffer NULL
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "NULL" || ![string match ${buffer_name}* [$buffer getName]]} {
        error "timing eco: no buffer $buffer_name before $name"
      }
      $buffer setLocation {*}$site
      $buffer setPlacementStatus PLACED
      lappend edited_insts [$buffer getName]
      lappend edited_nets [$old_net getName]
      incr inserted
      incr repeaters
      puts [format "timing eco: %s at %.1f ps (limit %.1f ps), driver %s at (%.1f, %.1f) um, pin at (%.1f, %.1f) um: %s between" \
        $name $slew $limit [$driver getName] [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] \
        [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [$buffer getName]]
    }
  }
  puts [format "timing eco: %d cells swapped to another threshold voltage (%d distinct), %d delay cells inserted, %d slew buffers inserted" \
    $resized [llength [lsort -unique $swapped_insts]] [expr {$inserted - $repeaters}] $repeaters]
  if {[llength $left]} {
    puts "timing eco: [llength $left] endpoints left under the hold margin: [join $left {, }]"
  }

  # PLACEMENT AND ROUTE OF THE EDITS
  # Every other cell is locked while the new and resized cells are legalized, and the nets whose pins changed
  # or moved lose their wires and are routed again from new guides.
  if {$resized + $inserted == 0} {
    break
  }
  if {$inserted > 0} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getName] in $edited_insts} continue
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach name $edited_insts {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "timing eco: edited instance $name not found"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend edited_nets [$net getName]
        }
      }
    }
    # The locks are set before the incremental route begins, so that only the edited nets count as changed.
    global_route -start_incremental
    detailed_placement
    foreach name [lsort -unique $edited_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -droute_end_iter 64 -verbose 0 -output_drc $::env(ECO_REPORT)
    # Violations left by the route: first a further call of the router with another seed, which starts
    # from the wires left; then every signal net loses its wires and is routed again from its guides, the
    # clock nets keeping theirs, and further calls with other seeds follow as in the route repair. A new
    # cell's pin beside the die's edge was left open by every call that kept its neighbours' wires (four
    # seeds, and the violating nets ripped with new guides), and ripping the nets around each violation
    # took 6 violations to several hundred.
    set steps {{seed 2} {all 3} {seed 4} {seed 5} {seed 6}}
    foreach step $steps {
      lassign $step kind seed
      set names {}
      set file [open $::env(ECO_REPORT)]
      while {[gets $file line] >= 0} {
        foreach item [regexp -all -inline {net:\S+} $line] {
          lappend names [string range $item 4 end]
        }
      }
      close $file
      set names [lsort -unique $names]
      if {[llength $names] == 0} break
      puts "timing eco: [llength $names] nets in violation after the route, next a $kind call with seed $seed"
      if {$kind eq "all"} {
        set ripped 0
        foreach net [$block getNets] {
          if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr ripped
          }
        }
        puts "timing eco: $ripped signal nets lose their wires"
      }
      detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64 -verbose 0 -output_drc $::env(ECO_REPORT) -or_seed $seed
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    filler_placement $::env(ECO_FILL_CELLS)
    check_placement
    puts "timing eco: [llength [lsort -unique $edited_nets]] nets routed again"
  }
}
extract
report_slack after
foreach corner {slow fast} {
  set over [slew_pins $corner $::env(ECO_SLEW_LIMIT)]
  set worst [lindex [lsort -real -decreasing [lmap {name slew limit} $over {set slew}]] 0]
  puts [format "timing eco: after, %s %d pins over the slew limit%s" $corner [expr {[llength $over] / 3}] \
    [expr {[llength $over] ? ", worst $worst ps" : ""}]]
}
# Steps on the finished database that touch neither cells nor wires (flow/kakisa_wsu/regions_cut.tcl).
if {[info exists ::env(ECO_POST_TCL)]} {
  source $::env(ECO_POST_TCL)
}
# Where nothing was routed again, the wires are those of the input, and so is its router report.
if {![file exists $::env(ECO_REPORT)]} {
  file copy $::env(ECO_INPUT_REPORT) $::env(ECO_REPORT)
}
write_db $::env(ECO_OUTPUT)
