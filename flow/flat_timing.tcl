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
set top_netlist [setting TOP_NETLIST $build_dir/chiffchaff_esc/final/chiffchaff_esc.v]
set top_source [setting TOP_SOURCE "final netlist"]
set top_spef [setting TOP_SPEF $build_dir/chiffchaff_esc/final/chiffchaff_esc.spef]
set part_netlist [setting PART_NETLIST $build_dir/esc_codec/final/esc_codec.v]
set part_spef [setting PART_SPEF $build_dir/esc_codec/final/esc_codec.spef]
set out_dir [setting OUT $build_dir/flat]
set top_sdc_dir $grade_sdc_dir
set part_sdc [setting PART_SDC $grade_sdc_dir/esc_codec_func.sdc]
set part_toml [setting PART_TOML $project_dir/signoff/esc_codec$grade_suffix.toml]
set skew_modes {func}
file mkdir $out_dir

# Tables of an earlier run are removed first, so that a failed run leaves none to be read.
foreach name {flat_timing.rpt summary.tsv ports.tsv port_bits.tsv port_clock_bits.tsv port_clocks.tsv insertion.tsv internal.tsv
        port_arcs.tsv} {
    file delete $out_dir/$name
}

foreach file [list $top_netlist $part_netlist $part_sdc $part_toml] {
    if {![file exists $file]} { error "flat timing: $file is missing" }
}

# The four places of the partition in the top floorplan
set contexts {
    u_codec0 {south-east R0 near}
    u_codec1 {south-west MY near}
    u_codec2 {north-east R0 far}
    u_codec3 {north-west MY far}
}
set instances [dict keys $contexts]

set scenes {}
foreach mode {func shift} {
    foreach corner {SS FF} { lappend scenes [list ${mode}_[string tolower $corner] $mode $corner] }
}

set report_path $out_dir/flat_timing.rpt
set report [open $report_path w]
proc out {text} {
    puts $::report $text
    puts $text
}

