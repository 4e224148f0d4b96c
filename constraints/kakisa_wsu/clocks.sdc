# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB CLOCK
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TAP CLOCK
create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup 25 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The library and schedule macros have only a typical view, so they carry 10% in place of the cells' 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
