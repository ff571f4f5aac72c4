source $flow_dir/edits.tcl

# TIMING AS ROUTED
set eco_drc_report $build_dir/reports/eco_drc.rpt
file delete $eco_drc_report
set_propagated_clock [all_clocks]
extracted_timing
report_timing_summary
report_slack before

# REFERENCE REGISTER
# The 1.2 GHz grade's SDC count every port delay from one named register and sign-off from the
# mean clock arrival, so that register must stay within the budgets' guard band of the mean.
# Where it lies further than reference_bar from the mean at a corner, its clock pin moves to
# the leaf net nearby whose sinks lie nearest the mean at every corner.
if {[info exists reference_bar] && [info exists ::reference_pin]} {
    if {[info commands mean_clock_arrival] eq ""} { source /opt/signoff/sdc.tcl }

    # ARRIVALS AT EVERY CORNER
    proc reference_offsets {} {
        set clock_name [get_name [lindex [all_clocks] 0]]
        set sinks [::clock_arrival::sinks $clock_name]
        set reference [get_pins $::reference_pin]
        set offsets {}
        set means {}
        dict for {scene arrivals} $sinks {
            if {![string match func_* $scene]} continue
            set mean [::clock_arrival::mean $arrivals]
            dict set means $scene $mean
            dict set offsets $scene [expr {[dict get $arrivals $reference] - $mean}]
        }
        list $sinks $means $offsets
    }

    proc worst_offset {offsets} {
        tcl::mathfunc::max {*}[lmap value [dict values $offsets] { expr {abs($value)} }]
    }

    lassign [reference_offsets] sinks means offsets
    report_line [format "eco: reference register %s, offset %s ps" $::reference_pin \
        [join [lmap {scene value} $offsets { format "%s %+.1f" $scene $value }] ", "]]

    if {[worst_offset $offsets] > $reference_bar} {
        set reference [get_pins $::reference_pin]
        set inst [[block] findInst [get_full_name [$reference instance]]]
        set full [get_full_name $reference]
        set iterm [$inst findITerm [string range $full [expr {[string last / $full] + 1}] end]]
        set old_net [$iterm getNet]
        lassign [$inst getLocation] x y

        # LEAF NETS NEARBY
        # Each register's net is a leaf of the tree, and a net's arrival is the mean of its sinks'.
        # Only leaves of the register's own tree serve, which the tree builder names after the
        # net it buffers, since a leaf behind a clock gate would gate the register.
        if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$old_net getName] -> tree]} {
            error "eco: $::reference_pin is on [$old_net getName], which is no leaf of the tree"
        }
        set leaf_arrivals {}
        dict for {scene arrivals} $sinks {
            if {![string match func_* $scene]} continue
            dict for {pin time} $arrivals {
                set full [get_full_name $pin]
                set cut [string last / $full]
                set sink [[[block] findInst [string range $full 0 [expr {$cut - 1}]]] findITerm [string range $full [expr {$cut + 1}] end]]
                dict lappend leaf_arrivals [list [[$sink getNet] getName] $scene] $time
            }
        }
        set best {}
        foreach net [lsort -unique [lmap key [dict keys $leaf_arrivals] { lindex $key 0 }]] {
            if {$net eq [$old_net getName] || ![regexp {^clknet_leaf_[0-9]+_(.+)$} $net -> net_tree] || $net_tree ne $tree} continue
            set driver [[[block] findNet $net] getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double([[block] getDbUnitsPerMicron])}]
            if {$distance > $reference_radius} continue
            # The register's own wire adds about reference_wire_ps a micron to the leaf's arrival.
            set gap 0.0
            dict for {scene mean} $means {
                set times [dict get $leaf_arrivals [list $net $scene]]
                set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean + $reference_wire_ps * $distance}]
                set gap [expr {max($gap, abs($offset))}]
            }
            lappend best [list $gap $distance $net]
        }
        if {![llength $best]} { error "eco: no leaf net within $reference_radius um of $::reference_pin" }
        set best [lsort -real -index 0 [lsort -real -index 1 $best]]
        foreach candidate [lrange $best 0 4] {
            report_line [format "eco: leaf %s, %.1f um away, expected %.1f ps from the mean" {*}[lreverse $candidate]]
        }
        lassign [lindex $best 0] gap distance net_name
        report_line [format "eco: reference register moves from %s to %s" [$old_net getName] $net_name]

        # MOVE AND ROUTE
        set new_net [[block] findNet $net_name]
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set_global_routing_layer_adjustment $signal_layers $route_adjustment
        global_route -start_incremental
        $iterm disconnect
        $iterm connect $new_net
        destroy_wires [list $old_net $new_net]
        global_route -end_incremental
        route_eco
        report_line "router violations [router_violations]"
        extracted_timing
        lassign [reference_offsets] sinks means offsets
        report_line [format "eco: reference register after the move, offset %s ps" \
            [join [lmap {scene value} $offsets { format "%s %+.1f" $scene $value }] ", "]]
        report_slack "moved"
    }
}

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
