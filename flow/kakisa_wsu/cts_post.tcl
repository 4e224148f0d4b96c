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

# PORT REGISTERS
# The chains move the registers' mean clock arrival later by about one step, and the port budgets count
# from that mean. Every register on a core-clock port path is clocked one step later as well, so that it
# keeps its place against the budgets. Left at the tree's target with the budgets read from the new mean,
# 855 endpoints missed hold after the tree, and the repair could not mend them without breaking setup.
set chained [dict create]
foreach key [dict keys $groups] {
  foreach pin [dict get $groups $key] {
    dict set chained [file dirname $pin] 1
  }
}
set port_registers 0
set ports [dict create]
set inputs [get_ports $::env(USEFUL_SKEW_PORT_INPUTS)]
set outputs [get_ports $::env(USEFUL_SKEW_PORT_OUTPUTS)]
set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
foreach cell $cells {
  set name [get_full_name $cell]
  if {[dict exists $chained $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  dict set chained $name 1
  dict lappend ports [[$clock_pin getNet] getName] [list [lindex [$inst getLocation] 0] $name/CLK]
  incr port_registers
}

# A leaf net drives up to about 35 registers, and one BUFx2 before all of them took 77 ps and a slew of
# 120 ps, so the port registers of a leaf net are taken in runs of USEFUL_SKEW_PORT_FANOUT, from west
# to east, each behind a buffer of its own.
set chunk $::env(USEFUL_SKEW_PORT_FANOUT)
foreach net_name [dict keys $ports] {
  set pins [lmap entry [lsort -integer -index 0 [dict get $ports $net_name]] {lindex $entry 1}]
  for {set first 0} {$first < [llength $pins]} {incr first $chunk} {
    dict set groups [list $net_name 1 $first] [lrange $pins $first [expr {$first + $chunk - 1}]]
  }
}
puts "useful skew: $port_registers port registers follow the mean by one step"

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
