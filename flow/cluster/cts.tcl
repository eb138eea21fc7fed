source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/corners.tcl
source [file dirname [info script]]/report.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)
read_kit_corners $build/lib {fakeram_256x128 fakeram_32x46} {slow fast}
read_db $build/4_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
bar_cells $::env(ALLOW_SLVT)

# The scan enable stays free in the layout, so that shift paths between flops get hold repair.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the registers.
# Their clock pins leave the clock net here and join the register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
        error "[$inst getName] is not clocked from the clock port"
    }
    $pin disconnect
    lappend sram_pins $pin
}

# CLOCK TREE
# The kit estimates clock wires at 51 ohm/um; the tree runs on M5 at about 19. LVT buffers, and leaves
# that aim at 65 ps of slew at the slow corner rather than the library's 37.5, take the tree from 1,100
# buffers and 357 ps to about 350 buffers and 270 ps (runs/power-recovery.rst). Sign-off's limit on
# clock-pin slew, 60 ps, is at the typical corner.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -no_inverters -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
set_propagated_clock [all_clocks]

# SRAMs ON THE REGISTER TREE
# Each SRAM gets a buffer of its own on the net that feeds the leaf buffer of the nearest flop clocked
# through buffers alone, with no clock gate between. It then sees about the registers' latency, and the
# leaf keeps its own load and slew.
proc ungated_leaf {net} {
    while {[$net getName] ne "clk"} {
        set output [$net getFirstOutput]
        if {$output eq "NULL" || $output eq ""} {
            return 0
        }
        if {![string match BUFx* [[[$output getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$output getInst] findITerm A] getNet]
    }
    return 1
}

set leaves {}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] [ungated_leaf $net]
    }
    if {[dict get $leaves [$net getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $net]
    }
}
set index 0
foreach pin $sram_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach flop $flops {
        lassign $flop x y net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    $pin connect $feed
    set sram [[$pin getInst] getName]
    insert_buffer -net [$feed getName] -load_pins [get_pins $sram/clk] -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
        -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
    puts "$sram clk on sram_clock_$index, fed from [$feed getName]"
    incr index
}

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers, which exists only now.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# REPAIR
estimate_parasitics -placement
report_stage 5_cts_before func
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGAL PLACEMENT
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage 5_cts func

write_db $build/5_cts.odb
write_def $build/5_cts.def
