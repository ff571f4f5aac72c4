# GEOMETRY
set core [core_box]
set die_width [to_um [$core dx]]
set die_height [to_um [$core dy]]
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [to_um [$partition getWidth]]
set partition_height [to_um [$partition getHeight]]
set strip [expr {$site_width * round($strip_width / $site_width)}]
set spine_west [expr {$strip + $site_width * ceil($partition_width / $site_width)}]
set spine_east [expr {$die_width - $spine_west}]

# PARTITIONS
# South pair on the die's south edge, north pair on its north edge, each against the spine.
foreach {name row side orient} $partitions {
    set y [expr {$row eq "south" ? 0.0 : $die_height - $partition_height}]
    set x [expr {$side eq "west" ? $spine_west - $partition_width : $spine_east}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[block] findInst $name] setPlacementStatus FIRM
}
report_line [format "spine     x %.3f to %.3f um" $spine_west $spine_east]

# ROWS AND TAPS
# Rows stay in the spine, the row channel and the edge strips, each with its own taps.
set keepouts [lmap inst [macros] {
    set box [$inst getBBox]
    list [expr {max(0, [to_um [$box xMin]] - $partition_halo)}] [expr {max(0, [to_um [$box yMin]] - $partition_halo)}] \
         [expr {min($die_width, [to_um [$box xMax]] + $partition_halo)}] [expr {min($die_height, [to_um [$box yMax]] + $partition_halo)}]
}]
foreach box $keepouts { create_blockage -region $box }
remove_rows_under $keepouts $shortest_row
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $shortest_row

report_summary
