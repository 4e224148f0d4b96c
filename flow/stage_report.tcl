# LIBRARIES AND DESIGN
define_corners slow fast
foreach library $::env(REPORT_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(REPORT_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(REPORT_DB)

# The port budgets count from the built tree, as in the tree step.
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A routed stage is extracted and the file is read for each corner, since one
# read leaves the fast corner with the slow corner's values.
source $::env(REPORT_RC)
# Extraction refuses a layout with shorts. The report then falls back to
# placement estimates and says so, so that the slack of a route that did not
# close can still be read.
set extracted 0
if {[info exists ::env(REPORT_RCX_RULES)]} {
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $::env(REPORT_RCX_RULES)} message]} {
    puts "stage report: parasitics estimated from placement, extraction refused: $message"
  } else {
    write_spef $::env(REPORT_SPEF)
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(REPORT_SPEF)
    }
    set extracted 1
  }
}
if {!$extracted} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# SLACK BY CORNER
foreach corner {slow fast} {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  puts [format "stage report: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
}

# Every endpoint that misses, by corner and check, so that a listed miss can be
# held to its own endpoints.
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200 \
                        -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path_end slack]
      if {$slack < 0} {
        puts [format "stage report: %s %s miss %.1f ps at %s" $corner $check \
          $slack [get_full_name [get_property $path_end endpoint]]]
      }
    }
  }
}
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK ARRIVALS
# Registers of clk alone, because the SRAM clock pins are aligned on purpose.
# The latest arrival over both corners is read.
set arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  if {[string match fakeram* [get_property [get_property $pin instance] ref_name]] || [get_property [get_property $pin instance] ref_name] eq "wsu_lane"} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
if {$count > 0} {
  puts [format "stage report: register clock arrival %.1f to %.1f ps (5%% %.1f, 95%% %.1f), %d pins" \
    [lindex $arrivals 0] [lindex $arrivals end] \
    [lindex $arrivals [expr {$count / 20}]] [lindex $arrivals [expr {$count * 19 / 20}]] $count]
}

# Hardened blocks' clock pins, whose registers come later by the block's own
# insertion.
foreach pin [get_pins -quiet */clk -filter "direction == input"] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {$cell eq "wsu_lane"} {
    puts [format "stage report: block clock pin %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

report_design_area
