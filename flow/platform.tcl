# KIT FILES
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Vt flavours by suffix letter of the cell names
set vt_tag {LVT L SLVT SL RVT R}

proc cell_libs {corner vts} {
    global lib_dir
    set files {}
    foreach vt $vts {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc cell_lefs {vts} {
    global lef_dir vt_tag
    set files {}
    foreach vt $vts {
        lappend files $lef_dir/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
    }
    return $files
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set sram_masters {fakeram_256x64 fakeram7_128x64}
set sram_lefs [lmap master $sram_masters { string cat $lef_dir/$master.lef }]
set sram_libs [lmap master $sram_masters { string cat $lib_dir/$master.lib }]

set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# Library flavours: LVT carries the flops and clock cells, SLVT the fast logic. RVT is read
# only for cells that are placed by name (the clock gate of the RTL, lockup latches).
set design_vts {LVT SLVT}
set named_vts {RVT}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
