source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LANE BUDGETS
# Every lane port except capture meets a top register, and the boundary registers on both sides are matched
# within 30 ps. Of the 689 ps left after setup uncertainty the top keeps 360 ps (clock-to-output or setup,
# up to 150 um of spine wire, and the 30 ps mismatch), which leaves the lane about 330 ps, less derate,
# between its pin and its boundary register.
# The capture ports run straight to top pins that lie over the lane's own, so they take the top's 285 ps
# plus 15 ps of wire and the 30 ps mismatch.
# For hold, outputs stay valid 30 ps past the edge for a top register clocked late, and inputs from top
# registers need no margin because their clock-to-output covers an early top register. Capture inputs come
# straight from the top's pins with no register between, so they may change 30 ps before the mean edge. The
# lane takes that hold margin behind its own pins, since the top has no rows between its pins and the lane.

# CAPTURE
set capture_inputs [get_ports {cap_valid cap_data*}]
set_input_delay {*}$outside -max 330 $capture_inputs
set_input_delay {*}$outside -min -30 $capture_inputs
set_output_delay {*}$outside -max 330 [get_ports cap_ready]
set_output_delay {*}$outside -min -30 [get_ports cap_ready]

# SLOT, RESTORE AND WRITE-BACK
set state_inputs [get_ports {slot_start restore_valid restore_source* restore_state* wb_ready}]
set_input_delay {*}$outside -max 360 $state_inputs
set_input_delay {*}$outside -min 0 $state_inputs
set state_outputs [get_ports {restore_ack wb_valid wb_source* wb_state* wb_status*}]
set_output_delay {*}$outside -max 360 $state_outputs
set_output_delay {*}$outside -min -30 $state_outputs

# CONFIGURATION AND STATUS
set_input_delay {*}$outside -max 360 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
set_output_delay {*}$outside -max 360 [get_ports stat_*]
set_output_delay {*}$outside -min -30 [get_ports stat_*]

# MBIST
set_input_delay {*}$outside -max 360 [get_ports {bist_select bist_start}]
set_input_delay {*}$outside -min 0 [get_ports {bist_select bist_start}]
set_output_delay {*}$outside -max 360 [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min -30 [get_ports {bist_done bist_fail*}]
