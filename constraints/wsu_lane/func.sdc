set constraints_dir [file dirname [file normalize [info script]]]
set core_period 714
source $constraints_dir/clocks.sdc

# FUNCTIONAL MODE
# Mission mode holds test_mode and scan_en low, so scan muxes and clock-gate test enables stay inactive.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/boundary.sdc
source $constraints_dir/interfaces.sdc
source $constraints_dir/scan_ports.sdc
source $constraints_dir/reset.sdc
