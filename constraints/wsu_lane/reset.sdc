# CORE RESET
# rst_n is asynchronous at the pin and only reaches the lane's reset synchronizer, so it gets a bound of one core period and no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
