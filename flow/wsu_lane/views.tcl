# The views are written from a copy of the constraints without
# set_driving_cell, because a port's driver would otherwise be counted into
# every arc of the model and hide hold at the top.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)

# The model carries the tree's insertion itself, so the source latency that
# the constraints give the clock is left out. The tree's wires are estimated
# on M5, as in the tree step.
if {[info exists ::env(VIEW_PROPAGATED)]} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIBERTY)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
