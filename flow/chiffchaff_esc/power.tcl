# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# PARTITION SUPPLY COLUMNS
# The sign-off drop analysis draws each partition's whole current from its M6 supply pins at
# the partition's centre line, where the old grid had no M7 strap for 9 to 13 um. A cluster of
# M7 straps of both nets now stands on that line, and the general M7 straps fall midway
# between the two columns of partitions.
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [instances_of_masters [list $partition_master]]]
set column_x [lsort -real -unique [lmap inst $partitions {
    set box [$inst getBBox]
    to_um [expr {([$box xMin] + [$box xMax]) / 2}]
}]]
if {[llength $column_x] != 2} { error "power: expected two columns of partitions, found [llength $column_x]" }
set core_x [to_um [[core_box] xMin]]
set core_y [to_um [[core_box] yMin]]
set column_pitch [expr {[lindex $column_x 1] - [lindex $column_x 0]}]
set column_offset [expr {[lindex $column_x 0] - $core_x}]
proc grid_value {value} { expr {round($value * 1000.0) / 1000.0} }

# M8 BANDS OVER THE PARTITION PINS
# The partition's VDD and VSS pins lie in pairs. Each M8 band of one net starts half a minimum
# spacing from the middle of a pair, so that every pin has a band of its net within a micron.
set master [[ord::get_db] findMaster $partition_master]
set pair_middles {}
foreach inst $partitions {
    set origin_y [to_um [lindex [$inst getOrigin] 1]]
    foreach net_name {VDD VSS} {
        set lowest ""
        foreach mpin [[$master findMTerm $net_name] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $partition_pin_layer} continue
                set center [expr {[to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
                if {$lowest eq "" || $center < $lowest} { set lowest $center }
            }
        }
        dict set lowest_pin $net_name $lowest
    }
    lappend pair_middles [expr {$origin_y + ([dict get $lowest_pin VDD] + [dict get $lowest_pin VSS]) / 2.0}]
}
set m8_pitch [dict get $m8_strap pitch]
set phases [lmap middle $pair_middles { expr {fmod($middle - $core_y, $m8_pitch)} }]
set pair_phase [expr {([tcl::mathfunc::min {*}$phases] + [tcl::mathfunc::max {*}$phases]) / 2.0}]
set m8_band_center [expr {$pair_phase + ([dict get $m8_strap spacing] + [dict get $m8_strap width]) / 2.0}]
set m8_offset [grid_value [expr {fmod($m8_band_center, $m8_pitch)}]]

# M9 STRAPS
# The pitch divides the distance between the partition columns, so a VDD strap lies over each
# column's middle M7 strap.
set m9_pitch [grid_value [expr {$column_pitch / round($column_pitch / [dict get $m9_strap pitch])}]]
set m9_offset [grid_value [expr {fmod($column_offset, $m9_pitch)}]]

# CORE GRID
# Rails and M5 and M6 straps where the top has rows: spine, row channel and edge strips. M7
# straps cross the whole die, partitions included, and M8 and M9 carry the supply from the
# bumps above.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_args $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_args $m6_strap]
set m7_pitch [grid_value [expr {$column_pitch / $m7_straps_per_column}]]
set m7_pair [expr {[dict get $m7_strap width] + [dict get $m7_strap spacing]}]
set m7_offset [grid_value [expr {fmod($column_offset + $m7_pitch / 2.0 - $m7_pair / 2.0, $m7_pitch)}]]
add_pdn_stripe -grid core -layer M7 -nets {VDD VSS} {*}[strap_args $m7_strap] -pitch $m7_pitch -offset $m7_offset \
    -extend_to_boundary
set column_nets [lmap {net_name position} [lsort -real -stride 2 -index 1 $m7_column] { set net_name }]
set column_first [tcl::mathfunc::min {*}[lmap {net_name position} $m7_column { set position }]]
add_pdn_stripe -grid core -layer M7 -nets $column_nets -width [dict get $m7_strap width] -spacing $m7_column_spacing \
    -pitch $column_pitch -offset [grid_value [expr {$column_offset + $column_first}]] -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -nets {VDD VSS} {*}[strap_args $m8_strap] -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -nets {VDD VSS} {*}[strap_args $m9_strap] -pitch $m9_pitch -offset $m9_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch
report_line [format "grid      partition columns at %s um, M7 pitch %.3f, M8 offset %.3f, M9 pitch %.3f offset %.3f" \
    [join $column_x " and "] $m7_pitch $m8_offset $m9_pitch $m9_offset]

# PARTITIONS
# The M7 straps land on the partitions' M6 supply pins.
define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# GRID CHECK
# Offsets name the first strap's centre line. The straps that the partitions' current needs
# must carry the right net, or the drop analysis finds tens of millivolts.
proc strap_net {layer_name x y} {
    foreach net_name {VDD VSS} {
        foreach swire [[[block] findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} { return $net_name }
            }
        }
    }
    return none
}
set middle_y [to_dbu [expr {$core_y + [to_um [expr {[[core_box] yMax] - [[core_box] yMin]}]] / 2.0}]]
foreach x $column_x {
    foreach {net_name position} $m7_column {
        set found [strap_net M7 [to_dbu [expr {$x + $position}]] $middle_y]
        if {$found ne $net_name} { error "power: the M7 strap at [expr {$x + $position}] um carries $found, not $net_name" }
    }
    set found [strap_net M9 [to_dbu $x] $middle_y]
    if {$found ne "VDD"} { error "power: the M9 strap over the column at $x um carries $found, not VDD" }
}
foreach middle $pair_middles {
    foreach {net_name step} {VDD 1 VSS -1} {
        set y [expr {$middle + $step * ([dict get $m8_strap spacing] + [dict get $m8_strap width]) / 2.0}]
        set found [strap_net M8 [to_dbu [lindex $column_x 0]] [to_dbu $y]]
        if {$found ne $net_name} { error "power: the M8 band at $y um beside a partition pin pair carries $found, not $net_name" }
    }
}

