set block [ord::get_db_block]

# SRAM CLOCKS BACK
foreach entry $::detached_clock_pins {
  lassign $entry inst_name net_name
  [[$block findInst $inst_name] findITerm clk] connect [$block findNet $net_name]
}

# SRAM CLOCK ALIGNMENT
# The builder balances a gated branch at the gate, so an SRAM behind its
# wrapper's gate is clocked one gate and one wire later than the registers.
# The gate's clock input is moved up the tree, one buffer at a time and never
# across an odd number of inverters, until the SRAM is clocked
# SRAM_CLOCK_LEAD ps ahead of the registers' mean or no further move helps.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set arrivals {}
set index 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [incr index] % 16 == 0} {
    lappend arrivals [clock_arrival "[$inst getName]/CLK"]
  }
}
if {[llength $arrivals] > 0} {
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set target [expr {$register_mean - $::env(SRAM_CLOCK_LEAD)}]

  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set gate NULL
    set net [[$inst findITerm clk] getNet]
    for {set step 0} {$step < 6 && $net ne "NULL"} {incr step} {
      set driver [clock_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set gate $driver
        break
      }
      if {![string match *BUF* $master] && ![string match *INV* $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$gate eq "NULL"} {
      continue
    }
    set sram_pin "[$inst getName]/clk"
    set start [clock_arrival $sram_pin]
    set moves 0
    while {[clock_arrival $sram_pin] - $target > 10.0 && $moves < 8} {
      set net [[$gate findITerm CLK] getNet]
      set parity 0
      set candidate NULL
      for {set step 0} {$step < 4} {incr step} {
        set driver [clock_driver $net]
        if {$driver eq "NULL" || [$net isDoNotTouch]} {
          break
        }
        set master [[$driver getMaster] getName]
        if {![string match *BUF* $master] && ![string match *INV* $master]} {
          break
        }
        if {[string match *INV* $master]} {
          set parity [expr {1 - $parity}]
        }
        set net [[$driver findITerm A] getNet]
        if {$parity == 0} {
          set candidate $net
          break
        }
      }
      if {$candidate eq "NULL" || [$candidate isDoNotTouch]} {
        break
      }
      set before [clock_arrival $sram_pin]
      set old_net [[$gate findITerm CLK] getNet]
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $candidate
      estimate_parasitics -placement
      if {[clock_arrival $sram_pin] >= $before} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $old_net
        estimate_parasitics -placement
        break
      }
      incr moves
    }
    puts [format "clock tree: %s clocked at %.1f ps, was %.1f, registers %.1f, %d moves" \
      $sram_pin [clock_arrival $sram_pin] $start $register_mean $moves]
  }
}

# REPAIR AFTER THE TREE
# The port budgets count from the built tree, so the constraints are read
# again with the tree marked as built before setup and hold are repaired.
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}
repair_timing_helper
detailed_placement
check_placement -verbose
