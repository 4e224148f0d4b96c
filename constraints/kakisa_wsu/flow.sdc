set constraints_dir [file dirname [file normalize [info script]]]
# The flow reads a copy of this file from its results folder, where the parts are missing. They are then
# taken from beside the original, which the flow names in SDC_FILE.
if {![file exists $constraints_dir/clocks.sdc] && [info exists ::env(SDC_FILE)]} {
  set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
set core_period 714
set fabric_period 2857
set tap_period 20000
source $constraints_dir/clocks.sdc

# test_mode and scan_en carry no case analysis here, so that synthesis and layout also time and repair the
# shift paths. Sign-off holds them per mode.
source $constraints_dir/boundary.sdc
source $constraints_dir/interfaces.sdc
set time_scan_crossings 0
source $constraints_dir/crossings.sdc
source $constraints_dir/resets.sdc
source $constraints_dir/library.sdc

# SCAN OUTPUTS IN THE FLOW
# The top's own chains end in flops, which shift gives 60% of its period to reach the pin, so their setup check
# stays dropped as in the functional modes.
set lane_scan_ports {}
foreach port [get_ports scan_out*] {
  foreach launch [get_fanin -to $port -startpoints_only -only_cells -flat] {
    if {[string match u_lane* [get_full_name $launch]]} {
      lappend lane_scan_ports $port
    }
  }
}
set top_scan_ports [lmap port [get_ports scan_out*] {
  if {$port in $lane_scan_ports} continue
  set port
}]
if {[llength $top_scan_ports]} {
  set_false_path -setup -to $top_scan_ports
}

# A lane chain ends in a lockup latch that opens on the falling edge. In shift that leaves half the 10 ns period
# less the tester's 40%, 1000 ps, from the falling edge to the strobe, and the lane's own arc to its pin takes
# up to about 820 ps of it at SS. The lane's scan outputs get the same window here, from the falling edge to the
# rising edge two core periods on, so that the flow buffers and sizes the wire from each lane to the east pins
# rather than leave it to shift alone. The hold check keeps its default edge.
set shift_window 1000
if {[llength $lane_scan_ports]} {
  set lane_scan_pins [get_pins u_lane*/scan_out*]
  set_output_delay {*}[at_mean_arrival clk] -max [expr {1.5 * $core_period - $shift_window}] $lane_scan_ports
  set_multicycle_path 2 -setup -through $lane_scan_pins -to $lane_scan_ports
  set_multicycle_path 1 -hold -through $lane_scan_pins -to $lane_scan_ports
}

# SCAN INPUTS IN THE FLOW
# The scan inputs change only with the 10 ns shift clock, where the shift constraints leave 60% of that period
# inside the unit. The flow times every path at the core clock, so it gets the same bound here and buffers the
# die-wide scan enable for shift, not for 714 ps.
set_max_delay 6000 -from [get_ports {scan_in* scan_en test_mode}]

# SCAN FROM THE FABRIC TO THE TAP CLOCK
# No functional path joins hclk and tck, and none runs from tck to hclk. A chain passes from hclk to tck only
# through a lockup latch, while the flow's periods of 2857 ps and 20 ns leave half a picosecond between their
# nearest edges. That path gets the functional modes' bound of one core period without clock latency, so the
# layout keeps what func and mbist check. Its hold check stays, as it is timed in shift.
set_max_delay 714 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks tck]

# CORE RESET TO THE LANES IN THE FLOW
# The lane's timing view folds the lane's clock insertion into the setup arc of its rst_n pin (about -290 ps at
# SS), which the reset's bound without clock latency does not allow for when the top is timed flat. The arc is
# disabled here and the lane pin gets the bound less the lane's own path to its first synchronizer stage
# (about 80 ps at SS, with uncertainty and setup) and a margin of 36 ps, so that the flow sizes the reset's
# repeaters for the flat path.
# A session that reads the lanes' netlists has no such arc and times the path flat, so it is left alone.
set lanes [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]
if {![get_property [lindex $lanes 0] is_hierarchical]} {
  set_disable_timing -from clk -to rst_n $lanes
  set_max_delay 600 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins -of_objects $lanes -filter "name == rst_n"]
}
