# RESETS
# rst_n, hresetn and trst_n are asynchronous at their pins and reach only reset synchronizers and the
# TAP's asynchronous clears, so each gets a bound of one core period and no hold or removal check.
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_n hresetn trst_n}]
set_false_path -hold -from [get_ports {rst_n hresetn trst_n}]
