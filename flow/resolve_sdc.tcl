source [file join [file dirname [info script]] view_session.tcl]

set frozen [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/${level}_$mode.sdc
set out_dir $build_dir/views
set resolved $out_dir/${level}_${mode}_${view}_resolved.sdc
file mkdir $out_dir $build_dir/logs
file delete $resolved

# FROZEN SDC ON THE FINAL LAYOUT
# The SPEF is read ahead of the SDC, so that the reference pin is chosen with the wires.
read_corner
source $rc_script
set spef [file rootname $::env(INPUT)].spef
if {![file exists $spef]} { error "resolve_sdc: $spef is missing" }
read_spef $spef
read_sdc $project_dir/$frozen

# REFERENCE PINS
# Each clock's reference pin is read back from the constraints as the timer holds them, and every
# port delay on that clock must name the same one.
set held $build_dir/logs/resolve_${mode}_${view}_held.sdc
write_sdc $held
set channel [open $held]
set reference {}
foreach line [split [read $channel] \n] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock_name]} {
        error "resolve_sdc: a port delay without a clock: $line"
    }
    set pin [expr {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name] ? $name : ""}]
    dict lappend reference $clock_name $pin
}
close $channel
dict for {clock_name pins} $reference {
    set pins [lsort -unique $pins]
    if {[llength $pins] != 1 || [lindex $pins 0] eq ""} {
        error "resolve_sdc: the port delays on $clock_name name [llength $pins] reference pins: $pins"
    }
    dict set reference $clock_name [lindex $pins 0]
    puts "reference pin of $clock_name at $corner: [lindex $pins 0]"
    if {[llength [info commands mean_clock_arrival]]} {
        puts "mean clock arrival: [format %.3f [mean_clock_arrival $clock_name]] ps"
    }
    report_arrival [get_pins [lindex $pins 0]]
}

# REWRITE
# Each group variable becomes the collection that it was set to, a concat of port groups one
# get_ports, and at_mean_arrival the clock and the reference pin it gave. That call also
# propagates the clocks on a built tree, so it becomes set_propagated_clock as well.
set groups {}

proc port_patterns {text} {
    if {[regexp {^\[get_ports \{([^\}]*)\}\]$} $text -> patterns] || [regexp {^\[get_ports ([^\s\[\]\{\}]+)\]$} $text -> patterns]} {
        return $patterns
    }
    error "resolve_sdc: $text is no port collection"
}

proc expand {text} {
    global groups
    while {[regexp -indices {\[concat((?:\s+\$\w+)+)\s*\]} $text whole names]} {
        set patterns {}
        foreach word [string range $text {*}$names] {
            set name [string range $word 1 end]
            if {![dict exists $groups $name] || [lindex [dict get $groups $name] 0] ne "collection"} {
                error "resolve_sdc: \$$name is no collection"
            }
            lappend patterns {*}[port_patterns [lindex [dict get $groups $name] 1]]
        }
        set text [string replace $text {*}$whole "\[get_ports {[join $patterns]}\]"]
    }
    set result ""
    while {[regexp -indices {(\{\*\})?\$(\w+)} $text whole expansion name]} {
        set name [string range $text {*}$name]
        if {![dict exists $groups $name]} { error "resolve_sdc: \$$name is not set" }
        lassign [dict get $groups $name] kind value
        if {($kind eq "words") != ([lindex $expansion 0] >= 0)} {
            error "resolve_sdc: \$$name is used as a [expr {$kind eq "words" ? "collection" : "word list"}]"
        }
        append result [string range $text 0 [lindex $whole 0]-1] $value
        set text [string range $text [lindex $whole 1]+1 end]
    }
    append result $text
}

