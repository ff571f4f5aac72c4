source [file join [file dirname [info script]] view_session.tcl]

set name [expr {$mode eq "func" ? "${level}_$view" : "${level}_${mode}_$view"}]
set out_dir $build_dir/views
file mkdir $out_dir

# VIEW CONSTRAINTS
# The view is written without the inputs' driving cells, which the model would otherwise
# count into every arc, and without the derates, which the top applies to the view again.
set source [open $sdc_dir/${level}_$mode.sdc]
set text [read $source]
close $source
set kept [lmap line [split $text \n] {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} continue
    set line
}]
set view_sdc $out_dir/${name}.sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel

read_corner
read_sdc $view_sdc
source $rc_script
set_propagated_clock [all_clocks]

# PARASITICS
# The routed database's SPEF, as the final stage wrote it. Extracting again in this session
# left the clock latencies at FF 35% short (92 ps for 140 to a channel port register), and the
# fast view's hold arcs then read 50 ps better than flat timing. A placed database has no SPEF
# and gets estimates.
set spef [file rootname $::env(INPUT)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name $name $out_dir/$name.lib
report_clock_min_period
if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
