set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at about 19, so the estimate follows the layer that carries it.
set_wire_rc -clock -layer M5

# SRAM CLOCKS
# A bank whose clock comes from its wrapper's gate is already a leaf of the
# register tree. Any other SRAM clock pin is taken off its net here and put
# back after the tree is built, so that the tree builder does not balance it
# on a separate macro tree that runs ahead of the flops.
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set gated 0
  foreach driver [$net getITerms] {
    if {[$driver getIoType] eq "OUTPUT" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {!$gated} {
    lappend ::detached_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::detached_clock_pins] SRAM clock pins detached"
