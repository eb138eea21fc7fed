source $::env(FLOW_COMMON)/kit.tcl
source [file dirname [info script]]/corners.tcl
set_thread_count $::env(THREADS)
read_views $::env(BUILD_DIR)/lib fast
read_db $::env(MEASURE_DB)
read_spef $::env(MEASURE_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# FETCH INPUT HOLD AT THE FAST CORNER
# Worst hold slack at each partition's fetch inputs, which take no hold buffer at the top, and the late delay
# of a clock delay buffer at this corner.
set handle [open $::env(MEASURE_OUT) w]
foreach k {0 1 2 3 4 5} {
  set worst 1e6
  foreach pin [get_pins u_cluster_$k/fetch_* -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e5} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  puts $handle "hold $k $worst"
}
set total 0.0
set count 0
foreach cell [get_cells *_delay_*] {
  set name [get_full_name $cell]
  set total [expr {$total + [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  incr count
}
puts $handle "step [expr {$count ? $total / $count : 16.0}]"
close $handle
