# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Their clock pins are taken off before the tree is built, and each is then fed by
# a buffer beside it, copied from the nearest register-tree buffer of its own clock, so that
# it sees the registers' insertion delay.
set sram_clocks {}
foreach inst [instances_of_masters $sram_masters] {
    set iterm [$inst findITerm $sram_clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks $inst $net
    $iterm disconnect
}
report_line "cts       [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# TREE
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none

# SRAMS ON THE REGISTER TREE
# Only the tree's own buffers are followed, never a clock gate, so each SRAM stays on its own
# ungated clock.
proc register_leaves {net} {
    set leaves {}
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} { incr registers; continue }
            if {[$master getName] ni [concat $::clock_buffers $::clock_root_buffer]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set hung 0
foreach {inst root} $sram_clocks {
    set pin [$inst findITerm $sram_clock_pin]
    lassign [$pin getAvgXY] found px py
    set best NULL
    set best_distance Inf
    foreach leaf [register_leaves $root] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL" || [[$driver getMaster] getName] ni $clock_buffers} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "no register-tree buffer found for [$inst getName]" }
    set name "sram_clock_buffer_$hung"
    set buffer [odb::dbInst_create [block] [$best getMaster] $name]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create [block] "sram_clock_$hung"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    report_line [format "cts       %s on a copy of %s, %.1f um away" [$inst getName] [$best getName] [to_um $best_distance]]
    incr hung
}
global_connect
detailed_placement -max_displacement $max_displacement

# SCAN ENABLE
# The scan enable is held by case analysis in both modes, so the placement repair left it
# unbuffered. It gets its buffer tree here, with the other nets that break a limit.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_case_port_nets
detailed_placement -max_displacement $max_displacement
check_placement

estimate_parasitics -placement
report_summary
report_timing_summary
report_clock_skew >> [report_file]
report_clock_skew -hold >> [report_file]
