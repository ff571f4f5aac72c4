source [file join [file dirname [info script]] common.tcl]

# One mode and corner a session, so that each view has only its own corner's delays
set mode $::env(MODE)
set corner $::env(CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set name [expr {$mode eq "func" ? "${level}_$view" : "${level}_${mode}_$view"}]
set out_dir $build_dir/views
file mkdir $out_dir

read_lef $tech_lef
foreach file [concat [cell_lefs $design_vts] [cell_lefs $named_vts] $sram_lefs $block_lefs] { read_lef $file }
foreach file [corner_files $mode $corner] { read_liberty $file }
read_db $::env(INPUT)
read_sdc $project_dir/constraints/${level}_$mode.sdc
source $rc_script
estimate_parasitics -placement

write_timing_model -library_name $name $out_dir/$name.lib
if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
