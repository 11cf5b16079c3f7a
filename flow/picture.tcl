source [file join [file dirname [info script]] settings/kit.tcl]
source [file join [file dirname [info script]] settings/$::env(LEVEL).tcl]
set build_dir [file normalize $::env(BUILD_DIR)]
set stage $::env(STAGE)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build_dir/$stage.def

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$build_dir/placed.png"}]
save_image -width $width -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal5 false} -display_option {Layers/Metal4 false} $picture
exit
