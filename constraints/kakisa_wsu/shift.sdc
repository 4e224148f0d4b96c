set constraints_dir [file dirname [file normalize [info script]]]
set core_period 10000
set fabric_period 10000
set tap_period 10000
source $constraints_dir/clocks.sdc

# SCAN SHIFT MODE
# The tester holds test_mode and scan_en high while it shifts the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/boundary.sdc
source $constraints_dir/tester_ports.sdc
set time_scan_crossings 1
source $constraints_dir/crossings.sdc
source $constraints_dir/resets.sdc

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
