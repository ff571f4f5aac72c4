set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source $flow_dir/platform.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# INPUTS
# The grade's build folder and constraints (BUILD and SDC_DIR, as the Makefile exports them)
set build_dir [file join $project_dir [setting BUILD build]]
set grade_sdc_dir [file join $project_dir [setting SDC_DIR constraints]]
set grade_suffix [expr {[setting GRADE ""] eq "" ? "" : "_[setting GRADE {}]"}]
set netlist [setting PART_NETLIST $build_dir/esc_codec/final/esc_codec.v]
set spef [setting PART_SPEF $build_dir/esc_codec/final/esc_codec.spef]
set sdc [setting PART_SDC $grade_sdc_dir/esc_codec_func.sdc]
set out_dir [setting OUT $build_dir/flat/alone]
set started [clock milliseconds]
file mkdir $out_dir

# Tables of an earlier run are removed first, so that a failed run leaves none to be read.
foreach name {port_bits_alone.tsv port_slack_alone.rpt} { file delete $out_dir/$name }

foreach file [list $netlist $spef $sdc] {
    if {![file exists $file]} { error "port slack alone: $file is missing" }
}

set scenes {func_ss SS func_ff FF}

set report [open $out_dir/port_slack_alone.rpt w]
proc out {text} {
    puts $::report $text
    puts $text
}

proc stamp {file} {
    format "%d bytes, %s" [file size $file] [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S" -gmt 1]
}

# RUN RECORD
set run_lines {}
lappend run_lines [list part_netlist $netlist [stamp $netlist]]
lappend run_lines [list part_parasitics extracted $spef [stamp $spef]]
lappend run_lines [list part_sdc $sdc [stamp $sdc]]

# LIBRARIES
set vts [concat $design_vts $named_vts]
foreach corner {SS FF} {
    foreach file [cell_libs $corner $vts] { read_liberty $file }
}
foreach file $sram_libs { read_liberty $file }

# DESIGN
set_thread_count 4
read_verilog $netlist
link_design esc_codec

# CONSTRAINTS
# Scenes are made before the SDC, so that its mean clock arrival is taken over both corners.
set_mode func
foreach {name corner} $scenes {
    define_scene $name -mode func -liberty [concat [cell_libs $corner $vts] $sram_libs]
}
set ::clock_tree_built 1
read_sdc -mode func $sdc
set_propagated_clock [all_clocks]
set clock_name [get_name [lindex [all_clocks] 0]]
# The grade's SDC names its reference register, the 1.05 GHz one finds the mean arrival's.
if {[info commands mean_clock_arrival] eq ""} { source /opt/signoff/sdc.tcl }
if {[info exists ::reference_pin]} {
    set outside [list -clock $clock_name -reference_pin [get_pins $::reference_pin]]
} else {
    set outside [at_mean_arrival $clock_name]
}

# PARASITICS
# Read after the SDC, so that its set_load on the outputs is timed with the wires.
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation }

# REFERENCE REGISTER
# The SDC picks its register before the wires are read. Its offset from the mean arrival with
# the wires is recorded, since every budget counts from it.
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    foreach line [split $text \n] {
        if {![string match "($::clock_name ^)*" [string trim $line]]} continue
        if {[regexp {r (\S+):(\S+)} $line -> early late] && [string is double -strict $early] && [string is double -strict $late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "port slack alone: no rising clock arrival at [get_full_name $pin] in $scene"
}

if {[llength $outside] != 4} { error "port slack alone: the SDC's budgets have no reference register (got '$outside')" }
set reference [lindex $outside end]
set offsets {}
foreach {name corner} $scenes {
    set mean [mean_clock_arrival $clock_name $name]
    lappend offsets $name [format %.1f [expr {[clock_arrival $reference $name] - $mean}]]
}
lappend run_lines [list reference_pin [get_full_name $reference]]
lappend run_lines [list reference_offset_ps {*}$offsets]

out "Port slack of esc_codec alone with its own SDC"
foreach line $run_lines { out [format "%-20s %s" [lindex $line 0] [join [lrange $line 1 end] " "]] }
out "Parasitic annotation"
out [string trim $annotation]
out ""

# SKIPPED PORTS
# The SDC runs in a safe interpreter that only records its clock ports and case analysis, so
# that exactly the ports the flat run leaves out are left out here.
proc sdc_held_ports {file} {
    set record [interp create -safe]
    foreach command {create_clock set_case_analysis} { $record alias $command record_sdc $command }
    $record alias get_ports sdc_patterns
    $record eval {proc unknown {args} { return {} }}
    $record eval {proc source {args} { return {} }}
    set ::sdc_records {}
    set channel [open $file]
    $record eval [read $channel]
    close $channel
    interp delete $record
    return $::sdc_records
}
proc sdc_patterns {args} { return [lindex $args end] }
proc record_sdc {command args} { lappend ::sdc_records [list $command [lindex $args end]] }

# SDC port patterns name bus bits as NAME[*]; the brackets are taken literally.
proc sdc_matches {patterns port} {
    foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} { return 1 }
    }
    return 0
}

