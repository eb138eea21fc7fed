source $::env(FLOW_COMMON)/kit.tcl
set build $::env(BUILD_DIR)
set start $::env(ECO_START)

source $::env(FLOW_TOP)/corners.tcl
set_thread_count $::env(THREADS)
read_views $start/lib slow
read_db $start/6_final.odb
read_spef $start/6_final_slow.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set db [ord::get_db]
set fill_masters {}
foreach flavor {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$flavor
  }
  lappend fill_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# THE PATCH
# eco_cells lists each gate to add, with the synthesized gate it copies and its pins, and eco_roots the
# register pins that move onto the new logic. A pin takes a new net, a net that the layout has, the net on
# a kept register's or macro's pin, or the net of a port.
source $::env(ECO_CONE)
if {[llength $eco_roots] == 0} {
  error "the patch moves no register pin"
}
set patch_registers [lsort -unique [lmap root $eco_roots { lindex $root 0 }]]
foreach register $patch_registers {
  puts "before the patch: [get_property [get_pins $register/D] slack_max] ps setup at $register/D"
}

proc layout_net {kind args} {
  global block
  switch $kind {
    net {
      lassign $args name origin
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        if {$origin eq "layout"} {
          error "the layout has no net $name"
        }
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      lassign $args inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "the layout has no instance $inst_name"
      }
      set net [[$inst findITerm $pin_name] getNet]
    }
    port {
      set net [[$block findBTerm [lindex $args 0]] getNet]
    }
    default {
      error "unknown reference $kind"
    }
  }
  if {$net eq "NULL"} {
    error "no net for $kind $args"
  }
  return $net
}

global_route -start_incremental
set added {}
set touched {}
foreach cell $eco_cells {
  lassign $cell name master_name copied pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach pin $pins {
    set net [layout_net {*}[lrange $pin 1 end]]
    [$inst findITerm [lindex $pin 0]] connect $net
    lappend touched [$net getName]
  }
  lappend added [list $name $master_name $copied]
}

set old_nets {}
foreach root $eco_roots {
  lassign $root register pin_name
  set iterm [[$block findInst $register] findITerm $pin_name]
  set old_net [$iterm getNet]
  set new_net [layout_net {*}[lrange $root 2 end]]
  $iterm disconnect
  $iterm connect $new_net
  lappend old_nets $old_net
  lappend touched [$old_net getName] [$new_net getName]
  puts "$register/$pin_name moves from [$old_net getName] to [$new_net getName]"
}

# DEAD GATES
# A gate whose outputs no longer reach a load is removed, and the nets that fed it are looked at in turn.
# Registers, clock cells, macros and ports stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set dead_nets {}
set candidates $old_nets
while {[llength $candidates] > 0} {
  set net [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[has_loads $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    lappend dead_nets [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [$master getName]]} continue
  set dead_outputs 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set dead_outputs 0
    }
  }
  if {!$dead_outputs} continue
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $pin_net
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    lappend dead_nets [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    lappend touched [$input getName]
    lappend candidates $input
  }
}
puts "[llength $added] cells added, [llength $removed] dead cells removed, [llength $dead_nets] nets removed"

# PLACEMENT
# Each new cell takes the run of fill cells nearest the pins that it connects, in one row, and the room of the
# removed gates is filled at the end. Cells are placed from the registers back, so that each finds some of
# its neighbours already placed.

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

proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lappend points [$other_inst getLocation]
    }
  }
  return $points
}

set unplaced [lreverse [lmap cell $added { $block findInst [lindex $cell 0] }]]
while {[llength $unplaced] > 0} {
  set progress 0
  foreach inst $unplaced {
    set points [placed_neighbours $inst]
    if {[llength $points] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set x [expr {$sum_x / [llength $points]}]
    set y [expr {$sum_y / [llength $points]}]
    lassign [make_room $x $y [[$inst getMaster] getWidth]] cell_x cell_y orient
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    puts [format "%-10s %-22s at (%.3f, %.3f) um, %d pins placed around (%.3f, %.3f)" [$inst getName] \
      [[$inst getMaster] getName] [expr {$cell_x / 1000.0}] [expr {$cell_y / 1000.0}] [llength $points] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set unplaced [lsearch -all -inline -not -exact $unplaced $inst]
    set progress 1
  }
  if {!$progress} {
    error "[llength $unplaced] new cells have no placed neighbour"
  }
}

# FILL AND ROUTE
filler_placement -prefix ECO2_FILL_ $fill_masters
global_connect
check_placement -verbose
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental
detailed_route -output_drc $build/reports/6_eco2_drc.rpt -verbose 1

# CELLS AND NETS CHANGED
set handle [open $build/reports/eco2_cells.txt w]
foreach cell $added {
  lassign $cell name master copied
  puts $handle "added $name $master copies $copied"
}
foreach cell $removed {
  puts $handle "removed [lindex $cell 0] [lindex $cell 1] dead"
}
foreach name $dead_nets {
  puts $handle "removed net $name"
}
foreach name $removed_fill {
  puts $handle "removed $name fill"
}
foreach inst [$block getInsts] {
  if {[string match ECO2_* [$inst getName]]} {
    puts $handle "added [$inst getName] [[$inst getMaster] getName] fill"
  }
}
foreach name $rerouted {
  puts $handle "rerouted $name"
}
close $handle

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/6_final.v
