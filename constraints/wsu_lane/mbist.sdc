set constraints_dir [file dirname [file normalize [info script]]]
set core_period 714
source $constraints_dir/clocks.sdc

# MBIST MODE
# MBIST runs with test_mode and scan_en low, so scan muxes and clock-gate test enables stay inactive.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# MBIST SELECT
set select_registers [get_fanout -from [get_ports bist_select] -endpoints_only -only_cells -flat]
if {[llength $select_registers]} {
  # The bank wrappers take their select from the register behind bist_select, so the case analysis goes
  # on that register's inverted output (every usable flop has QN only) and leaves the functional SRAM
  # paths untimed.
  set_case_analysis 0 [get_pins -of_objects $select_registers -filter "direction == output"]
}

source $constraints_dir/boundary.sdc
source $constraints_dir/interfaces.sdc
source $constraints_dir/scan_ports.sdc
source $constraints_dir/reset.sdc
