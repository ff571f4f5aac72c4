set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source $flow_dir/platform.tcl
source $flow_dir/$::env(LEVEL)/config.tcl

read_lef $tech_lef
foreach file [concat [cell_lefs $design_vts] [cell_lefs $named_vts] $sram_lefs $block_lefs] { read_lef $file }
read_def $::env(DEF)

# Cells, macros and pins, without the wires that would hide the cells, at a scale fine enough to draw a row
save_image -resolution 0.12 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(IMAGE)
