source $flow_dir/edits.tcl

# TIMING AS ROUTED
set eco_drc_report $build_dir/reports/eco_drc.rpt
file delete $eco_drc_report
set_propagated_clock [all_clocks]
extracted_timing
report_timing_summary
report_slack before

if {![targets_missed]} {
    report_line "eco: no violation, no change"
    return
}

# REPAIR ROUNDS
# Only the new and resized cells are legalised: every other cell is locked around the
# legaliser and placed again after it. Each net whose pins changed or moved loses its wires and
# is routed anew, the rest keep theirs.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set start [cell_records]
for {set round 1} {$round <= $eco_rounds && [targets_missed]} {incr round} {
    set before [cell_records]
    set nets_before [net_records]
    global_route -start_incremental
    if {[electrical_violations] > 0} { repair_design }

    # Setup repair resizes cells, so nothing is locked for it, and it may nudge a few
    # neighbours by a site (4 cells on R39's partition with the setup target raised to 20 ps).
    if {[setup_missed]} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }

    # Every placed cell is locked while the hold buffers go in. Left free, the repair shifted
    # 130 neighbours by one to three sites to make room, 21 flops among them, whose clock nets
    # then had to be routed again (R39's partition with the hold target raised to 12 ps).
    if {[hold_missed]} {
        set present [cell_records]
        set locked [lock_unchanged $present $present]
        repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
        unlock $locked
    }

    set locked [lock_unchanged $before [cell_records]]
    detailed_placement -max_displacement $max_displacement
    unlock $locked
    global_connect
    check_placement

    set after [cell_records]
    set nets_after [net_records]
    set nets [changed_nets $nets_before $nets_after]
    set new_nets [llength [names_only_in $nets_after $nets_before]]
    set destroyed [destroy_wires $nets]
    global_route -end_incremental
    route_eco

    set added [llength [names_only_in $after $before]]
    set removed [llength [names_only_in $before $after]]
    set resized [llength [lmap name [dict keys $after] {
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] eq [lindex [dict get $after $name] 0]} continue
        set name
    }]]
    report_line "eco: round $round, cells added $added, resized $resized, removed $removed"
    report_line "eco: round $round, nets rerouted [llength $nets] ($new_nets new, wires destroyed here on $destroyed, by the repair on the rest)"
    report_line "router violations [router_violations]"

    extracted_timing
    report_slack "round $round"
}

# CHANGES
set final [cell_records]
report_line "eco: cells changed from the routed database"
dict for {name record} $final {
    if {[dict exists $start $name]} {
        set old [lindex [dict get $start $name] 0]
        if {$old eq [lindex $record 0]} continue
        report_line [format "  resized  %-40s %s from %s" $name [lindex $record 0] $old]
    } else {
        report_line [format "  added    %-40s %s" $name [lindex $record 0]]
    }
}
dict for {name record} $start {
    if {![dict exists $final $name]} { report_line [format "  removed  %-40s %s" $name [lindex $record 0]] }
}

report_line [expr {[targets_missed] ? "eco: targets missed after $eco_rounds rounds" : "eco: targets met"}]
report_summary
report_timing_summary
report_clock_skew >> [report_file]
report_clock_skew -hold >> [report_file]
report_checks -path_delay max -group_path_count 10 -format end >> [report_file]
report_checks -path_delay min -group_path_count 10 -format end >> [report_file]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [report_file]
