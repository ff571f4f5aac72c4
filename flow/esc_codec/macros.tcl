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

foreach name $encode x $bank_x orient $bank_orient {
    place_macro -macro_name $name -location [list $x [expr {$core_height - $bank_height}]] -orientation $orient -exact
}
foreach name $decode x $bank_x orient $bank_orient {
    place_macro -macro_name $name -location [list $x 0.0] -orientation $orient -exact
}

# TABLE BANK
# At the east end of the middle band, pins facing west to the table-store control
set table [lindex [instances_of_masters $table_master] 0]
set table_db [$table getMaster]
set table_width [to_um [$table_db getWidth]]
set table_height [to_um [$table_db getHeight]]
set table_y [expr {$row_height * round(($core_height - $table_height) / 2 / $row_height)}]
set middle_band [expr {$core_height - 2 * ($bank_height + $macro_halo)}]
if {$middle_band < $table_height + 2 * $macro_halo} {
    error "the middle band ($middle_band um) is too low for the table bank"
}
place_macro -macro_name [$table getName] -location [list [expr {$row_length - $table_width}] $table_y] -orientation R0 -exact

foreach inst [macros] { $inst setPlacementStatus FIRM }

# KEEP-OUTS
# Each bank row with its pin channels and halos is one full blockage, and so is the table bank
# with its halo. No rows are left there: SRAM hold buffers go to the channel mouths.
set keepouts [list \
    [list 0.0 [expr {$core_height - $bank_height - $macro_halo}] [expr {$row_length + $macro_halo}] $core_height] \
    [list 0.0 0.0 [expr {$row_length + $macro_halo}] [expr {$bank_height + $macro_halo}]] \
    [list [expr {$row_length - $table_width - $macro_halo}] [expr {$table_y - $macro_halo}] \
          [expr {$row_length + $macro_halo}] [expr {$table_y + $table_height + $macro_halo}]]]
foreach box $keepouts {
    create_blockage -region $box
}

# ROWS AND TAPS
remove_rows_under $keepouts $shortest_row
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $shortest_row

report_summary
