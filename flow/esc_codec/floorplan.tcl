# AREA TO PLACE
# Each flop is counted at the size of the scan flop that replaces it, and taps by their
# count in rows of the planned width.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area_um2 $master]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area_um2 $master]}]
}

if {[llength $outline] == 2} {
    lassign $outline core_width core_height
} else {
    set tap_area [master_area_um2 [[ord::get_db] findMaster $tap_master]]
    set area [expr {($cell_area + $macro_area) / $target_utilization}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set core_height [expr {sqrt($area / $aspect_ratio)}]
        set core_width [expr {$core_height * $aspect_ratio}]
        set rows [expr {$core_height / $row_height}]
        set taps [expr {$rows * (ceil($core_width / (2.0 * $tap_distance)) + 2)}]
        set area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target_utilization}]
    }
    set core_height [expr {2 * $row_height * round($core_height / (2 * $row_height))}]
    set core_width [expr {$site_width * round($area / $core_height / $site_width)}]
}
report_line [format "flops     %d, counted as scan flops" $flops]
report_line [format "area      cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# OUTLINE
# The core spans the die's width, so the pins sit on the core's east and west edges. It stands
# a few rows inside the north and south edges: a rail on the die edge gets no vias to the
# straps, and in the first routed partition those rails dropped six times more than the rest.
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $core_width $die_height] \
    -core_area [list 0 $core_margin $core_width [expr {$core_height + $core_margin}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

report_summary
report_hierarchy
