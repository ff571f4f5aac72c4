source [file join [file dirname [info script]] common.tcl]
# Settings of this stage and of the stages before it
set number [lindex [split $stage _] 0]
# and then the grade's changes to them
set setting_files [lsort -dictionary [glob $flow_dir/$level/settings/*.tcl]]
if {$grade ne ""} {
    lappend setting_files {*}[lsort -dictionary [glob -nocomplain $flow_dir/$level/g$grade/\[0-9\]*.tcl]]
}
foreach file $setting_files {
    if {[lindex [split [file tail $file] _] 0] <= $number} { source $file }
}
file delete [report_file]

open_design

set step [regsub {^[0-9]+_} $stage {}]
set script $flow_dir/$level/$step.tcl
if {![file exists $script]} { set script $flow_dir/stages/$step.tcl }
source $script

save_stage
