# OPTIONS
# Words of the form top=NAME rtl=FILE_LIST sdc=FILE out=FOLDER, and optional blackbox=MODULE,
# lib=FILE (repeated) and threads=N
set options [dict create blackbox {} lib {} threads 4]
foreach word $argv {
    if {![regexp {^([a-z]+)=(.*)$} $word -> key value]} { error "synth.tcl: expected key=value, got '$word'" }
    if {$key eq "lib"} { dict lappend options lib $value } else { dict set options $key $value }
}
foreach key {top rtl sdc out} {
    if {![dict exists $options $key]} { error "synth.tcl: $key= is missing" }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
source [file join [file dirname [info script]] .. flow platform.tcl]
set_thread_count [dict get $options threads]

# LIBRARIES
# The first library sets the units (ps, fF). LVT comes first, so flops and clock cells are LVT.
read_liberty [cell_libs SS $design_vts]
read_liberty [cell_libs SS $named_vts]
read_liberty $sram_libs
foreach extra [dict get $options lib] { read_liberty $extra }
read_lef -tech $tech_lef
read_lef -library [concat [cell_lefs $design_vts] [cell_lefs $named_vts] $sram_lefs]

# Scan twins exist only for DFFHQN (SDFH), not for DFFHQx4, the low-active or the reset flops.
# Scan flops themselves come in by the layout's swap after the floorplan.
# SLVT flops would leave the flops' flavour to chance, and RVT serves only the cells named in the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG* DFFHQN*_SL *_ASAP7_75t_R}

# REGISTERS
# Registers pair by name with the RTL's, none is merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set sources {}
foreach line [split [read [open [dict get $options rtl]]] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    lappend sources $line
}
if {[dict get $options blackbox] ne ""} {
    read_rtl -top $top -blackbox [dict get $options blackbox] $sources
} else {
    read_rtl -top $top $sources
}
# Modules stay as groups of cells, optimized across their borders, so every cell of the flat
# netlist carries the name of its unit.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# SLVT is priced against LVT so that it stays on the late paths.
set_layout_estimate -figures {leak_price 0.12}

synthesize -effort high -stages $out/stages

write_netlist -flat -paths $out/synth.v
report_results
report_checks -path_count 20 -format end
report_checks -path_count 3
report_cell_usage
