set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source $flow_dir/platform.tcl
source $flow_dir/scan.tcl
source $project_dir/tools/hooks.tcl

set level $::env(LEVEL)
set stage $::env(STAGE)
# The speed grade (GRADE, empty for 1.05 GHz) chooses the build folder, the constraints and the
# grade's own settings, which flow/LEVEL/gGRADE holds.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set build_root [file join $project_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]]
set sdc_dir [file join $project_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]]
set build_dir $build_root/$level
file mkdir $build_dir/reports

set threads 4
source $flow_dir/$level/config.tcl
if {$grade ne "" && [file exists $flow_dir/$level/g$grade/config.tcl]} { source $flow_dir/$level/g$grade/config.tcl }

# LIBRARIES
# Every mode's and corner's views are read once, and each scene names its own.
set read_libraries {}

proc corner_files {mode corner} {
    global design_vts named_vts sram_libs block_libs
    set files [concat [cell_libs $corner $design_vts] [cell_libs $corner $named_vts] $sram_libs]
    if {[dict exists $block_libs $mode $corner]} { lappend files [dict get $block_libs $mode $corner] }
    return $files
}

proc read_views {} {
    global tech_lef design_vts named_vts sram_lefs block_lefs corners
    read_lef $tech_lef
    foreach file [concat [cell_lefs $design_vts] [cell_lefs $named_vts] $sram_lefs $block_lefs] { read_lef $file }
    foreach mode $::modes {
        foreach corner $corners {
            foreach file [corner_files $mode $corner] {
                if {$file ni $::read_libraries} {
                    read_liberty $file
                    lappend ::read_libraries $file
                }
            }
        }
    }
}

# Two modes, each timed at the slow corner for setup and at both corners for hold
proc read_modes {} {
    global modes corners level sdc_dir
    foreach mode $modes {
        read_sdc -mode $mode $sdc_dir/${level}_$mode.sdc
    }
    foreach mode $modes {
        foreach corner $corners {
            define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [corner_files $mode $corner]
        }
    }
    source $::rc_script
    if {[info exists ::clock_wire_layer]} { set_wire_rc -clock -layer $::clock_wire_layer }
    set_dont_use $::flow_dont_use
}

# Cells that layout steps may not add
set flow_dont_use {*x1p*_ASAP7* *xp33_ASAP7* HB* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG* *_R}

# STAGES
proc open_design {} {
    read_views
    if {[info exists ::env(NETLIST)]} {
        read_verilog $::env(NETLIST)
        link_design $::level
    } else {
        read_db $::env(INPUT)
    }
    read_modes
    set_thread_count $::threads
}

proc save_stage {} {
    global build_dir stage
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

proc report_file {} {
    return $::build_dir/reports/$::stage.rpt
}

proc report_line {text} {
    puts $text
    set channel [open [report_file] a]
    puts $channel $text
    close $channel
}

proc block {} { return [ord::get_db_block] }
proc dbu {} { return [[block] getDbUnitsPerMicron] }
proc to_dbu {microns} { return [expr {round($microns * [dbu])}] }
proc to_um {dbu} { return [expr {double($dbu) / [dbu]}] }

# QUERIES
proc instances_of_masters {patterns} {
    set found {}
    foreach inst [[block] getInsts] {
        set name [[$inst getMaster] getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $inst; break }
        }
    }
    return $found
}

proc iterm_y_range {iterm} {
    set box [$iterm getBBox]
    list [$box yMin] [$box yMax]
}

# The top's spine lies between the west partitions' east edges and the east partitions' west edges.
proc spine_range {} {
    set middle [expr {[[core_box] xMin] + [[core_box] dx] / 2}]
    set west [[core_box] xMin]
    set east [[core_box] xMax]
    foreach inst [macros] {
        set box [$inst getBBox]
        if {[$box xMax] <= $middle} { set west [expr {max($west, [$box xMax])}] }
        if {[$box xMin] >= $middle} { set east [expr {min($east, [$box xMin])}] }
    }
    list [to_um $west] [to_um $east]
}

proc macros {} {
    lmap inst [[block] getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }
}

proc std_cells {} {
    lmap inst [[block] getInsts] { if {[[$inst getMaster] isCore]} { set inst } else continue }
}

# ROWS
# Rows that cross a box lose the part inside it, and keep the parts outside that are long enough.
proc remove_rows_under {boxes shortest} {
    set shortest [to_dbu $shortest]
    foreach box $boxes {
        lassign [lmap value $box { to_dbu $value }] bx1 by1 bx2 by2
        foreach row [[block] getRows] {
            set rect [$row getBBox]
            if {[$rect yMax] <= $by1 || [$rect yMin] >= $by2 || [$rect xMax] <= $bx1 || [$rect xMin] >= $bx2} continue
            set site [$row getSite]
            set step [$row getSpacing]
            set name [$row getName]
            set orient [$row getOrient]
            set x1 [$rect xMin]
            set x2 [$rect xMax]
            set y [$rect yMin]
            odb::dbRow_destroy $row
            set west_sites [expr {($bx1 - $x1) / $step}]
            if {$west_sites * $step >= $shortest} {
                odb::dbRow_create [block] ${name}_w $site $x1 $y $orient HORIZONTAL $west_sites $step
            }
            set east_start [expr {$x1 + $step * int(ceil(double($bx2 - $x1) / $step))}]
            set east_sites [expr {($x2 - $east_start) / $step}]
            if {$east_sites * $step >= $shortest} {
                odb::dbRow_create [block] ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $step
            }
        }
    }
}

# POWER
proc strap_args {strap} {
    concat {*}[lmap {key value} $strap { list -$key $value }]
}

