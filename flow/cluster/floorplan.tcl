source $::env(FLOW_COMMON)/kit.tcl
set build $::env(BUILD_DIR)
set macros {fakeram_256x128 fakeram_32x46}

set_thread_count $::env(THREADS)
read_kit $build/lib $macros
read_verilog $build/1_synth.v
link_design cluster
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# CORE SIZE
# The core is sized from the synthesized cells: each flop grows by its scan twin, the whole then by the
# growth measured from the scan netlist to the routed partition, and macros count at their outline. The
# width is fixed by the south band of SRAMs and pins. The outline is frozen at CORE_ROWS rows, and the
# projected area must fit them within half a point of the target utilization.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flop_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> size flavour]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set flop_growth [expr {$flop_growth + (double([$twin getWidth]) - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set scan_area [expr {$cell_area + $flop_growth}]
set routed_area [expr {$scan_area * $::env(ROUTED_GROWTH)}]
set core_area [expr {($routed_area + $macro_area) / $::env(UTILIZATION)}]

set row_height 0.27
set site_width 0.054
set sites [expr {int(round($::env(CORE_WIDTH) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows $::env(CORE_ROWS)
set core_height [expr {$rows * $row_height}]
set margin $::env(CORE_MARGIN)
set projected [expr {100.0 * ($routed_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.0f um2, with scan %.0f, projected routed %.0f, macros %.0f, core %.0f x %.2f um, %.1f%% projected" \
    $cell_area $scan_area $routed_area $macro_area $core_width $core_height $projected]
if {abs($projected - 100.0 * $::env(UTILIZATION)) > 0.5} {
    error [format "the projected %.0f um2 needs %.0f rows, the frozen outline has %d" \
        [expr {$routed_area + $macro_area}] [expr {ceil($core_area / $core_width / $row_height)}] $rows]
}

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
source $platform/openRoad/make_tracks.tcl
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# MACROS
# Data SRAMs stand along the south edge in two pairs, each pair facing a logic column with its pins
# (MY on the west, R0 on the east). The miss unit and the refill pins take the middle between the pairs.
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc common_prefix {a b} {
    set length 0
    while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} {
        incr length
    }
    return $length
}

set data_rams [instances_of fakeram_256x128]
set tag_rams [instances_of fakeram_32x46]
if {[llength $data_rams] != 4 || [llength $tag_rams] != 4} {
    error "expected four data and four tag SRAMs, found [llength $data_rams] and [llength $tag_rams]"
}

set data_master [[ord::get_db] findMaster fakeram_256x128]
set tag_master [[ord::get_db] findMaster fakeram_32x46]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set halo $::env(MACRO_HALO)
set channel $::env(TAG_CHANNEL)

set free_width [expr {$core_width - 4 * $data_width}]
set column_width [expr {$site_width * floor($free_width / 3.0 / $site_width)}]
set middle_width [expr {$free_width - 2 * $column_width}]
set data_x [list \
    $core_x \
    [expr {$core_x + $data_width + $column_width}] \
    [expr {$core_x + 2 * $data_width + $column_width + $middle_width}] \
    [expr {$core_x + 3 * $data_width + 2 * $column_width + $middle_width}]]
set data_orient {MY R0 MY R0}

# Each tag SRAM stands in the column just north of its data SRAM's pin edge, its own pins facing the column.
# Where the column is too narrow for the two tag SRAMs to face each other across a channel, the east one
# stands above the west one.
set tag_y [expr {$core_y + $data_height + $halo}]
set tag_x [list \
    [expr {[lindex $data_x 0] + $data_width + $channel}] \
    [expr {[lindex $data_x 1] - $channel - $tag_width}] \
    [expr {[lindex $data_x 2] + $data_width + $channel}] \
    [expr {[lindex $data_x 3] - $channel - $tag_width}]]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set tag_ys [list $tag_y $tag_y $tag_y $tag_y]
if {$column_width - 2 * ($channel + $tag_width) < $::env(TAG_GAP)} {
    set upper [expr {$tag_y + $tag_height + 2 * $halo}]
    set tag_ys [list $tag_y $upper $tag_y $upper]
}

foreach data $data_rams x $data_x orient $data_orient tx $tag_x ty $tag_ys {
    place_macro -macro_name $data -location [list $x $core_y] -orientation $orient
    set best ""
    set best_length -1
    foreach tag $tag_rams {
        set length [common_prefix $data $tag]
        if {$length > $best_length} {
            set best $tag
            set best_length $length
        }
    }
    set tag_rams [lsearch -all -inline -not -exact $tag_rams $best]
    place_macro -macro_name $best -location [list $tx $ty] -orientation $orient
    puts "bank: $data $orient at $x, $best at $tx $ty"
}

# ROWS AND TAPS
# Rows keep a halo from every macro, and taps stand at most 25 um apart.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# PLACEMENT BLOCKAGES
# A strip beside each data SRAM's pin edge is kept free of logic in global placement, leaving room for the
# hold buffers that its inputs need. The blockage is soft, so repair and legalization may use it.
set strip $::env(PIN_STRIP)
foreach x $data_x orient $data_orient {
    if {$orient eq "MY"} {
        set left [expr {$x + $data_width}]
    } else {
        set left [expr {$x - $strip}]
    }
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {int(round($left * $dbu))}] [expr {int(round($core_y * $dbu))}] \
        [expr {int(round(($left + $strip) * $dbu))}] [expr {int(round(($core_y + $data_height) * $dbu))}]]
    $blockage setSoft
}

# PINS
# Fetch pins stand on the north edge under their unit, in port order. Every other pin is on the south edge:
# scan inputs under the west column, scan outputs under the east one, and the rest in the middle between
# the SRAM pairs with clock and reset at its centre.
set die [[ord::get_db_block] getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set track_offset 0.012
set track_pitch 0.048

proc bits {port low high} {
    set names {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend names "$port\[$i\]"
    }
    return $names
}

proc spread {names left right y} {
    global track_offset track_pitch
    set count [llength $names]
    set step [expr {($right - $left) / $count}]
    set tracks [expr {int(floor($step / $track_pitch))}]
    if {$tracks < 2} {
        error "[llength $names] pins do not fit between $left and $right"
    }
    set first [expr {int(ceil(($left + $step / 2 - $track_offset) / $track_pitch))}]
    set index 0
    foreach name $names {
        set x [expr {$track_offset + ($first + $index * $tracks) * $track_pitch}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

set unit_width [expr {$core_width / 4.0}]
for {set unit 0} {$unit < 4} {incr unit} {
    set names {}
    lappend names "fetch_req_valid\[$unit\]" "fetch_req_ready\[$unit\]"
    for {set i 0} {$i < 30} {incr i} {
        lappend names "fetch_req_addr\[[expr {$unit * 30 + $i}]\]"
    }
    lappend names "fetch_rsp_valid\[$unit\]" "fetch_rsp_ready\[$unit\]"
    for {set i 0} {$i < 32} {incr i} {
        lappend names "fetch_rsp_data\[[expr {$unit * 32 + $i}]\]"
    }
    lappend names "fetch_rsp_error\[$unit\]"
    set left [expr {$core_x + $unit * $unit_width + 0.1 * $unit_width}]
    spread $names $left [expr {$left + 0.8 * $unit_width}] $die_top
}

set west_column [expr {[lindex $data_x 0] + $data_width}]
set east_column [expr {[lindex $data_x 2] + $data_width}]
spread [bits scan_in 0 15] [expr {$west_column + $halo}] [expr {$west_column + $column_width - $halo}] $die_bottom
spread [bits scan_out 0 15] [expr {$east_column + $halo}] [expr {$east_column + $column_width - $halo}] $die_bottom

set south [concat \
    [bits miss_addr 6 31] [bits miss_slot 0 1] miss_valid inval_done status_idle test_mode scan_en \
    [bits refill_data 0 55] clk rst_n [bits refill_data 56 127] \
    refill_valid [bits refill_slot 0 1] [bits refill_row 0 1] [bits refill_region 0 3] \
    refill_last refill_error refill_drop inval_valid [bits inval_region 0 3]]

# The middle group widens evenly about the centre where three tracks a pin don't fit between the pairs.
set middle_left [expr {[lindex $data_x 1] + $data_width + $halo}]
set middle_right [expr {[lindex $data_x 2] - $halo}]
set needed [expr {[llength $south] * 3 * $track_pitch + $track_pitch}]
if {$middle_right - $middle_left < $needed} {
    set centre [expr {($middle_left + $middle_right) / 2}]
    set middle_left [expr {$centre - $needed / 2}]
    set middle_right [expr {$centre + $needed / 2}]
}
spread $south $middle_left $middle_right $die_bottom

# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6

report_design_area
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
