set constraints_dir [file dirname [file normalize [info script]]]
set core_period 714
set fabric_period 2857
set tap_period 20000
source $constraints_dir/clocks.sdc

# FUNCTIONAL MODE
# Mission mode holds test_mode and scan_en low, so scan muxes and clock-gate test enables stay inactive.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/boundary.sdc
source $constraints_dir/interfaces.sdc
set time_scan_crossings 0
source $constraints_dir/crossings.sdc
source $constraints_dir/resets.sdc
