source /opt/signoff/sdc.tcl

# TESTER PORTS
# In shift and capture the tester drives and strobes every port with 40% of the 10 ns scan period, against
# the clock of the logic behind the port. The three resets stay asynchronous and keep their own bounds.
set tester_budget [expr {0.4 * $core_period}]

set core [at_mean_arrival clk]
set core_inputs [get_ports {lane*_cap_valid lane*_cap_data* slot_strobe slot_index* sbus_in_* test_mode scan_en scan_in*}]
set_input_delay {*}$core -max $tester_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {lane*_cap_ready sbus_out_* scan_out*}]
set_output_delay {*}$core -max $tester_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric -max $tester_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $tester_budget [get_ports {hreadyout hrdata* hresp irq}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hrdata* hresp irq}]

set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max $tester_budget [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max $tester_budget [get_ports {tdo tdo_oe}]
set_output_delay {*}$tap -min 0 [get_ports {tdo tdo_oe}]
