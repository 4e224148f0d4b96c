set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# SOFT-BIT BUS STAGES
# Stage 1 and stage 3 are held within 20 um of the west and east pins, so the
# port budgets of 390 ps in and 355 ps out are spent on wire only there.
# Stage 2 and its clock gates are held just east of the library, which fills
# the die centre, so both spans between stages stay clear of the macros.
set library_east 0
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set library_east [expr {max($library_east, [[$inst getBBox] xMax])}]
  }
}
set reach [expr {round(20.0 * $dbu)}]
set half_height [expr {round(60.0 * $dbu)}]
set stage2_left [expr {$library_east + round(5.0 * $dbu)}]
set stage2_right [expr {$stage2_left + round(30.0 * $dbu)}]

set boxes [dict create \
  1 [list [$die xMin] [expr {$centre_y - $half_height}] [expr {[$die xMin] + $reach}] [expr {$centre_y + $half_height}]] \
  2 [list $stage2_left [expr {$centre_y - $half_height}] $stage2_right [expr {$centre_y + $half_height}]] \
  3 [list [expr {[$die xMax] - $reach}] [expr {$centre_y - $half_height}] [$die xMax] [expr {$centre_y + $half_height}]]]

foreach stage {1 2 3} {
  set region [odb::dbRegion_create $block "sbus_stage$stage"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $boxes $stage]
  set group [odb::dbGroup_create $region "sbus_stage$stage"]
  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_sbus.*stage${stage}_*" $name] || [string match "u_sbus.*u_stage${stage}_gate*" $name]} {
      $group addInst $inst
      incr members
    }
  }
  puts "bus stage $stage: $members cells held in [dict get $boxes $stage]"
}
