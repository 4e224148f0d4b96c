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

# SCAN INPUTS
# Scan data is only taken while shifting at the 10 ns tester clock, and scan_en is held low here. The lanes'
# views still check their scan inputs against clk, and some top chains start in the hclk domain, so these
# inputs get the shift constraints' 60% of the scan period in place of one core cycle. Hold stays checked.
set_max_delay 6000 -from [get_ports scan_in*]

# SCAN BETWEEN THE FABRIC AND TAP CLOCKS
# No functional path joins hclk and tck. Chains pass between them only through lockup latches, which shift
# times at 10 ns, while the periods here leave half a picosecond between their nearest edges. Those paths get
# the scan inputs' bound instead.
set_max_delay 6000 -from [get_clocks hclk] -to [get_clocks tck]
set_max_delay 6000 -from [get_clocks tck] -to [get_clocks hclk]
