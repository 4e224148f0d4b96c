# FURTHER ROUTING CALLS
# The router stops once its count of violations no longer falls. A further
# call starts from the wires it left, and on the top one such call took the
# count from 86 to 25, so the route gets up to three while any remain.
proc route_violations { report } {
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set calls 0
set violations [route_violations $report]
while {$violations > 0 && $calls < 3} {
  incr calls
  puts "route: further call $calls with $violations violations left"
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  set violations [route_violations $report]
}
puts "route: $violations violations after $calls further calls"
