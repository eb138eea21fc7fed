# FREE ROOM BESIDE A CELL
# The routed top is filled, so a new cell takes the run of abutting fill cells nearest the point that it
# serves, in one row. The run's fill cells are removed, and the room left over is filled again at the end.
set fill_masters {}
foreach flavor {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$flavor
  }
  lappend fill_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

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
