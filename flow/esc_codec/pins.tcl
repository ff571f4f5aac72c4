# SIDES
# Both short edges carry their ports in the middle band, between the bank pairs. Spine ports on
# the west edge: ingress faces the encode banks to the north, egress the decode banks to the
# south, clock, reset and scan between them.
set core_low [to_um [[core_box] yMin]]
set core_high [to_um [[core_box] yMax]]
set bank_height [to_um [[[ord::get_db] findMaster $bank_master] getHeight]]
set band_low [expr {$core_low + $bank_height + $macro_halo}]
set band_high [expr {$core_high - $bank_height - $macro_halo}]
set band_third [expr {($band_high - $band_low) / 3}]

proc edge_range {edge low high} {
    format "%s:%.3f-%.3f" $edge $low $high
}

set_io_pin_constraint -pin_names [get_ports {ing_*}] \
    -region [edge_range left [expr {$band_high - $band_third}] $band_high]
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_en scan_in[*] scan_out[*]}] \
    -region [edge_range left [expr {$band_low + $band_third}] [expr {$band_high - $band_third}]]
set_io_pin_constraint -pin_names [get_ports {egr_*}] \
    -region [edge_range left $band_low [expr {$band_low + $band_third}]]

# Channel ports on the east edge between the channel-end pairs, north to south chan_tx0,
# chan_rx0, chan_tx1 .. chan_rx3, each port in its own eighth of the band
set slot [expr {($band_high - $band_low) / 8}]
set index 0
foreach channel {0 1 2 3} {
    foreach direction {tx rx} {
        set high [expr {$band_high - $index * $slot}]
        set_io_pin_constraint -pin_names [get_ports chan_${direction}${channel}_*] \
            -region [edge_range right [expr {$high - $slot}] $high]
        incr index
    }
}

# The bank pairs close both short edges beside them, and no pin goes north or south.
set die_high [to_um [[[block] getDieArea] yMax]]
place_pins -hor_layers $pin_layers -ver_layers M5 -corner_avoidance $pin_corner_keepout \
    -exclude [edge_range left 0 $band_low] -exclude [edge_range left $band_high $die_high] \
    -exclude [edge_range right 0 $band_low] -exclude [edge_range right $band_high $die_high] \
    -exclude top:* -exclude bottom:*

report_summary
