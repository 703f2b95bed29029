set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_IMAGE_DEF)

set options [list -resolution $::env(TOP_IMAGE_RESOLUTION)]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set shown [expr {$layer in $::env(TOP_IMAGE_LAYERS)}]
  lappend options -display_option [list "Layers/$layer" $shown]
}
if {[info exists ::env(TOP_IMAGE_AREA)]} {
  lappend options -area $::env(TOP_IMAGE_AREA)
}
save_image {*}$options $::env(TOP_IMAGE_PNG)
