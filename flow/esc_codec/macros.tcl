# BANKS
# The SRAM pins all lie on the master's west edge (M4). In each pair the western bank is
# mirrored (MY), so that its pins face east, and the eastern bank stays R0 with its pins
# facing west: both pin edges face the pin channel between them.
set core [core_box]
set core_width [to_um [$core dx]]
set core_height [to_um [$core dy]]

set banks [instances_of_masters $bank_master]
set encode [lsort -dictionary [lmap inst $banks { if {[string match $encode_banks [$inst getName]]} { $inst getName } else continue }]]
set decode [lsort -dictionary [lmap inst $banks { if {[string match $decode_banks [$inst getName]]} { $inst getName } else continue }]]
if {[llength $encode] != 4 || [llength $decode] != 4} {
    error "expected four encode and four decode banks, found [llength $encode] and [llength $decode]"
}

set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width [to_um [$bank_master_db getWidth]]
set bank_height [to_um [$bank_master_db getHeight]]

# West to east: MY, channel, R0, then the second pair against the first
set bank_x [list 0.0 [expr {$bank_width + $pin_channel}] \
    [expr {2 * $bank_width + $pin_channel}] [expr {3 * $bank_width + 2 * $pin_channel}]]
set bank_orient {MY R0 MY R0}
set row_length [expr {4 * $bank_width + 2 * $pin_channel}]
if {$row_length + $macro_halo > $core_width / 2} {
    error "the bank rows ($row_length um) do not fit the west half of a $core_width um core"
}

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
# At the east end of the north bank row, behind its own pin channel, pins facing west. In the
# middle band it would close a quarter of the band's east side, which every bus between the
# west half and the lanes must cross.
set table [lindex [instances_of_masters $table_master] 0]
set table_db [$table getMaster]
set table_width [to_um [$table_db getWidth]]
set table_height [to_um [$table_db getHeight]]
set table_x [expr {$row_length + $pin_channel}]
set table_y [on_pin_tracks [expr {$core_high - $table_height}] down]
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation R0 -exact

foreach inst [macros] { $inst setPlacementStatus FIRM }

# KEEP-OUTS
# Each bank row with its pin channels and halos is one full blockage, and so is the table bank
# with its channel and halo. No rows are left there: SRAM hold buffers go to the channel mouths.
set table_east [expr {$table_x + $table_width + $macro_halo}]
set keepouts [list \
    [list 0.0 [expr {$north_y - $macro_halo}] [expr {$row_length + $macro_halo}] $core_high] \
    [list 0.0 $core_low [expr {$row_length + $macro_halo}] [expr {$south_y + $bank_height + $macro_halo}]] \
    [list $row_length [expr {$table_y - $macro_halo}] $table_east $core_high]]
foreach box $keepouts {
    create_blockage -region $box
}

# ROWS AND TAPS
remove_rows_under $keepouts $shortest_row
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $shortest_row

report_summary
