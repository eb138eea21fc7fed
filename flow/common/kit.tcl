set platform $::env(FLOW_HOME)/platforms/asap7

# Reads the technology, the three Vt flavours of the cell library and the SRAM views, slow corner only.
proc read_kit {lib_dir macros} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }

    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
        }
    }
    foreach macro $macros {
        read_liberty $lib_dir/$macro.lib
    }
}

# Kit cells that timing repair must leave alone. SLVT stays barred unless the level allows it.
proc bar_cells {allow_slvt} {
    set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
    if {!$allow_slvt} {
        lappend barred *_ASAP7_75t_SL
    }
    set_dont_use $barred
}

# The technology LEF gives the cut layers no resistance. Each takes the figure of the kit's wire estimates
# (kilohms in setRC.tcl), which sign-off's extraction uses too, so that the flow's extracted paths read as
# sign-off's do. Call it after the technology LEF is read.
proc set_cut_resistances {} {
    global platform
    set tech [ord::get_db_tech]
    set cuts 0
    set handle [open $platform/setRC.tcl]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
            [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
            incr cuts
        }
    }
    close $handle
    if {!$cuts} {
        error "no cut resistance in $platform/setRC.tcl"
    }
}