set channel [open $project_dir/$frozen]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# A set of the 1.2 GHz grade names its reference register in a word variable, and chooses the
# port delays' clock words in one if command: the register once it exists, which must be the
# pin that the timer holds, and the clock alone before the tree. On the final layout the first
# branch holds. A second if command propagates the clocks once the tree is built. Any other
# command over several lines, or any other if, stops the run.
set commands {}
set pending ""
foreach line $lines {
    if {$pending eq "" && [regexp {^\s*(#|$)} $line]} {
        lappend commands $line
        continue
    }
    set pending [expr {$pending eq "" ? $line : "$pending\n$line"}]
    if {[info complete $pending]} {
        lappend commands $pending
        set pending ""
    }
}
if {$pending ne ""} { error "resolve_sdc: $frozen ends inside a command: $pending" }

set named_pins {}
set kept {}
foreach line $commands {
    if {[regexp {^\s*(#|$)} $line]} {
        lappend kept $line
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\{([^\{\}]*)\}\s*$} $line -> name value]} {
        dict set named_pins $name $value
        continue
    }
    if {[regexp {^\s*if\s} $line]} {
        set one_line [regsub -all {\s+} $line " "]
        set branch {^if \{\[llength \[get_pins -quiet \$(\w+)\]\]\} \{ set (\w+) \[list -clock (\w+) -reference_pin \[get_pins \$\1\]\] \} elseif \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{ error "[^"]*" \} else \{ set \2 \[list -clock \3\] \}$}
        if {[regexp $branch $one_line -> pin_name name clock_name]} {
            if {![dict exists $named_pins $pin_name]} { error "resolve_sdc: \$$pin_name is not set" }
            if {![dict exists $reference $clock_name]} { error "resolve_sdc: no port delay names a reference pin of $clock_name" }
            set pin [dict get $named_pins $pin_name]
            if {$pin ne [dict get $reference $clock_name]} {
                error "resolve_sdc: the timer holds [dict get $reference $clock_name] as the reference pin of $clock_name, not $pin"
            }
            dict set groups $name [list words "-clock $clock_name -reference_pin \[get_pins {$pin}\]"]
            continue
        }
        if {$one_line eq {if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }}} {
            if {[info exists ::clock_tree_built] && $::clock_tree_built} {
                lappend kept "set_propagated_clock \[all_clocks\]"
            }
            continue
        }
        error "resolve_sdc: $frozen: an if command that the resolver does not know: $one_line"
    }
    if {![info complete $line] || [string first \n $line] >= 0} { error "resolve_sdc: $frozen: a command over several lines: $line" }
    if {[regexp {^\s*source\s} $line]} continue
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock_name]} {
        if {![dict exists $reference $clock_name]} { error "resolve_sdc: no port delay names a reference pin of $clock_name" }
        dict set groups $name [list words "-clock $clock_name -reference_pin \[get_pins {[dict get $reference $clock_name]}\]"]
        if {[[lindex [get_clocks $clock_name] 0] is_propagated]} {
            lappend kept "set_propagated_clock \[get_clocks $clock_name\]"
        }
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+(\[.*\])\s*$} $line -> name value]} {
        dict set groups $name [list collection [expand $value]]
        continue
    }
    lappend kept [expand $line]
}

# A section comment whose commands all went, the port groups', goes with them.
set tidy [list "# Written by flow/resolve_sdc.tcl from $frozen on the final layout of $level at $corner." \
    [expr {[dict size $named_pins] ? "# The reference pin is the register that the frozen SDC names, in every corner." \
        : "# The reference pin is the register clock pin nearest the mean clock arrival at $corner alone."}] ""]
set block {}
foreach line $kept {
    if {[regexp {^\s*#} $line]} {
        lappend block $line
    } elseif {[regexp {^\s*$} $line] && [llength $block]} {
        set block {}
    } else {
        lappend tidy {*}$block $line
        set block {}
    }
}
set kept [concat $tidy $block]

# SELF-CONTAINED
# Outside the literal name lists no variable, expansion, sourced file or sign-off procedure may
# remain.
foreach line $kept {
    if {[regexp {^\s*(#|$)} $line]} continue
    set bare [regsub -all {\{[^\{\}]*\}} $line {}]
    if {[regexp {\$|\{\*\}|\m(source|set|if|concat|at_mean_arrival|mean_clock_arrival)\M} $bare]} {
        error "resolve_sdc: left unresolved: $line"
    }
}

set channel [open $resolved w]
puts $channel [join $kept \n]
close $channel
puts "wrote $resolved"
