source $flow_dir/edits.tcl

# NETLIST CHANGE ON THE ROUTED LAYOUT
# The released routed database takes on the change's netlist. Cells and wires that still serve
# keep their places and routes, new cells are placed beside their loads, and only the nets
# whose pins changed are routed again. A level with no new netlist passes its database on.
set eco_drc_report $build_dir/reports/update_drc.rpt
file delete $eco_drc_report
set_propagated_clock [all_clocks]
set netlist [expr {[info exists ::env(ECO_NETLIST)] ? $::env(ECO_NETLIST) : ""}]

if {$netlist eq ""} {
    report_line "update: no netlist change"
} else {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    set before [cell_records]
    apply_netlist $netlist -extract_args [list -ext_model_file $rcx_rules] -setup_margin $update_setup_margin
    global_connect
    check_placement
    route_eco
    report_line "router violations [router_violations]"

    set after [cell_records]
    set moved 0
    set resized 0
    dict for {name record} $after {
        if {![dict exists $before $name]} continue
        set old [dict get $before $name]
        if {[lindex $old 0] ne [lindex $record 0]} { incr resized } elseif {$old ne $record} { incr moved }
    }
    report_line "update: cells added [llength [names_only_in $after $before]], removed [llength [names_only_in $before $after]], resized $resized, moved $moved"
}

extracted_timing
report_summary
report_timing_summary
report_checks -path_delay max -group_path_count 5 -format end >> [report_file]
report_checks -path_delay min -group_path_count 5 -format end >> [report_file]
