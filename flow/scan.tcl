# SCAN FLOPS
# DFFHQNxN has the scan twin SDFHxN (same QN output, added SE and SI).
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

# Each plain flop is replaced by its scan twin under the same name, with the same nets, and
# SE on the scan enable. SI stays open until the chains are stitched.
proc swap_scan_flops {enable} {
    set enable_net [port_net $enable]
    set swapped 0
    set plain {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set twin [scan_twin [$master getName]]
        if {$twin eq ""} {
            if {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} continue
            lappend plain [$inst getName]
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create [block] [[ord::get_db] findMaster $twin] $name]
        foreach {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    report_line "scan      $swapped flops swapped to scan flops"
    if {[llength $plain]} {
        report_line "scan      [llength $plain] registers have no scan twin: [lrange $plain 0 9]"
    }
    return $swapped
}

proc scan_flops {} {
    lmap inst [[block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else continue
    }
}

# CHAINS BY LOCATION
# Flops are dealt into bands of equal count from south to north, one band a chain. Each band
# is cut into an even number of strips, walked east and west in turn, so that every chain
# starts and ends at the west edge, where the scan ports are.
proc order_chains {flops chains strip_height} {
    set located [lmap inst $flops {
        lassign [$inst getLocation] x y
        list $inst $x $y
    }]
    set located [lsort -integer -index 2 $located]
    set count [llength $located]
    set ordered {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set band [lrange $located $first $last]
        set height [expr {[lindex $band end 2] - [lindex $band 0 2]}]
        set strips [expr {max(2, 2 * round([to_um $height] / (2.0 * $strip_height)))}]
        set size [llength $band]
        set path {}
        for {set strip 0} {$strip < $strips} {incr strip} {
            set part [lrange $band [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
            set direction [expr {$strip % 2 == 0 ? "-increasing" : "-decreasing"}]
            set part [lsort -integer $direction -index 1 $part]
            if {[info exists ::scan_clock_groups] && $::scan_clock_groups} {
                set part [group_by_clock $part $direction]
            }
            lappend path {*}[lmap item $part { lindex $item 0 }]
        }
        lappend ordered $path
    }
    return $ordered
}

# Within a strip, the flops of one clock net (the ungated clock or one clock gate's output) go
# in a run, and the runs in the order of their mean x. A chain that steps between branches of
# the tree at every flop needs a hold buffer at nearly every scan input.
proc group_by_clock {part direction} {
    set groups [dict create]
    foreach item $part {
        set net [[[lindex $item 0] findITerm CLK] getNet]
        dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $item
    }
    set runs [lmap {net items} $groups {
        set sum 0
        foreach item $items { incr sum [lindex $item 1] }
        list [expr {$sum / [llength $items]}] $items
    }]
    set grouped {}
    foreach run [lsort -integer $direction -index 0 $runs] { lappend grouped {*}[lindex $run 1] }
    return $grouped
}

# The scan output port leaves the constant that the RTL tied to it and takes the last flop.
proc connect_scan_out {port net} {
    set bterm [[block] findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_drivers $old
    }
    $bterm connect $net
}

proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} return
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads]} return
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue
        }]
        set outputs [lmap iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
        }]
        if {[llength $outputs] == 0} {
            odb::dbInst_destroy $inst
            foreach input $inputs { remove_dead_drivers $input }
        }
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [string map {\\ {} [ _ ] {}} "[$inst getName]_$pin"]]
        $iterm connect $net
    }
    return $net
}

# A chain leaves the level's own flops for each partition in turn, through a lockup latch
# that is open while the clock is low, so the partition's first flop, on a later branch of the
# tree, still captures the value of the cycle before.
proc thread_partition {chain previous partition lockup_master} {
    set clock [[[[block] findInst $partition] findITerm clk] getNet]
    set latch [odb::dbInst_create [block] [[ord::get_db] findMaster $lockup_master] "scan_lockup_${chain}_$partition"]
    [$latch findITerm CLK] connect $clock
    [$latch findITerm D] connect $previous
    set held [odb::dbNet_create [block] "scan_lockup_${chain}_${partition}_q"]
    [$latch findITerm Q] connect $held
    set scan_in [[[block] findInst $partition] findITerm "scan_in\[$chain\]"]
    set old [$scan_in getNet]
    if {$old ne "NULL"} {
        $scan_in disconnect
        remove_dead_drivers $old
    }
    $scan_in connect $held
    return [output_net [[block] findInst $partition] "scan_out\[$chain\]"]
}

proc stitch_scan_chains {chains strip_height file {partitions {}} {lockup_master {}}} {
    set order [order_chains [scan_flops] $chains $strip_height]
    set channel [open $file w]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set path [lindex $order $chain]
        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $path {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
        puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $path]"
        foreach inst $path { puts $channel "  [$inst getName]" }
        foreach partition $partitions {
            set previous [thread_partition $chain $previous $partition $lockup_master]
            puts $channel "  lockup scan_lockup_${chain}_$partition"
            puts $channel "  partition $partition $chain"
        }
        connect_scan_out "scan_out\[$chain\]" $previous
        lappend lengths [llength $path]
    }
    close $channel
    report_line "scan      $chains chains of [join $lengths {, }] flops[expr {[llength $partitions] ? ", then [join $partitions {, }]" : ""}]"
    return $lengths
}