# SOUTH PINS CLEAR OF THE STRAPS
# The host and test pins were placed before the grid, and the spine's M5 and M7 straps run to
# the south edge. A pin that stands too near a strap of its layer moves along the
# edge to the nearest free track, else the router cannot reach it. One track was too little
# beside the 0.544 um M7 straps, whose wide-metal spacing the pin's wire broke.
proc strap_boxes {layer top} {
    set boxes {}
    foreach net_name {VDD VSS} {
        foreach swire [[[block] findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMin] <= $top} { lappend boxes [list [$box xMin] [$box xMax]] }
            }
        }
    }
    return $boxes
}

proc near_strap {center half clearance boxes} {
    foreach box $boxes {
        lassign $box x1 x2
        if {$center + $half + $clearance > $x1 && $center - $half - $clearance < $x2} { return 1 }
    }
    return 0
}

set moved 0
foreach layer_name $south_layers {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set pitch [$layer getPitch]
    set pins {}
    foreach bterm [[block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer && [$box yMin] == [[core_box] yMin]} { lappend pins [list $bpin $box] }
            }
        }
    }
    set taken [lmap item $pins { expr {([[lindex $item 1] xMin] + [[lindex $item 1] xMax]) / 2} }]
    foreach item $pins {
        lassign $item bpin box
        set x1 [$box xMin]
        set x2 [$box xMax]
        set y1 [$box yMin]
        set y2 [$box yMax]
        set half [expr {($x2 - $x1) / 2}]
        set center [expr {$x1 + $half}]
        set boxes [strap_boxes $layer $y2]
        set clearance [expr {[dict get $pin_strap_tracks $layer_name] * $pitch}]
        if {![near_strap $center $half $clearance $boxes]} continue
        set found ""
        for {set step 1} {$step < 200 && $found eq ""} {incr step} {
            foreach candidate [list [expr {$center + $step * $pitch}] [expr {$center - $step * $pitch}]] {
                if {[near_strap $candidate $half $clearance $boxes]} continue
                if {[llength [lmap other $taken { if {abs($other - $candidate) < $pitch} { set other } else continue }]]} continue
                set found $candidate
                break
            }
        }
        if {$found eq ""} { error "no free track for [[$bpin getBTerm] getName] on $layer_name" }
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer [expr {$found - $half}] $y1 [expr {$found + $half}] $y2
        set taken [lmap other $taken { expr {$other == $center ? $found : $other} }]
        incr moved
    }
}
report_line "pins      $moved south pins moved clear of the straps"

# DIE SUPPLY PINS
# The bumps land on the M9 straps, so these are the die's supply pins over their whole length.
strap_pins M9

report_summary
