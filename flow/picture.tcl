# Layout picture
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the cells, the macros and the pins over the M8 straps
set options {}
foreach {control visible} {Layers/* false Layers/M4 true Layers/M5 true Layers/M8 true Tracks/* false} {
  lappend options -display_option [list $control $visible]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
