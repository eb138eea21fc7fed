source $::env(FLOW_COMMON)/kit.tcl
set build $::env(BUILD_DIR)
set start $::env(ECO_START)

source $::env(FLOW_TOP)/corners.tcl
source $::env(FLOW_TOP)/strip.tcl
set_thread_count $::env(THREADS)
read_views $start/lib fast
read_db $start/6_final.odb
read_spef $start/6_final_fast.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster $::env(DELAY_CELL)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_masters {}
foreach flavor {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$flavor
  }
  lappend fill_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# HOLD AGAINST THE TIMING VIEW
# The top's timing view holds the forwarded clock's path inside its arcs, so a timer that reads the view
# cannot credit the clock path that axi_clk_out shares with the AXI4-Lite output registers. Hold at these
# outputs is therefore repaired with that credit switched off, which is never less than what the view
# reads. The outputs' setup is counted against the 750 ps budget of the 1666 ps AXI period and has over
# 500 ps to spare, so delay cells cost little there.
set ::sta_crpr_enabled 0
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata*
  axi_rresp*}]
set hold_target $::env(HOLD_TARGET)

proc output_buffer {port} {
  set pins [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "[get_full_name $port] has [llength $pins] drivers"
  }
  return [[sta::sta_to_db_pin [lindex $pins 0]] getInst]
}

# FREE ROOM BESIDE A CELL
# The routed top is filled, so a delay cell takes the run of abutting fill cells nearest the cell that
# drives it, in one row. The run's fill cells are removed, and the room left over is filled again at the end.
proc fill_runs_near {x y window} {
  global block fill_masters
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    lassign [$inst getLocation] fill_x fill_y
    if {abs($fill_x - $x) > $window || abs($fill_y - $y) > $window} continue
    lappend cells [list $fill_y $fill_x [[$inst getMaster] getWidth] $inst]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $cells]]
}

set removed_fill {}
proc make_room {x y width} {
  global removed_fill
  set cells [fill_runs_near $x $y 20000]
  set best {}
  set best_distance {}
  for {set first 0} {$first < [llength $cells]} {incr first} {
    lassign [lindex $cells $first] row_y run_x
    set run_end $run_x
    set run {}
    for {set next $first} {$next < [llength $cells]} {incr next} {
      lassign [lindex $cells $next] cell_y cell_x cell_width inst
      if {$cell_y != $row_y || $cell_x != $run_end} break
      lappend run $inst
      set run_end [expr {$cell_x + $cell_width}]
      if {$run_end - $run_x >= $width} break
    }
    if {$run_end - $run_x < $width} continue
    set distance [expr {abs($run_x - $x) + abs($row_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $run_x $row_y [[lindex $run 0] getOrient] $run]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no run of fill cells $width wide near ($x, $y)"
  }
  lassign $best run_x row_y orient run
  foreach inst $run {
    lappend removed_fill [$inst getName]
    odb::dbInst_destroy $inst
  }
  return [list $run_x $row_y $orient]
}

# DELAY CELLS
# Each cell goes between the output's path and its port buffer, beside the cell that drives the path, so
# that the register's other loads keep their timing.
global_route -start_incremental
set added {}
set touched {}
foreach port $axi_outputs {
  set name [get_full_name $port]
  set buffer [output_buffer $port]
  set before [get_property $port slack_min]
  while {[get_property $port slack_min] < $hold_target} {
    set input [$buffer findITerm A]
    set path_net [$input getNet]
    set driver ""
    foreach pin [$path_net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    set index [llength $added]
    set cell [odb::dbInst_create $block $delay_master eco1_axi_hold_$index]
    set net [odb::dbNet_create $block eco1_axi_hold_net_$index]
    lassign [$driver getLocation] driver_x driver_y
    lassign [make_room $driver_x $driver_y [$delay_master getWidth]] cell_x cell_y orient
    $cell setOrient $orient
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus PLACED
    $input disconnect
    $input connect $net
    [$cell findITerm A] connect $path_net
    [$cell findITerm Y] connect $net
    lappend added [$cell getName]
    lappend touched [$path_net getName] [$net getName]
    if {[llength $added] > 4 * [llength $axi_outputs]} {
      error "hold at $name still [get_property $port slack_min] ps after [llength $added] delay cells"
    }
  }
  puts [format "%-14s hold without credit %6.1f -> %6.1f ps" $name $before [get_property $port slack_min]]
}
puts "[llength $added] delay cells added, [llength $removed_fill] fill cells removed"

# FILL AND ROUTE
filler_placement -prefix ECO1_FILL_ $fill_masters
global_connect
check_placement -verbose
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/6_eco1_drc.rpt -verbose 1

# CELLS CHANGED
set handle [open $build/reports/eco1_cells.txt w]
foreach name $added {
  puts $handle "added $name $::env(DELAY_CELL)"
}
foreach name $removed_fill {
  puts $handle "removed $name"
}
foreach inst [$block getInsts] {
  if {[string match ECO1_FILL_* [$inst getName]]} {
    puts $handle "added [$inst getName] [[$inst getMaster] getName]"
  }
}
close $handle

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/6_final.v
