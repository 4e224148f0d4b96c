set constraints_dir [file dirname [file normalize [info script]]]
set core_period 714
source $constraints_dir/clocks.sdc

# test_mode and scan_en carry no case analysis here, so that synthesis and layout also time and repair the
# shift paths at the core period. Sign-off holds them per mode.
source $constraints_dir/boundary.sdc
source $constraints_dir/interfaces.sdc
source $constraints_dir/scan_ports.sdc
source $constraints_dir/reset.sdc
