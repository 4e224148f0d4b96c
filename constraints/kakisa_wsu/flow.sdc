set constraints_dir [file dirname [file normalize [info script]]]
# The flow reads a copy of this file from its results folder, where the parts are missing. They are then
# taken from beside the original, which the flow names in SDC_FILE.
if {![file exists $constraints_dir/clocks.sdc] && [info exists ::env(SDC_FILE)]} {
  set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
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

# SCAN INPUTS IN THE FLOW
# The scan inputs change only with the 10 ns shift clock, where the shift constraints leave 60% of that period
# inside the unit. The flow times every path at the core clock, so it gets the same bound here and buffers the
# die-wide scan enable for shift, not for 714 ps.
set_max_delay 6000 -from [get_ports {scan_in* scan_en test_mode}]

# SCAN BETWEEN THE FABRIC AND TAP CLOCKS
# No functional path joins hclk and tck. The chains pass between them only through lockup latches, which
# shift times at 10 ns, while the flow's periods of 2857 ps and 20 ns leave half a picosecond between
# their nearest edges. Those paths get the scan inputs' bound instead.
set_max_delay 6000 -from [get_clocks hclk] -to [get_clocks tck]
set_max_delay 6000 -from [get_clocks tck] -to [get_clocks hclk]
