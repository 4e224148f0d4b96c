read_db $::env(CHECK_DB)

# ANTENNAS
# The kit's technology LEF may carry no antenna rules, in which case the
# check has nothing to find. The count of layers with rules is printed so
# that a zero can be read for what it is.
set ruled_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr ruled_layers
  }
}
set antenna_violations [check_antennas -report_file $::env(CHECK_ANTENNA_REPORT)]

# ROUTER VIOLATIONS
# Each marker in the detailed router's last report starts with its type.
set router_violations 0
set report [open $::env(CHECK_ROUTE_REPORT)]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr router_violations
  }
}
close $report

puts "final check: antenna violations $antenna_violations ($ruled_layers layers with antenna rules)"
puts "final check: router violations $router_violations"
if {$antenna_violations > 0 || $router_violations > 0} {
  puts "final check: FAIL"
  exit 1
}
puts "final check: PASS"