proc strap_pins {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    foreach net_name {VDD VSS} {
        set net [[block] findNet $net_name]
        set bterm [[block] findBTerm $net_name]
        foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $pin setPlacementStatus FIRM
            }
        }
    }
}

# AREAS
proc core_box {} { return [[block] getCoreArea] }

proc core_area_um2 {} {
    set box [core_box]
    expr {[to_um [$box dx]] * [to_um [$box dy]]}
}

proc master_area_um2 {master} {
    expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}
}

proc cell_area_um2 {} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set area [expr {$area + [master_area_um2 [$inst getMaster]]}]
    }
    return $area
}

proc utilization_pct {} {
    expr {100.0 * [cell_area_um2] / [core_area_um2]}
}

# UNITS
# Cells of a unit are found by patterns on their names, which carry the RTL hierarchy. The
# database keeps the escapes of the netlist's names, which the patterns leave out.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc unit_cells {patterns} {
    lmap inst [std_cells] {
        set name [plain_name $inst]
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set hit 1; break }
        }
        if {$hit} { set inst } else continue
    }
}

# Soft guidance: the cells of each unit start spread over the unit's box, the rest over the
# whole core, and global placement moves them on from there. Nothing holds a cell in its box.
proc seed_units {seeds} {
    set core [core_box]
    expr {srand(1)}
    set seeded {}
    foreach {unit patterns x1 y1 x2 y2} [concat $seeds {rest {*} 0 0 1 1}] {
        foreach inst [unit_cells $patterns] {
            if {[dict exists $seeded $inst]} continue
            dict set seeded $inst 1
            if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
            set x [expr {[$core xMin] + ($x1 + rand() * ($x2 - $x1)) * [$core dx]}]
            set y [expr {[$core yMin] + ($y1 + rand() * ($y2 - $y1)) * [$core dy]}]
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            $inst setPlacementStatus PLACED
        }
    }
}

# Seed boxes beside the pins of a partition, in the half of the spine on that partition's side,
# as shares of the core. The anchor south stands for the south end of the spine.
proc anchor_seeds {anchors south_height margin} {
    lassign [spine_range] spine_west spine_east
    set spine_middle [expr {($spine_west + $spine_east) / 2}]
    set width [to_um [[core_box] dx]]
    set height [to_um [[core_box] dy]]
    set seeds {}
    foreach {unit patterns anchor pins} $anchors {
        if {$anchor eq "south"} {
            set box [list $spine_west 0.0 $spine_east $south_height]
        } else {
            set inst [[block] findInst $anchor]
            set low Inf
            set high -Inf
            foreach iterm [$inst getITerms] {
                set name [[$iterm getMTerm] getName]
                if {![llength [lmap pattern $pins { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
                lassign [iterm_y_range $iterm] y1 y2
                set low [expr {min($low, [to_um $y1])}]
                set high [expr {max($high, [to_um $y2])}]
            }
            set west_side [expr {[to_um [[$inst getBBox] xMax]] <= $spine_middle}]
            set box [list [expr {$west_side ? $spine_west : $spine_middle}] [expr {max(0, $low - $margin)}] \
                          [expr {$west_side ? $spine_middle : $spine_east}] [expr {min($height, $high + $margin)}]]
        }
        lassign $box x1 y1 x2 y2
        lappend seeds $unit $patterns [expr {$x1 / $width}] [expr {$y1 / $height}] [expr {$x2 / $width}] [expr {$y2 / $height}]
    }
    return $seeds
}

proc report_units {seeds} {
    set core [core_box]
    report_line [format "%-15s %7s %7s %7s" unit cells "x share" "y share"]
    foreach {unit patterns x1 y1 x2 y2} $seeds {
        set cells [unit_cells $patterns]
        set count [llength $cells]
        if {$count == 0} {
            report_line [format "%-15s %7d" $unit 0]
            continue
        }
        set sx 0.0
        set sy 0.0
        foreach inst $cells {
            lassign [$inst getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        report_line [format "%-15s %7d %7.2f %7.2f" $unit $count \
            [expr {($sx / $count - [$core xMin]) / [$core dx]}] [expr {($sy / $count - [$core yMin]) / [$core dy]}]]
    }
}

# REPORTS
proc report_summary {} {
    set slvt 0
    set logic 0
    foreach inst [std_cells] {
        set name [[$inst getMaster] getName]
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
        incr logic
        if {[string match *_SL $name]} { incr slvt }
    }
    report_line [format "core      %.2f x %.2f um" [to_um [[core_box] dx]] [to_um [[core_box] dy]]]
    report_line [format "cells     %d (SLVT %d, %.1f%%)" $logic $slvt [expr {$logic ? 100.0 * $slvt / $logic : 0}]]
    report_line [format "util      %.1f%% (cells, taps and macros over the core)" [utilization_pct]]
}

# Cells of the netlist by the first level of its hierarchy, arrays of instances together
proc report_hierarchy {} {
    set counts [dict create]
    foreach inst [std_cells] {
        set name [plain_name $inst]
        set unit [expr {[string first . $name] > 0 ? [regsub {\[[0-9]+\]$} [lindex [split $name .] 0] {[*]}] : "(top)"}]
        dict incr counts $unit
    }
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        report_line [format "unit      %-20s %7d" $unit $count]
    }
}

proc report_timing_summary {} {
    report_line [format "%-9s %9s %11s %9s %11s" scene "WNS ps" "TNS ps" "hold ps" "hold TNS"]
    foreach mode $::modes {
        foreach corner $::corners {
            set scene ${mode}_[string tolower $corner]
            report_line [format "%-9s %9.1f %11.1f %9.1f %11.1f" $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    }
}
