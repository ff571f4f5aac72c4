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
# The north pair stands a whole number of track pitches of the partition's pin layer above the
# die's edge, or its pins lie between the top's tracks and the router cannot reach them.
set pin_pitch [to_um [[[[ord::get_db] getTech] findLayer $partition_pin_layer] getPitch]]
set north_y [expr {$pin_pitch * floor(($die_height - $partition_height) / $pin_pitch + 1e-6)}]
foreach {name row side orient} $partitions {
    set y [expr {$row eq "south" ? 0.0 : $north_y}]
    set x [expr {$side eq "west" ? $spine_west - $partition_width : $spine_east}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[block] findInst $name] setPlacementStatus FIRM
}
report_line [format "spine     x %.3f to %.3f um" $spine_west $spine_east]

# ROWS AND TAPS
# Rows stay in the spine and the edge strips, each with its own taps. The row channel between
# the partitions is kept for routing alone: spine cells that spread into it pulled 1,100 nets
# through the channel mouths beside the 45% partitions, and beside the 66% ones its 8.64 um
# overflowed with spine cells along the die's whole width.
set keepouts [lmap inst [macros] {
    set box [$inst getBBox]
    list [expr {max(0, [to_um [$box xMin]] - $partition_halo)}] [expr {max(0, [to_um [$box yMin]] - $partition_halo)}] \
         [expr {min($die_width, [to_um [$box xMax]] + $partition_halo)}] [expr {min($die_height, [to_um [$box yMax]] + $partition_halo)}]
}]
set channel_south $partition_height
set channel_north [expr {$die_height - $partition_height}]
lappend keepouts [list $strip $channel_south $spine_west $channel_north] \
    [list $spine_east $channel_south [expr {$die_width - $strip}] $channel_north]
foreach box $keepouts { create_blockage -region $box }
remove_rows_under $keepouts $shortest_row
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $shortest_row

report_summary
