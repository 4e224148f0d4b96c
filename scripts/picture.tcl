foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width 1000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# DISPLAY
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Misc/Instances/Names"} {
  lappend options -display_option [list $control false]
}
save_image -width $width {*}$options $::env(PICTURE_PNG)
