set block [ord::get_db_block]

# SRAM CLOCKS BACK
foreach entry $::detached_clock_pins {
  lassign $entry inst_name net_name
  [[$block findInst $inst_name] findITerm clk] connect [$block findNet $net_name]
}

# REPAIR AFTER THE TREE
# The port budgets count from the built tree, so the constraints are read
# again with the tree marked as built before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
