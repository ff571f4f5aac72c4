# BANKS
# Each direction's four banks stand at the two ends of its half, one facing pair at the spine
# end (banks 0 and 1) and one at the channel end (banks 2 and 3): encode along the north edge,
# decode along the south edge. The SRAM pins all lie on the master's west edge (M4). In each
# pair the western bank is mirrored (MY), so that its pins face east, and the eastern bank stays
# R0 with its pins facing west: both pin edges face the pin channel between them, whose mouth
# opens into the middle band.
set core [core_box]
set core_west [to_um [$core xMin]]
set core_east [to_um [$core xMax]]
set core_width [to_um [$core dx]]

set banks [instances_of_masters $bank_master]
set encode [lsort -dictionary [lmap inst $banks { if {[string match $encode_banks [$inst getName]]} { $inst getName } else continue }]]
set decode [lsort -dictionary [lmap inst $banks { if {[string match $decode_banks [$inst getName]]} { $inst getName } else continue }]]
if {[llength $encode] != 4 || [llength $decode] != 4} {
    error "expected four encode and four decode banks, found [llength $encode] and [llength $decode]"
}

set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width [to_um [$bank_master_db getWidth]]
set bank_height [to_um [$bank_master_db getHeight]]
set pair_width [expr {2 * $bank_width + $pin_channel}]
set channel_end_x [expr {$core_east - $pair_width}]
set bank_x [list $core_west [expr {$core_west + $bank_width + $pin_channel}] \
    $channel_end_x [expr {$channel_end_x + $bank_width + $pin_channel}]]
set bank_orient {MY R0 MY R0}

# The banks' M4 pins lie on the M4 tracks only where a bank's y is a whole number of track
# pitches, so each row stands up to one pitch inside the core's edge.
set core_low [to_um [$core yMin]]
set core_high [to_um [$core yMax]]
proc on_pin_tracks {y rounding} {
    set tracks [expr {$y / $::pin_track_pitch}]
    if {abs($tracks - round($tracks)) < 1e-6} { set tracks [expr {round($tracks)}] }
    expr {$::pin_track_pitch * ($rounding eq "down" ? floor($tracks) : ceil($tracks))}
}
set north_y [on_pin_tracks [expr {$core_high - $bank_height}] down]
set south_y [on_pin_tracks $core_low up]
foreach name $encode x $bank_x orient $bank_orient {
    place_macro -macro_name $name -location [list $x $north_y] -orientation $orient -exact
}
foreach name $decode x $bank_x orient $bank_orient {
    place_macro -macro_name $name -location [list $x $south_y] -orientation $orient -exact
}

# TABLE BANK
# At the spine end of the north edge, east of the encode pair and mirrored, so that its pins
# face east toward the table-store control and the encoder lanes. Only the two halos lie
# between it and the pair, whose outer edge carries no pins.
set table [lindex [instances_of_masters $table_master] 0]
set table_db [$table getMaster]
set table_width [to_um [$table_db getWidth]]
set table_height [to_um [$table_db getHeight]]
set table_x [expr {$core_west + $pair_width + 2 * $macro_halo}]
set table_y [on_pin_tracks [expr {$core_high - $table_height}] down]
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation MY -exact

foreach inst [macros] { $inst setPlacementStatus FIRM }

# KEEP-OUTS
# Each bank pair with its pin channel and halo is one full blockage, and so is the table bank
# with its halo. No rows are left there: SRAM hold buffers go to the channel mouths.
set north_low [expr {$north_y - $macro_halo}]
set south_high [expr {$south_y + $bank_height + $macro_halo}]
set spine_end_east [expr {$core_west + $pair_width + $macro_halo}]
set channel_end_west [expr {$channel_end_x - $macro_halo}]
set keepouts [list \
    [list $core_west $north_low $spine_end_east $core_high] \
    [list $core_west $core_low $spine_end_east $south_high] \
    [list $channel_end_west $north_low $core_east $core_high] \
    [list $channel_end_west $core_low $core_east $south_high] \
    [list $spine_end_east [expr {$table_y - $macro_halo}] [expr {$table_x + $table_width + $macro_halo}] $core_high]]
foreach box $keepouts {
    create_blockage -region $box
}

# ROWS AND TAPS
remove_rows_under $keepouts $shortest_row
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $shortest_row

report_summary
