source [file join [file dirname [info script]] view_session.tcl]

# REFERENCE REGISTER AGAINST THE MEAN CLOCK ARRIVAL
# The grade's SDC counts port delays from one named register, and sign-off counts a budget
# from the mean clock arrival at the registers. On the final layout, one mode and corner a
# session, this writes how far the named register's clock arrival lies from that mean.
set out $::env(OUT)
file mkdir [file dirname $out]
file delete $out.tsv

read_corner
set_thread_count $threads
source $rc_script
set spef [file rootname $::env(INPUT)].spef
if {![file exists $spef]} { error "reference_offset: $spef is missing" }
read_spef $spef
read_sdc $sdc_dir/${level}_$mode.sdc
if {![info exists ::reference_pin]} { error "reference_offset: $sdc_dir/${level}_$mode.sdc names no reference register" }
set_propagated_clock [all_clocks]
if {[info commands mean_clock_arrival] eq ""} { source /opt/signoff/sdc.tcl }

set clock_name [get_name [lindex [all_clocks] 0]]
set sinks [::clock_arrival::sinks $clock_name]
if {[dict size $sinks] != 1} { error "reference_offset: expected one corner, found [dict keys $sinks]" }
set arrivals [lindex $sinks 1]
set reference [get_pins $::reference_pin]
if {![dict exists $arrivals $reference]} { error "reference_offset: $::reference_pin is no sink of the clock tree" }
set mean [::clock_arrival::mean $arrivals]
set offset [expr {[dict get $arrivals $reference] - $mean}]

set channel [open $out.tsv w]
puts $channel "# level\t$level"
puts $channel "# mode\t$mode"
puts $channel "# corner\t$corner"
puts $channel "reference_pin\tregisters\tmean_ps\treference_ps\toffset_ps"
puts $channel [format "%s\t%d\t%.2f\t%.2f\t%.2f" $::reference_pin [dict size $arrivals] $mean [dict get $arrivals $reference] $offset]
close $channel
puts [format "reference offset %s %s %s: %.1f ps (register %.1f ps, mean %.1f ps over %d registers)" \
    $level $mode $corner $offset [dict get $arrivals $reference] $mean [dict size $arrivals]]
