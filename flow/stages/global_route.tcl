# ROUTES
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# SCAN ENABLE TREE
# The scan enable is constant in both modes, so the timer gives its tree no slew, and the
# repairs above may leave a weak cell on it. In R12 sign-off read 0.42 ns at SS behind an
# INVxp67 with seven BUFx8 loads (limit 0.32). Every buffer and inverter of the tree that
# drives more than one pin is raised to at least the strength below.
set tree [list [[[block] findBTerm scan_en] getNet]]
set raised 0
while {[llength $tree]} {
    set tree [lassign $tree net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)x(\d*)(p\d+)?f?_ASAP7_75t_(\w+)$} $master -> kind strength fraction flavour]} continue
        if {$strength eq ""} { set strength 0 }
        set output [$inst findITerm Y]
        set load [$output getNet]
        if {$load eq "NULL"} continue
        lappend tree $load
        if {[llength [$load getITerms]] > 2 && ($strength < $scan_enable_strength || $fraction ne "")} {
            $inst swapMaster [[ord::get_db] findMaster ${kind}x${scan_enable_strength}_ASAP7_75t_$flavour]
            incr raised
        }
    }
}
report_line "scan enable tree: $raised cells raised to x$scan_enable_strength"
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_summary
report_timing_summary
report_clock_skew >> [report_file]
report_checks -path_delay max -group_path_count 10 -format end >> [report_file]
report_checks -path_delay min -group_path_count 10 -format end >> [report_file]
