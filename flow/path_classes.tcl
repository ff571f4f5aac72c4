source [file join [file dirname [info script]] view_session.tcl]

# WORST PATH OF EACH CLASS
# One stage's database of one level, in one mode and corner a session: the worst setup path of
# each class of path, with its logic levels, its wire and cell delay and its SLVT cells. Before
# the tree is built the clocks are ideal and the wires are estimated from the placement; the
# final layout is timed with its SPEF.
set out $::env(OUT)
file mkdir [file dirname $out]
file delete $out.tsv
set number [lindex [split [file tail [file rootname $::env(INPUT)]] _] 0]
if {[file tail [file dirname $::env(INPUT)]] eq "final"} { set number 99 }
if {![string is integer -strict $number]} { error "path_classes: no stage number in $::env(INPUT)" }

read_corner
set_thread_count $threads
if {$number < 8} { set ::clock_tree_built 0 }
source $rc_script
if {[info exists clock_wire_layer]} { set_wire_rc -clock -layer $clock_wire_layer }
read_sdc $sdc_dir/${level}_$mode.sdc
set spef [file rootname $::env(INPUT)].spef
if {$number >= 11 && [file exists $spef]} {
    read_spef $spef
    set parasitics spef
} elseif {$number >= 11} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics placement
}
if {$number >= 8} {
    foreach clock [all_clocks] { set_propagated_clock $clock }
}

# CLASSES
# Name, then the -from, -through or -to arguments of the search. A class that finds no path
# stops the run, so that a renamed register can't drop a class unseen.
proc pins_of {cells direction {scan 0}} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == $direction"] {
        set name [get_property $pin lib_pin_name]
        if {$name in {clk scan_en}} continue
        if {[string match scan_* $name] == $scan} { lappend found $pin }
    }
    return $found
}
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {$level eq "esc_codec"} {
    set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] eq "clk"} continue; set port }]
    set classes [list \
        "lane loop stage 1"        [list -to [get_cells {*u_lane.update_*}]] \
        "lane loop stage 2"        [list -from [get_cells {*u_lane.update_*}]] \
        "SRAM read"                [list -from $srams] \
        "SRAM address and write"   [list -to $srams] \
        "partition inputs"         [list -from $data_inputs] \
        "partition outputs"        [list -to [all_outputs]] \
        "any"                      {}]
} else {
    set codecs [get_cells {u_codec*}]
    set spine_registers [lmap cell [all_registers -cells] { if {[string match u_codec* [get_full_name $cell]]} continue; set cell }]
    set classes [list \
        "host inputs"              [list -from [get_ports {host_in_valid host_in_data* host_in_first host_in_last host_out_ready rst_n}]] \
        "host outputs"             [list -to [get_ports {host_in_ready host_in_credit* host_out_valid host_out_data* host_out_first host_out_last}]] \
        "spine to partitions"      [list -from $spine_registers -through [pins_of $codecs input]] \
        "partitions to spine"      [list -through [pins_of $codecs output] -to $spine_registers] \
        "scan chains across edges" [list -through [concat [pins_of $codecs input 1] [pins_of $codecs output 1]]] \
        "spine internal"           [list -from $spine_registers -to $spine_registers] \
        "channel inputs"           [list -from [get_ports {chan_tx*_ready chan_rx*_valid chan_rx*_data* chan_rx*_first chan_rx*_last}]] \
        "channel outputs"          [list -to [get_ports {chan_tx*_valid chan_tx*_data* chan_tx*_first chan_tx*_last chan_rx*_ready}]] \
        "any"                      {}]
}

proc path_figures {path_end} {
    set points [get_property $path_end points]
    set levels 0
    set wire 0.0
    set slvt 0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![$pin is_driver]} {
            set wire [expr {$wire + $arrival - $previous}]
        }
        if {[$pin is_driver] && $previous ne ""} {
            incr levels
            if {[string match *_SL [get_property [$pin instance] ref_name]]} { incr slvt }
        }
        set previous $arrival
    }
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set end [get_full_name [get_property [lindex $points end] pin]]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    list [get_property $path_end slack] $levels $wire [expr {$data - $wire}] $slvt $start $end
}

set channel [open $out.tsv w]
puts $channel "# level\t$level"
puts $channel "# database\t$::env(INPUT)"
puts $channel "# mode\t$mode"
puts $channel "# corner\t$corner"
puts $channel "# parasitics\t$parasitics"
puts $channel "class\tslack_ps\tlevels\twire_ps\tcells_ps\tslvt_cells\tstartpoint\tendpoint"
foreach {name arguments} $classes {
    set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$arguments]
    if {![llength $ends]} { error "path_classes: no path of the class '$name'" }
    lassign [path_figures [lindex $ends 0]] slack levels wire cells slvt start end
    puts $channel [format "%s\t%.1f\t%d\t%.1f\t%.1f\t%d\t%s\t%s" $name $slack $levels $wire $cells $slvt $start $end]
    puts [format "path class %-24s %8.1f ps %3d levels, wire %6.1f ps, cells %6.1f ps, %2d SLVT" \
        $name $slack $levels $wire $cells $slvt]
}
close $channel
