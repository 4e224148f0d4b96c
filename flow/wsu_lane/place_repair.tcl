# SETUP REPAIR BEFORE THE TREE
# The placement steps repair only slew and load. Setup is repaired here too,
# with ideal clocks, so that the tree starts from a placement that meets
# what it can, and the repair after the tree has less to do.
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
