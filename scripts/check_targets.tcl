foreach library $::env(TARGETS_LIBS) {
  read_liberty $library
}
read_db $::env(TARGETS_DB)

# PARASITICS
# A routed level brings its extracted file. Before routing the wires are estimated from the placement.
if {[info exists ::env(TARGETS_EXTRACTED)] && [file exists $::env(TARGETS_EXTRACTED)]} {
  file copy -force $::env(TARGETS_EXTRACTED) $::env(TARGETS_SPEF)
} else {
  source $::env(TARGETS_RC)
  estimate_parasitics -placement -spef_file $::env(TARGETS_SPEF)
}

# NETLIST
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match "CORE_*" [$master getType]] && [$master getType] ne "CORE"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(TARGETS_NETLIST)
write_def $::env(TARGETS_DEF)
