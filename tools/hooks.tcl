# LAYOUT HOOKS
# Commands of the layout tool that the flow needs beyond OpenROAD's own set. The flow calls
# these procedures by name, so another tool needs only its own version of this file.

# Buffers the nets of ports under set_case_analysis too (scan_en in both modes), which
# repair_design alone leaves with all their loads.
proc repair_case_port_nets {args} {
    repair_design -case_ports {*}$args
}

# Has the routed design take on a new netlist: cells and wires that still serve stay, new cells
# are placed, repaired and globally routed. Detailed routing follows in the caller.
proc apply_netlist {netlist args} {
    update_layout {*}$args $netlist
}
