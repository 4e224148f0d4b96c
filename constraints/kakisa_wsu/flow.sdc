set constraints_dir [file dirname [file normalize [info script]]]
set core_period 714
set fabric_period 2857
set tap_period 20000
source $constraints_dir/clocks.sdc

# test_mode and scan_en carry no case analysis here, so that synthesis and layout also time and repair the
# shift paths. Sign-off holds them per mode.
source $constraints_dir/boundary.sdc
source $constraints_dir/interfaces.sdc
set time_scan_crossings 0
source $constraints_dir/crossings.sdc
source $constraints_dir/resets.sdc
