source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(CFAR_PICTURE_STAGE)] ? $::env(CFAR_PICTURE_STAGE) : "5_final"}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def
set width [expr {[info exists ::env(CFAR_PICTURE_WIDTH)] ? $::env(CFAR_PICTURE_WIDTH) : 1200}]
set picture [expr {[info exists ::env(CFAR_PICTURE)] ? $::env(CFAR_PICTURE) : "$build_dir/$stage.png"}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
