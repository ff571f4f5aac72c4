# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps where the top has rows: spine, row channel and edge strips. M7
# straps cross the whole die, partitions included, and M8 and M9 carry the supply from the
# bumps above.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_args $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_args $m6_strap]
add_pdn_stripe -grid core -layer M7 {*}[strap_args $m7_strap] -extend_to_boundary
add_pdn_stripe -grid core -layer M8 {*}[strap_args $m8_strap] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 {*}[strap_args $m9_strap] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# PARTITIONS
# The M7 straps land on the partitions' M6 supply pins.
define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# SOUTH PINS CLEAR OF THE STRAPS
# The host and test pins were placed before the grid, and the spine's M5 and M7 straps run to
# the south edge. A pin that stands within a track of a strap of its layer moves along the
# edge to the nearest free track, else the router cannot reach it.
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
        if {![near_strap $center $half $pitch $boxes]} continue
        set found ""
        for {set step 1} {$step < 200 && $found eq ""} {incr step} {
            foreach candidate [list [expr {$center + $step * $pitch}] [expr {$center - $step * $pitch}]] {
                if {[near_strap $candidate $half $pitch $boxes]} continue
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
