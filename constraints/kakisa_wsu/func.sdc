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

# SCAN OUTPUTS
# The tester reads scan_out only while shifting, and the shift constraints time it there at the scan clock.
# In the functional modes the chain's last element, a lockup latch that opens in the low phase, would have to
# reach the pin within half a core period, which no use of the pin needs, so only its setup check is dropped.
set_false_path -setup -to [get_ports scan_out*]

set time_scan_crossings 0
source $constraints_dir/crossings.sdc
source $constraints_dir/resets.sdc
source $constraints_dir/library.sdc

# SCAN INPUTS
# With scan_en low no flop takes its scan input, so scan_in carries no data in this mode. The case analysis
# removes the paths that the lanes' views and the top's scan flops would still time from it at this period.
set_case_analysis 0 [get_ports scan_in*]

# SCAN FROM THE FABRIC TO THE TAP CLOCK
# No functional path joins hclk and tck. A chain passes from one to the other only through a lockup latch,
# which shift times at 10 ns, while the periods here leave half a picosecond between the nearest edges. That
# path gets the crossings' bound of one core period without clock latency, and no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks tck]