set clock_ports {}
set held_ports {}
foreach record [sdc_held_ports $sdc] {
    lassign $record command patterns
    if {$command eq "create_clock"} { set clock_ports [concat $clock_ports $patterns] }
    if {$command eq "set_case_analysis"} { set held_ports [concat $held_ports $patterns] }
}

# SLACK QUERIES
# Lines read "(clk ^) r MIN:MAX f MIN:MAX", with --- where a transition has no path, and
# without the clock where no clock reaches the pin. Any other line stops the run.
proc pin_slacks {pin scene} {
    with_output_to_variable text { report_slack -scene $scene -digits 3 $pin }
    set setup ""
    set hold ""
    set lines 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {![regexp {^(?:\(\S+ [\^v]\) )?r (\S+):(\S+) f (\S+):(\S+)$} $line -> rise_early rise_late fall_early fall_late]} {
            error "port slack alone: unparsed report_slack line for [get_full_name $pin] in $scene: '$line'"
        }
        foreach early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
            foreach value [list $early $late] {
                if {$value ne "---" && ![string is double -strict $value]} {
                    error "port slack alone: unparsed slack '$value' for [get_full_name $pin] in $scene"
                }
            }
            if {$early ne "---" && ($hold eq "" || $early < $hold)} { set hold $early }
            if {$late ne "---" && ($setup eq "" || $late < $setup)} { set setup $late }
        }
        incr lines
    }
    if {!$lines} { error "port slack alone: report_slack printed nothing for [get_full_name $pin] in $scene" }
    list $setup $hold
}

proc min_of {values} {
    set values [lmap value $values { if {$value eq ""} continue; set value }]
    if {![llength $values]} { return "" }
    tcl::mathfunc::min {*}$values
}

proc ps {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }

# PORT BITS
# An input is read at the partition's leaf loads of its net, as in the flat run. An output is
# read at the port itself, where the output delay ends the path.
set rows {}
set skipped {}
foreach port_object [get_ports *] {
    set port [get_name $port_object]
    set base [regsub {\[[0-9]+\]$} $port {}]
    if {[sdc_matches $clock_ports $port] || [sdc_matches $held_ports $port]} {
        dict set skipped $base [expr {[sdc_matches $clock_ports $port] ? "clock" : "held by case analysis"}]
        continue
    }
    set direction [get_property $port_object direction]
    if {$direction eq "input"} {
        set receivers [lmap load [get_fanout -from $port_object -pin_levels 1] {
            if {[$load is_top_level_port] || [get_property $load direction] ne "input"} continue
            set load
        }]
    } else {
        set receivers [list $port_object]
    }
    set row [list $port $base $direction [llength $receivers]]
    foreach {name corner} $scenes {
        set setups {}
        set holds {}
        foreach load $receivers {
            lassign [pin_slacks $load $name] setup hold
            lappend setups $setup
            lappend holds $hold
        }
        lappend row [ps [min_of $setups]] [ps [min_of $holds]]
    }
    lappend rows $row
}
set rows [lsort -dictionary -index 0 $rows]
if {![llength $rows]} { error "port slack alone: no port was timed" }

set channel [open $out_dir/port_bits_alone.tsv w]
foreach line $run_lines { puts $channel "# [join $line \t]" }
puts $channel [join {port group direction receivers setup_func_ss hold_func_ss setup_func_ff hold_func_ff} \t]
foreach row $rows { puts $channel [join $row \t] }
close $channel

# SUMMARY
out [format "%-18s %-7s %5s %10s %10s %10s %10s" port dir bits "setup SS" "hold SS" "setup FF" "hold FF"]
set groups {}
foreach row $rows { dict lappend groups [list [lindex $row 1] [lindex $row 2]] $row }
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key base direction
    set group_rows [dict get $groups $key]
    set worst {}
    foreach column {4 5 6 7} {
        lappend worst [ps [min_of [lmap row $group_rows { set value [lindex $row $column]; if {$value eq "-"} continue; set value }]]]
    }
    out [format "%-18s %-7s %5d %10s %10s %10s %10s" $base $direction [llength $group_rows] {*}$worst]
}
foreach {base reason} $skipped { out "$base: not timed here ($reason)" }
out "A dash means that no timed path reaches the receiving pins."
out [format "run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $report
