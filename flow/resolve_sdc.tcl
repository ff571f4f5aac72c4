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
    puts "mean clock arrival: [format %.3f [mean_clock_arrival $clock_name]] ps"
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
set kept {}
foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} {
        lappend kept $line
        continue
    }
    if {![info complete $line]} { error "resolve_sdc: $frozen: a command over several lines: $line" }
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
    "# The reference pin is the register clock pin nearest the mean clock arrival at $corner alone." ""]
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
    if {[regexp {\$|\{\*\}|\m(source|set|concat|at_mean_arrival|mean_clock_arrival)\M} $bare]} {
        error "resolve_sdc: left unresolved: $line"
    }
}

set channel [open $resolved w]
puts $channel [join $kept \n]
close $channel
puts "wrote $resolved"
