source $::env(FLOW_COMMON)/kit.tcl
set build $::env(BUILD_DIR)

set_thread_count $::env(THREADS)
read_kit $build/lib {}
read_lef $::env(CLUSTER_LEF)
read_liberty $::env(CLUSTER_LIB)
read_db $build/3_scan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
bar_cells 0
source [file dirname [info script]]/strip.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CELLS PLACED BY HAND
# Fetch port buffers, clamps and the clock cells of the RTL stay as written.
set_dont_touch [get_cells {u_fetch_* u_clamp_* u_axi_clock_* u_cluster_clock_gate_*}]

# CLAMPS
# Each clamp stands in the top row of the south strip, right under the partition pin that it reads, so the
# switched output reaches the always-on side within a few microns. They are held while the placer runs.
set south_top [[lindex [[$block findRegion hpu] getBoundaries] 0] yMin]
set top_row_y 0
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y < $south_top && $y > $top_row_y} {
    set top_row_y $y
  }
}
set clamps [lmap inst [$block getInsts] { if {![string match u_clamp_* [$inst getName]]} continue; set inst }]
foreach clamp $clamps {
  foreach iterm [[[$clamp findITerm A] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "cluster"} continue
    set box [$iterm getBBox]
    $clamp setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $top_row_y
    $clamp setPlacementStatus FIRM
  }
}
puts "[llength $clamps] clamps placed under their partition pins"

# PARTITION CLOCK GATES
# Each partition's clock gate stands under the partition's clock pin, so the gated clock is a short wire and
# the gate is the sink of the partition tree.
set gates {}
foreach k {0 1 2 3 4 5} {
  set gate [$block findInst u_cluster_clock_gate_$k.u_icg]
  set box [[[$block findInst u_cluster_$k] findITerm clk] getBBox]
  $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $top_row_y
  $gate setPlacementStatus FIRM
  lappend gates $gate
}

