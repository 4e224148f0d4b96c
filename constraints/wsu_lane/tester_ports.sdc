source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# TESTER PORTS
# In shift and capture the tester drives and strobes every port with 40% of the 10 ns scan period.
# rst_n stays asynchronous and keeps its own bound.
set tester_budget [expr {0.4 * $core_period}]
set tester_inputs [get_ports {cap_valid cap_data* slot_start restore_valid restore_source* restore_state*
  wb_ready cfg_* bist_select bist_start test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $tester_budget $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max $tester_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
