# EXTRACTED TIMING
# The timer is given the written SPEF again, as in the final stage: the extraction's own
# annotation left clock latencies short at FF, which read as false hold misses.
proc extracted_timing {} {
    global build_dir stage rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/$stage.spef
    read_spef $build_dir/$stage.spef
}

proc setup_slack {} {
    lmin [lmap mode $::modes { worst_slack -max -scene ${mode}_ss }]
}

proc hold_slack {} {
    set slacks {}
    foreach mode $::modes {
        foreach corner $::corners { lappend slacks [worst_slack -min -scene ${mode}_[string tolower $corner]] }
    }
    lmin $slacks
}

proc lmin {values} { tcl::mathfunc::min {*}$values }

proc electrical_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc report_slack {when} {
    report_line [format "eco: %-6s setup %.1f ps at SS (target %.1f), hold %.1f ps (target %.1f), %d slew and cap violations" \
        $when [setup_slack] $::eco_setup_target [hold_slack] $::eco_hold_target [electrical_violations]]
}

proc setup_missed {} { expr {[setup_slack] < $::eco_setup_target} }
proc hold_missed {} { expr {[hold_slack] < $::eco_hold_target} }
proc targets_missed {} { expr {[setup_missed] || [hold_missed] || [electrical_violations] > 0} }

# RECORDS
# Master and place of every cell, and the pins of every signal net with their cells' masters
# and places, to tell which cells and nets an edit touched
proc cell_records {} {
    set records [dict create]
    foreach inst [[block] getInsts] {
        dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $records
}

proc net_records {} {
    set records [dict create]
    foreach net [signal_nets] {
        set pins [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
        }]
        dict set records [$net getName] [lsort $pins]
    }
    return $records
}

proc signal_nets {} {
    lmap net [[block] getNets] { if {[$net getSigType] in {POWER GROUND}} continue else { set net } }
}

proc names_only_in {records others} {
    lmap name [dict keys $records] { if {[dict exists $others $name]} continue else { set name } }
}

proc same_place {before after name} {
    expr {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]}
}

# Placed cells whose master and place are the same in both records are locked
proc lock_unchanged {before after} {
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![same_place $before $after [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock {insts} {
    foreach inst $insts { $inst setPlacementStatus PLACED }
}

# Nets that are new, or whose pins changed or moved
proc changed_nets {before after} {
    set nets {}
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        lappend nets [[block] findNet $name]
    }
    return $nets
}

proc destroy_wires {nets} {
    set destroyed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr destroyed
    }
    return $destroyed
}

# ROUTING
proc route {} {
    global route_threads route_iterations signal_layers
    file delete $::eco_drc_report
    set_thread_count $route_threads
    detailed_route -output_drc $::eco_drc_report -droute_end_iter $route_iterations \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
    set_thread_count $::threads
}

proc router_violations {} {
    set violations 0
    set channel [open $::eco_drc_report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $channel
    return $violations
}

proc pin_nets {pins} {
    set nets {}
    foreach pin $pins {
        set cut [string last / $pin]
        set inst [[block] findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# A detailed route on the routed block can stop on a pin without an access point (DRT-1231),
# on a net that the edit did not touch. The wires of the nets named are destroyed and the route
# is run again, or all signal wires where the message names no pin, which keeps the guides.
proc route_eco {} {
    if {![catch route message]} return
    if {![string match *DRT-1231* $message]} { error $message }
    set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $message] { set pin }]
    set nets [pin_nets $pins]
    if {[llength $nets]} {
        report_line "eco: DRT-1231 on [join $pins], the wires of [llength $nets] nets destroyed and routed again"
    } else {
        set nets [signal_nets]
        report_line "eco: DRT-1231 without a pin named, every signal wire destroyed and routed again"
    }
    destroy_wires $nets
    route
}