# STAGES BESIDE THEIR PARTITIONS
# Spine and miss-bus stages stand in the south strip under the partition that they serve, so that the
# partition's pins see short wires. The power sequencer's copies of the clock and clamp enables are left to
# the placer, since both their inputs and their outputs cross the strip.
proc served_partition {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_(west|east)_stage_(\d)\.} $name -> side k]} {
    return $k
  }
  if {[regexp {^g_miss_bus\[(\d)\]\.g_stage\[(\d)\]\.} $name -> k j]} {
    return [expr {$k < 3 ? $k + $j : $k - $j}]
  }
  return -1
}
set strip_bottom [[lindex [$block getRows] 0] getBBox]
set strip_bottom [$strip_bottom yMin]
# The placer keeps other cells out of these boxes, so they are 60 um wide, at the partition's centre, and end
# below the row of clamps. Partitions 2 and 3 stand beside the centre, where the stages need no box: boxes
# there crowded the wires between the centre and the outer partitions until global routing overflowed, and
# a box for their miss-bus stages alone spread the refill engine (setup -201 ps inside it).
set half_width [expr {30 * $dbu}]
foreach k {0 1 4 5} {
  set box [[$block findInst u_cluster_$k] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set stage_region($k) [odb::dbRegion_create $block stages_$k]
  odb::dbBox_create $stage_region($k) [expr {$centre - $half_width}] $strip_bottom [expr {$centre + $half_width}] $top_row_y
  $stage_region($k) setRegionType INCLUSIVE
}
set staged 0
foreach inst [$block getInsts] {
  set k [served_partition [$inst getName]]
  if {[info exists stage_region($k)]} {
    $stage_region($k) addInst $inst
    incr staged
  }
}
puts "$staged stage registers kept under their partitions"

# The miss-bus stages of partitions 2 and 3, which have one stage each, would be pulled toward the refill
# engine, up to 100 um from their partition, and the partition's invalidation-done output, which uses most
# of the cycle inside the partition, would then miss setup at the stage. A box 10 um wide right under the
# partition's miss pins holds each of these stages alone.
foreach k {2 3} {
  set pin_box [[[$block findInst u_cluster_$k] findITerm inval_done] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set miss_region [odb::dbRegion_create $block miss_stage_$k]
  odb::dbBox_create $miss_region [expr {$pin_x - 5 * $dbu}] $strip_bottom [expr {$pin_x + 5 * $dbu}] $top_row_y
  $miss_region setRegionType INCLUSIVE
  foreach inst [$block getInsts] {
    if {[string match "g_miss_bus\\\[$k\\\].*" [string map {\\ {}} [$inst getName]]]} {
      $miss_region addInst $inst
    }
  }
  puts "[llength [$miss_region getRegionInsts]] registers of miss-bus stage $k kept under its pins"
}

# CLAMP ENABLES
# The copies of clamp-open take their next state from the refill engine in the centre, and the placer
# would pull each beside its partition's clamps, up to 570 um away. A small box at the centre holds them.
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set enable_region [odb::dbRegion_create $block clamp_enables]
odb::dbBox_create $enable_region [expr {$die_centre - 10 * $dbu}] $strip_bottom [expr {$die_centre + 10 * $dbu}] $top_row_y
$enable_region setRegionType INCLUSIVE
foreach inst [$block getInsts] {
  if {[string match u_power_sequencer.clamp_open* [string map {\\ {}} [$inst getName]]]} {
    $enable_region addInst $inst
  }
}

# GLOBAL PLACEMENT
global_placement -skip_io -density 0.6

# SOUTH PINS
# With the cells in place, the south pins are ordered again inside the window that the floorplan constrained
# them to, which the database keeps.
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

global_placement -timing_driven -density 0.6

# PORT BUFFERS
# The fetch ports have their buffers in the RTL, and their nets take no cell from here on: the fetch inputs'
# hold is set by the partitions' clock balance, and a hold buffer there would take the setup budget. The
# clamps on scan_out are held, so they are let go while the ports get their buffers. Port buffering skips
# inputs under case analysis, so test mode and the scan enable get theirs one by one.
estimate_parasitics -placement
unset_dont_touch [get_cells u_clamp_*]
set_dont_touch [get_nets -of_objects [get_ports fetch_*]]
buffer_ports -inputs -outputs
set_dont_touch [get_cells u_clamp_*]
foreach name {test_mode scan_en} {
  insert_buffer -net [[[$block findBTerm $name] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name port_buffer_$name -net_name ${name}_buffered
}

# PARTITION OUTPUT NETS
# A net from a partition output to its clamp or fetch-port buffer takes no repair cell, since such a cell
# would stand on the always-on side with a floating input while VDD_HPU is off, or hide the clamp.
foreach pin [get_pins -of_objects [get_cells u_cluster_*] -filter "direction == output"] {
  set_dont_touch [get_nets -of_objects $pin]
}

# FETCH INPUT NETS
# The fetch-port input buffers drive the partition pins alone, as the clamp check requires, so no later
# repair may put a cell on those nets either.
foreach k {0 1 2 3 4 5} {
  set_dont_touch [get_nets -of_objects [get_pins u_cluster_$k/fetch_*]]
}

# ELECTRICAL REPAIR
# Test mode and the scan enable are held by case analysis, which would hide their long nets from repair. The
# margins leave room for the slew that extracted wires add at the partitions' output pins.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts "[adopt_fetch_cells] repair cells on fetch nets kept in the VDD_HPU strip"
foreach inst [concat $clamps $gates] {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/4_place_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# SOUTH STRIP UTILIZATION
set hpu_bottom [[lindex [[$block findRegion hpu] getBoundaries] 0] yMin]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $hpu_bottom} {
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lindex [$inst getLocation] 1] >= $hpu_bottom} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set text [format "south strip utilization %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" \
  [expr {100 * $cell_area / $row_area}] [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}]]
puts $text
set handle [open $report a]
puts $handle $text
close $handle

write_db $build/4_place.odb
write_def $build/4_place.def
