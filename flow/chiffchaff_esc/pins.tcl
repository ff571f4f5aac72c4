# HOST AND TEST PORTS
# South edge, within the spine: host input to the west, host output to the east, clock,
# reset and scan between.
set core [core_box]
set die_width [to_um [$core dx]]
set die_height [to_um [$core dy]]
set spine [spine_range]
lassign $spine spine_west spine_east
set third [expr {($spine_east - $spine_west - 2 * $pin_corner_keepout) / 3}]
set west [expr {$spine_west + $pin_corner_keepout}]

proc edge_range {edge low high} {
    format "%s:%.3f-%.3f" $edge $low $high
}

set_io_pin_constraint -pin_names [get_ports {host_in_*}] -region [edge_range bottom $west [expr {$west + $third}]]
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_en scan_in[*] scan_out[*]}] \
    -region [edge_range bottom [expr {$west + $third}] [expr {$west + 2 * $third}]]
set_io_pin_constraint -pin_names [get_ports {host_out_*}] \
    -region [edge_range bottom [expr {$west + 2 * $third}] [expr {$west + 3 * $third}]]

# CHANNEL PORTS
# Top channel c is port c mod 4 of instance c / 4. Each goes on the die edge beside that
# partition's channel pins, over the same rows.
for {set channel 0} {$channel < 16} {incr channel} {
    set inst [[block] findInst u_codec[expr {$channel / 4}]]
    set port [expr {$channel % 4}]
    set box [$inst getBBox]
    set edge [expr {[$box xMin] > [[core_box] xMin] + [[core_box] dx] / 2 ? "right" : "left"}]
    foreach direction {tx rx} {
        set low Inf
        set high -Inf
        foreach iterm [$inst getITerms] {
            if {![string match chan_${direction}${port}_* [[$iterm getMTerm] getName]]} continue
            lassign [iterm_y_range $iterm] y1 y2
            set low [expr {min($low, $y1)}]
            set high [expr {max($high, $y2)}]
        }
        set_io_pin_constraint -pin_names [get_ports chan_${direction}${channel}_*] \
            -region [edge_range $edge [to_um $low] [to_um $high]]
    }
}

place_pins -hor_layers $side_layers -ver_layers $south_layers -corner_avoidance $pin_corner_keepout \
    -min_distance $pin_track_step -min_distance_in_tracks \
    -exclude top:* -exclude [edge_range bottom 0 $spine_west] -exclude [edge_range bottom $spine_east $die_width]

report_summary
