# The views are written from a copy of the constraints without
# set_driving_cell, because a port's driver would otherwise be counted into
# every arc of the model and hide hold at the top.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same
# extracted file, each in a session of its own.
read_spef $::env(VIEW_SPEF)

# The model carries the tree's insertion itself, so the source latency that
# the constraints give the clock is left out.
set_clock_latency -source 0 [all_clocks]

# CLOCK INSERTION
# Registers of clk alone, since the banks are aligned to the registers' mean
# on purpose. The top's tree balances the lane clock pin against these.
proc percentile { values fraction } {
  return [lindex $values [expr {int(([llength $values] - 1) * $fraction)}]]
}

foreach edge {max min} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_${edge}_rise]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts [format "views: %s %s clock insertion %.1f to %.1f ps (5%% %.1f, mean %.1f, 95%% %.1f), %d register pins" \
    $::env(VIEW_NAME) $edge [lindex $arrivals 0] [lindex $arrivals end] \
    [percentile $arrivals 0.05] $mean [percentile $arrivals 0.95] [llength $arrivals]]
}

# VIEWS
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIBERTY)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
