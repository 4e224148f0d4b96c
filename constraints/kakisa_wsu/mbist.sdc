set constraints_dir [file dirname [file normalize [info script]]]
set core_period 714
set fabric_period 2857
set tap_period 20000
source $constraints_dir/clocks.sdc

# MBIST MODE
# MBIST runs with test_mode and scan_en low, so scan muxes and clock-gate test enables stay inactive.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# MBIST SELECT
set select_registers [get_fanin -to [get_pins u_lane*/bist_select] -startpoints_only -only_cells -flat]
if {[llength $select_registers]} {
  # The controller's select register drives the lanes and the top's SRAM wrappers, so the case analysis
  # goes on its inverted output (every usable flop has QN only) and leaves the functional SRAM paths
  # untimed.
  set_case_analysis 0 [get_pins -of_objects $select_registers -filter "direction == output"]
}

source $constraints_dir/boundary.sdc
source $constraints_dir/interfaces.sdc
set time_scan_crossings 0
source $constraints_dir/crossings.sdc
source $constraints_dir/resets.sdc