proc stamp {file} {
    if {![file exists $file]} { return "missing" }
    format "%d bytes, %s" [file size $file] [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S" -gmt 1]
}

# RUN RECORD
# Every table file starts with the same lines, so that a reader can tell which layouts were timed.
set run_lines {}
lappend run_lines [list top_netlist $top_netlist [stamp $top_netlist]]
lappend run_lines [list top_source $top_source]
lappend run_lines [list part_netlist $part_netlist [stamp $part_netlist]]
if {[file exists $top_spef]} {
    lappend run_lines [list top_parasitics extracted $top_spef [stamp $top_spef]]
} else {
    lappend run_lines [list top_parasitics none "$top_spef is missing, so the top's nets carry pin loads only and no wire"]
}
if {[file exists $part_spef]} {
    lappend run_lines [list part_parasitics extracted $part_spef [stamp $part_spef]]
} else {
    lappend run_lines [list part_parasitics none "$part_spef is missing, so the partitions' nets carry pin loads only and no wire"]
}
lappend run_lines [list instances {*}$instances]

proc write_table {name header rows} {
    set channel [open $::out_dir/$name w]
    foreach line $::run_lines { puts $channel "# [join $line \t]" }
    puts $channel [join $header \t]
    foreach row $rows { puts $channel [join $row \t] }
    close $channel
}

out "Flat timing of chiffchaff_esc with four esc_codec instances"
foreach line $run_lines { out [format "%-16s %s" [lindex $line 0] [join [lrange $line 1 end] " "]] }
out ""

# LIBRARIES
# Both corners are read in one session, each scene naming its own files. The SRAMs have one
# typical view, which serves both corners.
set vts [concat $design_vts $named_vts]
foreach corner {SS FF} {
    foreach file [cell_libs $corner $vts] { read_liberty $file }
}
foreach file $sram_libs { read_liberty $file }

# DESIGN
# Each instance of the partition is linked to the same netlist, with no abstract in between.
set_thread_count 4
read_verilog $top_netlist
read_verilog $part_netlist
link_design -hier chiffchaff_esc

# CONSTRAINTS
# The top's SDC is read with the tree built. Modes and scenes are made first, so that the SDC
# finds every corner when it takes the mean clock arrival.
set clock_tree_built 1

# PARASITICS FOR THE REFERENCE
# Read once the scenes exist, since a file serves only the corners that are defined when it
# is read: read before them, the SS and FF scenes kept bare wires inside the partitions, which
# read 34 ps better setup and 40 ps worse hold there than the partition's own sign-off. They
# are read before the SDC too, so that the register it takes as the mean clock arrival is
# chosen with the wires' delays: chosen without, it lay 45 ps after the spine's mean at SS.
proc read_parasitics {} {
    if {[file exists $::top_spef]} { read_spef $::top_spef }
    if {[file exists $::part_spef]} {
        foreach inst $::instances { read_spef -path $inst $::part_spef }
    }
}

# TOP PORT REFERENCE
# The top's port budgets count from the mean clock arrival at the spine's registers, as in the
# top's own sign-off, where the partitions are macros. Flat, the partitions' registers would
# move that mean about 150 ps later, so after the SDC helper is sourced its mean is taken over
# the spine's registers only.
proc in_partition {pin} {
    set name [get_full_name $pin]
    foreach inst $::instances { if {[string match "$inst/*" $name]} { return 1 } }
    return 0
}
proc spine_mean_arrival {clock} {
    set gaps {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set spine [dict filter $pins script {pin time} { expr {![in_partition $pin]} }]
        if {![dict size $spine]} continue
        set mean [expr {[tcl::mathop::+ {*}[dict values $spine]] / [dict size $spine]}]
        dict set ::top_reference_means $corner [list [dict size $spine] [dict size $pins] $mean]
        dict for {pin time} $spine { dict lappend gaps $pin [expr {abs($time - $mean)}] }
    }
    if {![dict size $gaps]} { return [list -clock $clock] }
    set ranked [lmap {pin values} $gaps { list [tcl::mathfunc::max {*}$values] [get_full_name $pin] $pin }]
    set ::top_reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}
rename source source_file
proc source {args} {
    set result [uplevel 1 [list source_file {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
        if {[info commands ::clock_arrival::sinks] eq ""} { error "flat timing: the SDC helper has no clock_arrival::sinks" }
        proc ::at_mean_arrival {clock} { spine_mean_arrival $clock }
    }
    return $result
}
foreach mode {func shift} { set_mode $mode }
foreach scene $scenes {
    lassign $scene name mode corner
    define_scene $name -mode $mode -liberty [concat [cell_libs $corner $vts] $sram_libs]
}
read_parasitics
foreach mode {func shift} {
    read_sdc -mode $mode $top_sdc_dir/chiffchaff_esc_$mode.sdc
}
rename source {}
rename source_file source
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# PARASITICS
# Read again after the SDC, whose port loads are timed wrongly until the files are read anew.
read_parasitics

set clock_name [get_name [lindex [all_clocks] 0]]
set_mode func

# A top without its clock tree shows as a clock port that drives the registers itself.
set clock_port [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set clock_loads 0
foreach pin [get_fanout -from $clock_port -pin_levels 1] {
    if {[sta::object_type $pin] eq "Pin" && [get_property $pin direction] eq "input"} { incr clock_loads }
}
lappend run_lines [list top_clock_loads $clock_loads "pins on the net of the clock port [get_full_name $clock_port]"]
out "top_clock_loads  $clock_loads pins on the net of the clock port [get_full_name $clock_port]"
if {[info exists top_reference_pin]} {
    out "port delays      count from $top_reference_pin, the spine register nearest the spine's mean clock arrival"
    dict for {corner values} $top_reference_means {
        lassign $values spine all mean
        out [format "                 %s: %d spine registers of %d, mean %.1f ps" $corner $spine $all $mean]
    }
} elseif {[info exists ::reference_pin]} {
    out "port delays      count from $::reference_pin, the register that the top's SDC names"
} else {
    out "port delays      count from the clock edge, since no spine register has a propagated clock arrival"
}

with_output_to_variable annotation { report_parasitic_annotation }
out "Parasitic annotation"
out [string trim $annotation]
out ""

# SUMMARY
out [format "%-9s %10s %12s %10s %12s %8s %8s" scene "WNS ps" "TNS ps" "hold ps" "hold TNS" "setup" "hold"]
set summary_rows {}
foreach scene $scenes {
    set name [lindex $scene 0]
    set wns [worst_slack -max -scene $name]
    set tns [total_negative_slack -max -scene $name]
    set whs [worst_slack -min -scene $name]
    set ths [total_negative_slack -min -scene $name]
    # A lockup latch that borrows shows a slack of exactly zero, which is met.
    set setup_failures [llength [find_timing_paths -path_delay max -scenes $name -slack_max -0.005 -group_path_count 100000 -endpoint_path_count 1]]
    set hold_failures [llength [find_timing_paths -path_delay min -scenes $name -slack_max -0.005 -group_path_count 100000 -endpoint_path_count 1]]
    out [format "%-9s %10.1f %12.1f %10.1f %12.1f %8d %8d" $name $wns $tns $whs $ths $setup_failures $hold_failures]
    lappend summary_rows [list $name [format %.2f $wns] [format %.2f $tns] [format %.2f $whs] [format %.2f $ths] $setup_failures $hold_failures]
    report_checks -path_delay max -scenes $name -group_path_count 20 -format end > $out_dir/paths_$name.rpt
    report_checks -path_delay min -scenes $name -group_path_count 20 -format end >> $out_dir/paths_$name.rpt
    report_checks -path_delay max -scenes $name -fields {slew cap fanout} >> $out_dir/paths_$name.rpt
    report_checks -path_delay min -scenes $name -fields {slew cap fanout} >> $out_dir/paths_$name.rpt
}
write_table summary.tsv {scene wns_ps tns_ps hold_ps hold_tns_ps setup_endpoints_failing hold_endpoints_failing} $summary_rows
out "Setup and hold counts are failing endpoints. Worst paths are in paths_SCENE.rpt."
out ""

# PARTITION BUDGETS
# The partition's SDC is run in an interpreter of its own, in which the constraint commands only
# record what they are given, so the budgets are read exactly as the partition's flow reads them.
proc sdc_budgets {file} {
    set record [interp create -safe]
    foreach command {create_clock set_case_analysis set_input_delay set_output_delay} {
        $record alias $command record_sdc $command
    }
    $record alias get_ports sdc_patterns
    $record alias at_mean_arrival sdc_at_mean_arrival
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
proc sdc_at_mean_arrival {clock} { return [list -clock $clock] }
proc record_sdc {command args} {
    set value ""
    set bound ""
    for {set i 0} {$i < [llength $args] - 1} {incr i} {
        set word [lindex $args $i]
        if {$word in {-max -min}} { set bound [string range $word 1 end] }
        if {$word eq "-period" || [string is double -strict $word]} { set value $word }
    }
    lappend ::sdc_records [list $command $bound $value [lindex $args end]]
}

# SDC port patterns name bus bits as NAME[*]; the brackets are taken literally.
proc sdc_matches {patterns port} {
    foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} { return 1 }
    }
    return 0
}

# Reads the [[timing.port]] tables of the sign-off configuration and the files it includes.
proc toml_ports {file} {
    set entries {}
    set table ""
    set entry {}
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    foreach line [concat $lines {{[[end]]}}] {
        if {[regexp {^\s*\[\[?([^\]]+)\]\]?} $line -> name]} {
            if {$table eq "timing.port" && [dict size $entry]} { lappend entries $entry }
            set table [string trim $name]
            set entry {}
            continue
        }
        if {![regexp {^\s*([A-Za-z_]+)\s*=\s*(.*)$} $line -> key value]} continue
        if {$table eq "" && $key eq "include"} {
            regexp {"([^"]*)"} $value -> included
            set entries [concat $entries [toml_ports $::project_dir/$included]]
        }
        if {$table ne "timing.port"} continue
        switch $key {
            name { regexp {"([^"]*)"} $value -> text; dict set entry name $text }
            modes { dict set entry modes [regexp -all -inline {[A-Za-z_]+} [lindex [split $value #] 0]] }
            input_ns - output_ns {
                dict set entry $key [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+} [lindex [split $value #] 0]]
            }
        }
    }
    return $entries
}

# The tightest entry binds: "*" sets the budget and a named entry can only tighten it.
proc toml_budget {entries port direction mode} {
    set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
    set low ""
    set high ""
    foreach entry $entries {
        if {![dict exists $entry $key]} continue
        if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} continue
        if {![string match [dict get $entry name] $port]} continue
        lassign [dict get $entry $key] min max
        set min [expr {1000.0 * $min}]
        set max [expr {1000.0 * $max}]
        if {$low eq "" || $min < $low} { set low $min }
        if {$high eq "" || $max > $high} { set high $max }
    }
    if {$low eq ""} { return {- -} }
    list [format %.0f $low] [format %.0f $high]
}

proc sdc_budget {records port direction} {
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    set budget {min - max -}
    foreach record $records {
        lassign $record name bound value patterns
        if {$name ne $command || ![sdc_matches $patterns $port]} continue
        foreach side [expr {$bound eq "" ? {min max} : $bound}] { dict set budget $side [format %.0f $value] }
    }
    list [dict get $budget min] [dict get $budget max]
}

set sdc_records [sdc_budgets $part_sdc]
set toml_entries [toml_ports $part_toml]
set clock_ports {}
set held_ports {}
foreach record $sdc_records {
    lassign $record name bound value patterns
    if {$name eq "create_clock"} { set clock_ports [concat $clock_ports $patterns] }
    if {$name eq "set_case_analysis"} { set held_ports [concat $held_ports $patterns] }
}

# SLACK AND ARRIVAL QUERIES
# report_slack and report_arrival are the public way to read one scene at one pin. Their lines
# read "(clk ^) r MIN:MAX f MIN:MAX", with --- where a transition has no path.
proc pin_slacks {pin scene} {
    with_output_to_variable text { report_slack -scene $scene -digits 3 $pin }
    set setup ""
    set hold ""
    foreach {all early late} [regexp -all -inline {[rf] (\S+):(\S+)} $text] {
        if {[string is double -strict $early] && ($hold eq "" || $early < $hold)} { set hold $early }
        if {[string is double -strict $late] && ($setup eq "" || $late < $setup)} { set setup $late }
    }
    list $setup $hold
}

proc clock_arrival {pin scene} {
    set key [list $pin $scene]
    if {[dict exists $::arrival_cache $key]} { return [dict get $::arrival_cache $key] }
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set result {}
    foreach line [split $text \n] {
        if {![string match "($::clock_name ^)*" [string trim $line]]} continue
        foreach {all early late} [regexp -all -inline {[rf] (\S+):(\S+)} $line] {
            if {[string is double -strict $early] && [string is double -strict $late]} {
                set result [list [expr {($early + $late) / 2.0}] $early $late]
                break
            }
        }
    }
    dict set ::arrival_cache $key $result
    return $result
}
set arrival_cache {}

proc inside {pin inst} { string match "$inst/*" [get_full_name $pin] }

proc top_port {object} { expr {[sta::object_type $object] eq "Port"} }

proc load_pin {pin} {
    if {[top_port $pin]} { return [expr {[get_property $pin direction] eq "output"}] }
    expr {[get_property $pin direction] eq "input"}
}

# Clock pins of the registers, latches and clock gates behind data pins. A top port has none.
proc clock_pins_of {pins} {
    set found {}
    foreach pin $pins {
        if {[top_port $pin]} continue
        if {[get_property $pin is_register_clock]} { lappend found $pin; continue }
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $clock_pin direction] eq "input" && [get_property $clock_pin is_clock]} { lappend found $clock_pin }
        }
    }
    lsort -unique $found
}

proc min_of {values} {
    set values [lmap value $values { if {$value eq ""} continue; set value }]
    if {![llength $values]} { return "" }
    tcl::mathfunc::min {*}$values
}

proc max_of {values} {
    set values [lmap value $values { if {$value eq ""} continue; set value }]
    if {![llength $values]} { return "" }
    tcl::mathfunc::max {*}$values
}

proc ps {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }

# PORT BITS
# A port's slack is the worst slack at the leaf pins just across the boundary on its receiving
# side: the partition's loads for an input, the top's loads for an output. Every path through the
# port passes one of them, and no other path does.
set bit_rows {}
set clock_rows {}
set side_pins {}
set insertion_rows {}
set port_reached {}
set skipped {}
foreach hier_pin [get_pins u_codec0/*] {
    set port [get_name $hier_pin]
    set base [regsub {\[[0-9]+\]$} $port {}]
    if {[sdc_matches $clock_ports $port] || [sdc_matches $held_ports $port]} {
        dict set skipped $base [expr {[sdc_matches $clock_ports $port] ? "clock" : "held by case analysis"}]
        continue
    }
    set direction [get_property $hier_pin direction]
    foreach inst $instances {
        set pin [get_pins $inst/$port]
        set forward [get_fanout -from $pin -pin_levels 1]
        if {$direction eq "input"} {
            set receivers [lmap load $forward { if {[inside $load $inst] && [load_pin $load]} { set load } else continue }]
        } else {
            set receivers [lmap load $forward { if {![inside $load $inst] && [load_pin $load]} { set load } else continue }]
        }
        set row [list $inst $port $base $direction [llength $receivers]]
        foreach scene $scenes {
            set name [lindex $scene 0]
            set setups {}
            set holds {}
            foreach load $receivers {
                lassign [pin_slacks $load $name] setup hold
                lappend setups $setup
                lappend holds $hold
            }
            lappend row [ps [min_of $setups]] [ps [min_of $holds]]
        }
        lappend bit_rows $row

        # Registers on both sides of the boundary
        set launch [clock_pins_of [get_fanin -to $pin -startpoints_only]]
        set reached [get_fanout -from $pin -endpoints_only]
        set capture [clock_pins_of $reached]
        if {$direction eq "input"} {
            foreach item $reached { dict set port_reached [get_full_name $item] 1 }
            set capture [lmap item $capture { if {[inside $item $inst]} { set item } else continue }]
        } else {
            set launch [lmap item $launch { if {[inside $item $inst]} { set item } else continue }]
            set capture [lmap item $capture { if {![inside $item $inst]} { set item } else continue }]
        }
        dict lappend side_pins [list $inst [expr {$direction eq "input" ? "top" : "part"}]] {*}$launch
        dict lappend side_pins [list $inst [expr {$direction eq "input" ? "part" : "top"}]] {*}$capture
        foreach mode $skew_modes {
            foreach corner {SS FF} {
                set name ${mode}_[string tolower $corner]
                set launch_times [lmap item $launch { set time [lindex [clock_arrival $item $name] 0]; if {$time eq ""} continue; set time }]
                set capture_times [lmap item $capture { set time [lindex [clock_arrival $item $name] 0]; if {$time eq ""} continue; set time }]
                set skew_low ""
                set skew_high ""
                if {[llength $launch_times] && [llength $capture_times]} {
                    set skew_low [expr {[min_of $capture_times] - [max_of $launch_times]}]
                    set skew_high [expr {[max_of $capture_times] - [min_of $launch_times]}]
                }
                lappend clock_rows [list $inst $port $base $direction $name \
                    [llength $launch] [ps [min_of $launch_times]] [ps [max_of $launch_times]] \
                    [llength $capture] [ps [min_of $capture_times]] [ps [max_of $capture_times]] \
                    [ps $skew_low] [ps $skew_high]]
            }
        }
    }
}
set scene_columns [concat {*}[lmap scene $scenes { list setup_[lindex $scene 0] hold_[lindex $scene 0] }]]
write_table port_bits.tsv [concat {instance port group direction receivers} $scene_columns] $bit_rows
write_table port_clock_bits.tsv {instance port group direction scene launch_registers launch_min_ps launch_max_ps
    capture_registers capture_min_ps capture_max_ps skew_min_ps skew_max_ps} $clock_rows

# PORT BUDGET TABLE
# Bits are grouped by port name, and each group shows its worst bit. Setup is read at SS, hold
# at the worse of SS and FF, in the functional mode, where the budgets apply.
proc worst_bit {rows column} {
    set best ""
    set bit "-"
    foreach row $rows {
        set value [lindex $row $column]
        if {$value eq "-"} continue
        if {$best eq "" || $value < $best} {
            set best $value
            set bit [lindex $row 1]
        }
    }
    list [expr {$best eq "" ? "-" : $best}] $bit
}

set groups {}
foreach row $bit_rows { dict lappend groups [list [lindex $row 2] [lindex $row 3]] $row }
set columns [dict create]
set index 5
foreach scene $scenes {
    dict set columns setup_[lindex $scene 0] $index
    dict set columns hold_[lindex $scene 0] [expr {$index + 1}]
    incr index 2
}

set budget_rows {}
out "Port budgets against flat slack, functional mode, ps (setup at SS, hold at the worse of SS and FF)"
out [format "%-18s %-4s %4s %11s %11s  %-9s %9s %9s %-28s %-28s" port dir bits "SDC min/max" "toml min/max" instance \
    "setup" "hold" "worst setup bit" "worst hold bit"]
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key base direction
    set rows [dict get $groups $key]
    lassign [sdc_budget $sdc_records [lindex [lindex $rows 0] 1] $direction] sdc_min sdc_max
    lassign [toml_budget $toml_entries $base $direction func] toml_min toml_max
    foreach inst $instances {
        set own [lmap row $rows { if {[lindex $row 0] eq $inst} { set row } else continue }]
        lassign [worst_bit $own [dict get $columns setup_func_ss]] setup setup_bit
        lassign [worst_bit $own [dict get $columns hold_func_ss]] hold_ss hold_ss_bit
        lassign [worst_bit $own [dict get $columns hold_func_ff]] hold_ff hold_ff_bit
        set hold $hold_ss
        set hold_bit $hold_ss_bit
        if {$hold_ff ne "-" && ($hold eq "-" || $hold_ff < $hold)} {
            set hold $hold_ff
            set hold_bit $hold_ff_bit
        }
        set shift_setup [lindex [worst_bit $own [dict get $columns setup_shift_ss]] 0]
        set shift_hold [min_of [lmap value [list [lindex [worst_bit $own [dict get $columns hold_shift_ss]] 0] \
            [lindex [worst_bit $own [dict get $columns hold_shift_ff]] 0]] { if {$value eq "-"} continue; set value }]]
        lappend budget_rows [list $base $direction [llength $own] $sdc_min $sdc_max $toml_min $toml_max $inst \
            [dict get $contexts $inst] $setup $setup_bit $hold $hold_bit $shift_setup [ps $shift_hold]]
        out [format "%-18s %-4s %4d %11s %11s  %-9s %9s %9s %-28s %-28s" $base [string range $direction 0 2] [llength $own] \
            $sdc_min/$sdc_max $toml_min/$toml_max $inst $setup $hold $setup_bit $hold_bit]
    }
}
write_table ports.tsv {port direction bits sdc_min_ps sdc_max_ps toml_min_ps toml_max_ps instance context
    setup_ps worst_setup_bit hold_ps worst_hold_bit shift_setup_ps shift_hold_ps} $budget_rows
foreach {base reason} $skipped { out "$base: not budgeted here ($reason)" }
out "A dash means that no timed path crosses the port in that check."
out ""

# PORT REGISTER CLOCKS
# Arrivals are the clock's rising edge at each register clock pin, midway between the early and
# late arrival, as the sign-off port skew takes them. Skew is capture minus launch, across the
# boundary, over every pair of registers that one port bit joins.
set clock_groups {}
foreach row $clock_rows { dict lappend clock_groups [list [lindex $row 2] [lindex $row 0] [lindex $row 3] [lindex $row 4]] $row }
set skew_rows {}
out "Clock arrival at port registers and skew across the boundary, ps"
out [format "%-9s %-18s %-4s %-8s %5s %15s %5s %15s %17s" instance port dir scene "top" "top arrival" "part" \
    "part arrival" "skew min/max"]
foreach key [lsort -dictionary [dict keys $clock_groups]] {
    lassign $key base inst direction name
    set rows [dict get $clock_groups $key]
    set values {}
    foreach column {6 7 9 10 11 12} {
        dict set values $column [lmap row $rows { set value [lindex $row $column]; if {$value eq "-"} continue; set value }]
    }
    set launch_count [tcl::mathop::+ {*}[lmap row $rows { lindex $row 5 }]]
    set capture_count [tcl::mathop::+ {*}[lmap row $rows { lindex $row 8 }]]
    set launch_range [list [ps [min_of [dict get $values 6]]] [ps [max_of [dict get $values 7]]]]
    set capture_range [list [ps [min_of [dict get $values 9]]] [ps [max_of [dict get $values 10]]]]
    set skew_range [list [ps [min_of [dict get $values 11]]] [ps [max_of [dict get $values 12]]]]
    if {$direction eq "input"} {
        lassign [list $launch_count $launch_range $capture_count $capture_range] top_count top_range part_count part_range
    } else {
        lassign [list $capture_count $capture_range $launch_count $launch_range] top_count top_range part_count part_range
    }
    lappend skew_rows [list $inst [dict get $contexts $inst] $base $direction $name $top_count {*}$top_range \
        $part_count {*}$part_range {*}$skew_range]
    out [format "%-9s %-18s %-4s %-8s %5d %15s %5d %15s %17s" $inst $base [string range $direction 0 2] $name \
        $top_count [join $top_range /] $part_count [join $part_range /] [join $skew_range /]]
}
write_table port_clocks.tsv {instance context port direction scene top_registers top_min_ps top_max_ps
    part_registers part_min_ps part_max_ps skew_min_ps skew_max_ps} $skew_rows
out "Register counts add up over the bits of a port. A dash in the skew means that one side has no"
out "register, such as a channel port that goes straight to a die pin."
out ""

# INSERTION
out "Mean clock arrival at the port registers of each side, ps"
out [format "%-9s %-8s %6s %10s %6s %10s %10s" instance scene top mean partition mean difference]
foreach inst $instances {
    foreach mode $skew_modes {
        foreach corner {SS FF} {
            set name ${mode}_[string tolower $corner]
            set means {}
            foreach side {top part} {
                set pins [expr {[dict exists $side_pins [list $inst $side]] ? [lsort -unique [dict get $side_pins [list $inst $side]]] : {}}]
                set times [lmap pin $pins { set value [clock_arrival $pin $name]; if {![llength $value]} continue; lindex $value 0 }]
                lappend means [llength $times] [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : ""}]
            }
            lassign $means top_count top_mean part_count part_mean
            set difference [expr {$top_mean ne "" && $part_mean ne "" ? $part_mean - $top_mean : ""}]
            lappend insertion_rows [list $inst $name $top_count [ps $top_mean] $part_count [ps $part_mean] [ps $difference]]
            out [format "%-9s %-8s %6d %10s %6d %10s %10s" $inst $name $top_count [ps $top_mean] $part_count [ps $part_mean] [ps $difference]]
        }
    }
}
write_table insertion.tsv {instance scene top_registers top_mean_ps part_registers part_mean_ps difference_ps} $insertion_rows
out ""

# INTERNAL PATHS
# Paths that start and end inside one instance, at the endpoints that no input port reaches.
# The partition's own sign-off times the same paths alone, so the two can be compared.
set internal_rows {}
out "Worst slack at the partition's internal endpoints, ps"
out [format "%-9s %-9s %9s %9s %9s" instance scene endpoints setup hold]
set data_pins [all_registers -data_pins]
foreach inst $instances {
    set endpoints [lmap pin $data_pins {
        set name [get_full_name $pin]
        if {![string match "$inst/*" $name] || [dict exists $port_reached $name]} continue
        set pin
    }]
    foreach scene $scenes {
        set name [lindex $scene 0]
        set setups {}
        set holds {}
        foreach pin $endpoints {
            lassign [pin_slacks $pin $name] setup hold
            lappend setups $setup
            lappend holds $hold
        }
        set row [list $inst $name [llength $endpoints] [ps [min_of $setups]] [ps [min_of $holds]]]
        lappend internal_rows $row
        out [format "%-9s %-9s %9d %9s %9s" {*}$row]
    }
}
write_table internal.tsv {instance scene endpoints setup_ps hold_ps} $internal_rows
out ""

# CLOCK PIN SLEW
# Judged only where the top's SDC sets a clock-path transition limit; the largest slew at a port
# register's clock pin is listed in any case.
set clock_limit ""
foreach mode {func shift} {
    set channel [open $top_sdc_dir/chiffchaff_esc_$mode.sdc]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} { set clock_limit $line }
    }
    close $channel
}
set slews {}
dict for {key value} $arrival_cache {
    lappend slews [get_property [lindex $key 0] slew_max]
}
out [format "clock pin slew  largest %s ps over %d port register clock pins (all scenes)" [ps [max_of $slews]] [llength $slews]]
if {$clock_limit eq ""} {
    out "clock pin slew  not judged: the SDC sets no set_max_transition -clock_path"
} else {
    foreach scene $scenes {
        with_output_to_variable text { report_check_types -max_slew -violators -scenes [lindex $scene 0] }
        out "clock pin slew  [lindex $scene 0] against '$clock_limit'"
        out [string trim $text]
    }
}
close $report

# PORT ARCS
# Times at the partition's clock pin and port pins, against which its timing views are checked.
# The views carry neither derates nor clock uncertainty, because the top applies both to them,
# so both are taken off here, once every table above is written.
#
# port_arcs.tsv, one row a port bit, instance and scene, ps and fF, a dash for no path. Each
# value is read at the driver on one side of the partition's pin and, in the matching _across_
# column, at the first loads on the other, so that the pin's own value lies between the two.
#   clock_early_ps, clock_late_ps  rising clock at the clock pin, early and late arrival
#   clock_slew_ps                  its late slew
#   early_ps, late_ps              an output's early and late data arrival
#   pin_load_ff, load_ff           an output's pin and total load
#   rise_slew_ps, fall_slew_ps     an input's late data slew of each edge
#   required_ps                    an input's setup required time, on the early capture clock
foreach mode {func shift} {
    set_mode $mode
    unset_timing_derate
    set_clock_uncertainty 0 [all_clocks]
}

# Early and late times of both transitions, for the clock edges given
proc edge_times {command pin scene edges} {
    with_output_to_variable text { $command -scene $scene -digits 3 $pin }
    set early {}
    set late {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\)} [string trim $line] -> clock edge]} continue
        if {$clock ne $::clock_name || $edge ni $edges} continue
        foreach {all low high} [regexp -all -inline {[rf] (\S+):(\S+)} $line] {
            if {[string is double -strict $low]} { lappend early $low }
            if {[string is double -strict $high]} { lappend late $high }
        }
    }
    list $early $late
}

proc pin_slew {pin scene edges} {
    with_output_to_variable text { report_slews -scenes $scene -digits 3 $pin }
    set values {}
    foreach {all edge low high} [regexp -all -inline {([\^v]) (\S+):(\S+)} $text] {
        if {$edge in $edges && [string is double -strict $high]} { lappend values $high }
    }
    max_of $values
}

# Pin and total capacitance of a pin's net
proc net_loads {pin scene} {
    with_output_to_variable text { report_net -scene $scene -digits 3 $pin }
    set loads {}
    foreach kind {Pin Total} {
        if {![regexp "$kind capacitance: (\[0-9.\]+)(?:-(\[0-9.\]+))?" $text -> low high]} { return {"" ""} }
        lappend loads [expr {$kind eq "Pin" || $high eq "" ? $low : $high}]
    }
    return $loads
}

# A hierarchical pin has no timing of its own: the driver of its net stands on one side of it
# and the first cells across it on the other. An input that nothing drives has neither.
proc net_driver {pin} {
    foreach item [get_fanin -to $pin -pin_levels 1] {
        if {[top_port $item] ? [get_property $item direction] eq "input" : [get_property $item direction] eq "output"} {
            return $item
        }
    }
    return ""
}

proc across {pin inst} {
    set inward [expr {[get_property $pin direction] eq "input"}]
    lmap load [get_fanout -from $pin -pin_levels 1] {
        if {[inside $load $inst] == $inward && [load_pin $load]} { set load } else continue
    }
}

proc number_or_dash {value format} { expr {$value eq "" ? "-" : [format $format $value]} }

set clock_port_name [lindex $clock_ports 0]
set arc_rows {}
foreach scene $scenes {
    lassign $scene name mode
    set_mode $mode
    set period [get_property [lindex [all_clocks] 0] period]
    foreach inst $instances {
        set clock_pin [get_pins $inst/$clock_port_name]
        set clock_driver [net_driver $clock_pin]
        set clock_loads [across $clock_pin $inst]
        lassign [edge_times report_arrival $clock_driver $name {^}] clock_early clock_late
        set clock_early [min_of $clock_early]
        set clock_late [max_of $clock_late]
        set clock_early_across [min_of [lmap load $clock_loads { min_of [lindex [edge_times report_arrival $load $name {^}] 0] }]]
        set clock_late_across [min_of [lmap load $clock_loads { max_of [lindex [edge_times report_arrival $load $name {^}] 1] }]]
        set clock_slew [pin_slew $clock_driver $name {^}]
        set clock_slew_across [max_of [lmap load $clock_loads { pin_slew $load $name {^} }]]
        foreach hier_pin [get_pins $inst/*] {
            set port [get_name $hier_pin]
            if {[sdc_matches $clock_ports $port] || [sdc_matches $held_ports $port]} continue
            set direction [get_property $hier_pin direction]
            set driver [net_driver $hier_pin]
            set loads [across $hier_pin $inst]
            set row [list $inst $port $direction $name [ps $period] [ps $clock_early] [ps $clock_early_across] \
                [ps $clock_late] [ps $clock_late_across] [ps $clock_slew] [ps $clock_slew_across]]
            if {$driver eq ""} {
                lappend row - - - - - - - - - - - -
            } elseif {$direction eq "output"} {
                lassign [edge_times report_arrival $driver $name {^}] early late
                set early_across {}
                set late_across {}
                foreach load $loads {
                    lassign [edge_times report_arrival $load $name {^}] load_early load_late
                    lappend early_across [min_of $load_early]
                    lappend late_across [max_of $load_late]
                }
                lassign [net_loads $hier_pin $name] pin_load load
                lappend row [ps [min_of $early]] [ps [min_of $early_across]] [ps [max_of $late]] [ps [min_of $late_across]] \
                    [number_or_dash $pin_load %.2f] [number_or_dash $load %.2f] - - - - - -
            } else {
                # Paths from the top's lockup latches start on the clock's falling edge.
                set required [min_of [lindex [edge_times report_required $driver $name {^ v}] 1]]
                set required_across [min_of [lmap load $loads { min_of [lindex [edge_times report_required $load $name {^ v}] 1] }]]
                lappend row - - - - - -
                # The view's rise and fall setup tables are each read at their own edge's slew.
                foreach edge {^ v} {
                    lappend row [ps [pin_slew $driver $name $edge]] [ps [max_of [lmap load $loads { pin_slew $load $name $edge }]]]
                }
                lappend row [ps $required] [ps $required_across]
            }
            lappend arc_rows $row
        }
    }
}
write_table port_arcs.tsv {instance port direction scene period_ps clock_early_ps clock_early_across_ps clock_late_ps
    clock_late_across_ps clock_slew_ps clock_slew_across_ps early_ps early_across_ps late_ps late_across_ps pin_load_ff
    load_ff rise_slew_ps rise_slew_across_ps fall_slew_ps fall_slew_across_ps required_ps required_across_ps} $arc_rows
