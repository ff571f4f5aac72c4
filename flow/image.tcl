set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source $flow_dir/platform.tcl
# The level's settings, as the layout stages read them, for the build folder of the grade
set level $::env(LEVEL)
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set build_root [file join $project_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]]
set sdc_dir [file join $project_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]]
set build_dir $build_root/$level
source $flow_dir/$level/config.tcl
if {$grade ne "" && [file exists $flow_dir/$level/g$grade/config.tcl]} { source $flow_dir/$level/g$grade/config.tcl }

read_lef $tech_lef
foreach file [concat [cell_lefs $design_vts] [cell_lefs $named_vts] $sram_lefs $block_lefs] { read_lef $file }
read_def $::env(DEF)

# Cells, macros and pins, without the wires that would hide the cells, at a scale fine enough to draw a row
save_image -resolution 0.12 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(IMAGE)
