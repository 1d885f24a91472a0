# Layout picture
# doc/images/placement.png comes from make placement-picture, doc/images/layout.png (routed)
# from make layout-picture, both through this script in OpenROAD.
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw every cell in detail, without the supply wiring, over the whole die or one area
set options [list -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Misc/Detailed view" true]]
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image {*}$options $::env(PICTURE_PNG)
