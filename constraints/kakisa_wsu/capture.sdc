set constraints_dir [file dirname [file normalize [info script]]]
set core_period 10000
set fabric_period 10000
set tap_period 10000
source $constraints_dir/clocks.sdc

# SCAN CAPTURE MODE
# The tester holds test_mode high and scan_en low for the capture pulse.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/boundary.sdc
source $constraints_dir/tester_ports.sdc
set time_scan_crossings 0
source $constraints_dir/crossings.sdc
source $constraints_dir/resets.sdc

# SCAN INPUTS
# With scan_en low no flop takes its scan input, so scan_in carries no data in this mode. The case analysis
# removes the paths that the lanes' views and the top's scan flops would still time from it at this period.
set_case_analysis 0 [get_ports scan_in*]

# SCAN OUTPUTS BY DOMAIN
# The tester strobes every scan_out against the clock of the chain's last flop. A chain that ends in the hclk
# or tck domain is launched from a tree far shorter than the core's, so its scan_out gets the same delays
# against its own clock in place of clk.
foreach clock {hclk tck} {
  set domain_registers [lmap register [all_registers -clock $clock] {get_full_name $register}]
  set chain_ends {}
  foreach port [get_ports scan_out*] {
    foreach launch [get_fanin -to $port -startpoints_only -only_cells -flat] {
      if {[get_full_name $launch] in $domain_registers} {
        lappend chain_ends $port
      }
    }
  }
  if {[llength $chain_ends]} {
    set strobe [at_mean_arrival $clock]
    set_output_delay {*}$strobe -max $tester_budget $chain_ends
    set_output_delay {*}$strobe -min 0 $chain_ends
  }
}
