# SPINE AREA
# The top's own cells, each flop counted at the size of its scan twin
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [to_um [$partition getWidth]]
set partition_height [to_um [$partition getHeight]]
set spine_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
    set spine_area [expr {$spine_area + [master_area_um2 $master]}]
}

# OUTLINE
# Two partitions high with the row channel between, in whole rows and an even number of them.
# Across: west strip, mirrored partitions, spine, partitions and east strip.
set partition_rows [expr {round($partition_height / $row_height)}]
# The north pair also stands a whole number of M8 pitches above the south pair, so that the
# supply pins of both rows meet the M8 bands at the same phase.
set m8_rows [expr {round($m8_pitch / $row_height)}]
set channel_rows [expr {int(floor($row_channel / $row_height))}]
while {($partition_rows + $channel_rows) % $m8_rows || ($channel_rows + 2 * $partition_rows) % 2} {
    incr channel_rows -1
}
set die_height [expr {(2 * $partition_rows + $channel_rows) * $row_height}]

set spine_width [expr {max($spine_min_width, $spine_area / $spine_utilization / $die_height)}]
set spine_width [expr {$site_width * ceil($spine_width / $site_width)}]
if {[info exists spine_width_fixed]} { set spine_width $spine_width_fixed }
set strip [expr {$site_width * round($strip_width / $site_width)}]
set partition_sites [expr {ceil($partition_width / $site_width)}]
set die_width [expr {2 * $strip + $spine_width + 2 * $partition_sites * $site_width}]

report_line [format "spine     %.1f um2 of cells, %.2f um wide at %.0f%%" $spine_area $spine_width [expr {100 * $spine_utilization}]]
report_line [format "channel   %d rows, %.2f um" $channel_rows [expr {$channel_rows * $row_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

report_summary
report_hierarchy
