source [file join $::env(LANE_FLOW) cts_post.tcl]

# USEFUL SKEW
# The prefetch buffers' and host read registers' data come from across the library, and on the top of
# cb26aa2 those paths routed about 160 ps worse than the placement estimate, while most paths from these
# registers to the lanes and the host kept over 200 ps once routed. Each such register is clocked later
# by up to USEFUL_SKEW_MAX ps, less what its outputs leave over USEFUL_SKEW_OUT_MARGIN, through a chain
# of buffers inserted before its clock pin. Registers of one leaf net and one step of delay share a chain.
set block [ord::get_db_block]
set step $::env(USEFUL_SKEW_STEP)
set groups [dict create]
foreach pattern $::env(USEFUL_SKEW_REGISTERS) {
  foreach cell [get_cells $pattern] {
    set name [get_full_name $cell]
    set data [get_pins -quiet $name/D]
    set output [get_pins -quiet $name/QN]
    if {$data eq "" || $output eq ""} continue
    set room [expr {min([get_property $output slack_max] - $::env(USEFUL_SKEW_OUT_MARGIN), $::env(USEFUL_SKEW_MAX))}]
    set steps [expr {int(floor($room / $step))}]
    if {$steps < 1} continue
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend groups [list [$net getName] $steps] $name/CLK
  }
}

set buffer_master $::env(USEFUL_SKEW_BUFFER)
set index 0
set registers 0
set before {}
foreach key [dict keys $groups] {
  lassign $key net_name steps
  set pins [dict get $groups $key]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$block findInst [file dirname $pin]] getLocation] px py
    incr x $px
    incr y $py
    lappend before $pin [get_property [get_pins $pin] arrival_max_rise]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  for {set stage 0} {$stage < $steps} {incr stage} {
    set name useful_skew_$index
    incr index
    insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $pins] -buffer_name $name -net_name ${name}_net
    set load [$block findITerm [lindex $pins 0]]
    set buffer NULL
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL" || ![string match ${name}* [$buffer getName]]} {
      error "useful skew: no buffer $name before [lindex $pins 0]"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$load getNet] setSigType CLOCK
  }
  incr registers [llength $pins]
}
estimate_parasitics -placement
set delays {}
foreach {pin arrival} $before {
  lappend delays [expr {[get_property [get_pins $pin] arrival_max_rise] - $arrival}]
}
set delays [lsort -real $delays]
puts [format "useful skew: %d registers in %d groups clocked later through %d buffers, by %.1f to %.1f ps (median %.1f)" \
  $registers [dict size $groups] $index [lindex $delays 0] [lindex $delays end] [lindex $delays [expr {[llength $delays] / 2}]]]

# The port budgets count from the registers' mean clock arrival, which the chains move later, so the
# constraints are read again before the repair. Left at the earlier mean, the soft-bit bus inputs read
# 25 ps worse at sign-off than in the flow.
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
