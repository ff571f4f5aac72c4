source [file join [file dirname [info script]] view_session.tcl]

# SRAM CLOCK-GATE ENABLES
# Worst setup and hold slack into the enable of each SRAM's clock gate, on one stage's
# database, one mode and corner a session. Before the tree is built the clocks are ideal;
# from the tree stage on they are propagated. The routed database is timed with its SPEF.
set out $::env(OUT)
source $flow_dir/$level/settings/8_cts.tcl
file mkdir [file dirname $out]
# A stage's database is named after its number; the final stage's copy lies in final/.
set number [lindex [split [file tail [file rootname $::env(INPUT)]] _] 0]
if {[file tail [file dirname $::env(INPUT)]] eq "final"} { set number 99 }
if {![string is integer -strict $number]} { error "sram_enable_slack: no stage number in $::env(INPUT)" }

read_corner
set_thread_count $threads
if {$number < 8} { set ::clock_tree_built 0 }
source $rc_script
if {[info exists clock_wire_layer]} { set_wire_rc -clock -layer $clock_wire_layer }
read_sdc $sdc_dir/${level}_$mode.sdc
set spef [file rootname $::env(INPUT)].spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics spef
} else {
    estimate_parasitics -placement
    set parasitics placement
}
if {$number >= 8} { set_propagated_clock [all_clocks] }

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return NULL
}

proc slack_ps {paths} {
    if {![llength $paths]} { return none }
    set value [get_property [lindex $paths 0] slack]
    if {abs($value) > 1e20} { return none }
    return [format %.1f $value]
}

set rows {}
set worst_setup Inf
set worst_hold Inf
foreach inst [lsort [instances_of_masters $sram_masters]] {
    # The gate drives the SRAM's clock pin, or the buffer that the tree stage put between them.
    set gate [driver_of [$inst findITerm $sram_clock_pin]]
    if {$gate ne "NULL" && ![string match ICG* [[$gate getMaster] getName]]} {
        set gate [driver_of [$gate findITerm A]]
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "sram_enable_slack: no clock gate found for [$inst getName]"
    }
    set enable "[$gate getName]/ENA"
    set setup_paths [find_timing_paths -to [get_pins $enable] -path_delay max]
    set hold_paths [find_timing_paths -to [get_pins $enable] -path_delay min]
    set setup [slack_ps $setup_paths]
    set hold [slack_ps $hold_paths]
    if {$setup eq "none" || $hold eq "none"} { error "sram_enable_slack: $enable is not timed" }
    set start [get_full_name [get_property [lindex $setup_paths 0] startpoint]]
    lappend rows [format "%s\t%s\t%s\t%s\t%s" [plain_name $inst] [plain_name $gate] $setup $hold $start]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
}
if {![llength $rows]} { error "sram_enable_slack: no SRAM found" }

set channel [open $out w]
puts $channel "# level\t$level"
puts $channel "# stage\t[file tail [file rootname $::env(INPUT)]]"
puts $channel "# mode\t$mode"
puts $channel "# corner\t$corner"
puts $channel "# clocks\t[expr {$number < 8 ? {ideal} : {propagated}}]"
puts $channel "# parasitics\t$parasitics"
puts $channel "sram\tgate\tsetup_ps\thold_ps\tsetup_startpoint"
puts $channel [join $rows \n]
close $channel
puts [format "sram enables %s %s %s: %d gates, worst setup %.1f ps, worst hold %.1f ps" \
    [file tail [file rootname $::env(INPUT)]] $mode $corner [llength $rows] $worst_setup $worst_hold]
