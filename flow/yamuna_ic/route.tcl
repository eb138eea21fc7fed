source $::env(FLOW_COMMON)/kit.tcl
set build $::env(BUILD_DIR)

source [file dirname [info script]]/corners.tcl
set_thread_count $::env(THREADS)
read_views $build/lib slow
read_db $build/5_hold_shift_fast.odb
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# Timing repair may take SLVT cells for the centre logic's long paths, whose share of the cells stays far
# under the specification's 28%.
bar_cells 1
source [file dirname [info script]]/strip.tcl

set block [ord::get_db_block]

# GLOBAL ROUTE
# Signals stay on M2 to M7; M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/6_congestion.rpt

# REPAIR ON ROUTED ESTIMATES
# Hold was repaired in every mode and corner before; slew and setup are repaired once more on the routed
# estimates, keeping the hold buffers. Test mode and the scan enable are let go of their case analysis while
# the long nets are repaired.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -skip_buffer_removal
puts "[adopt_fetch_cells] repair cells on fetch nets kept in the VDD_HPU strip"
detailed_placement
global_route -start_incremental
global_route -end_incremental

# FILL
puts "[place_fill] cells of the strip moved to VDD_HPU after fill"

# DETAILED ROUTE
detailed_route -output_drc $build/reports/6_route_drc.rpt -verbose 1
check_placement -verbose

# TRUNK TRIM
# On extracted wires the six partitions' registers come out up to some 40 ps apart, since the routed legs and
# the loads at each level's ends are not quite alike. Each partition's last trunk buffer and clock gate take
# the SLVT, LVT or RVT flavour of their footprint, which moves its clock by about 5 to 8 ps a step without a
# change to the wires, until every partition stands within 4 ps of the six's median where a step allows.
source [file dirname [info script]]/balance.tcl
read_extraction $build/6_route.spef $::env(SDC_FILE)
set flavours {SL L R}
proc trim_step {k direction} {
  set block [ord::get_db_block]
  foreach name [list partition_clock_$k u_cluster_clock_gate_$k.u_icg] {
    set inst [$block findInst $name]
    regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> cell flavour
    set index [expr {[lsearch $::flavours $flavour] + $direction}]
    if {$index < 0 || $index >= [llength $::flavours]} continue
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_[lindex $::flavours $index]]
    $inst setDoNotTouch 1
    return 1
  }
  return 0
}
for {set round 0} {$round < 4} {incr round} {
  set lags [partition_lag]
  puts [format "partition registers against top registers: %s ps" [lmap lag $lags { format %.0f $lag }]]
  set median [lindex [lsort -real $lags] 2]
  set moved 0
  foreach lag $lags k {0 1 2 3 4 5} {
    if {$lag < $median - 4} {
      incr moved [trim_step $k 1]
    } elseif {$lag > $median + 4} {
      incr moved [trim_step $k -1]
    }
  }
  if {!$moved} break
}
# The delay buffers ahead of the register tree take the RVT or SLVT flavour in turn, until the partitions'
# registers stand 14 to 26 ps after the top's on average, by their views. Timed flat, the partitions' own
# trees come out about 20 ps earlier than their views give, so the two then stand level. The fetch inputs
# into a partition, which carry the top's 330 ps and its port buffer against the partition's 400 ps budget,
# gain by it, and the fetch outputs keep over 100 ps.
set delay_cells [lsort -dictionary [lmap inst [get_cells register_clock_delay_*] { get_full_name $inst }]]
foreach name $delay_cells {
  set lags [partition_lag]
  set mean [expr {[tcl::mathop::+ {*}$lags] / [llength $lags]}]
  if {abs($mean - 20) <= 6} break
  set inst [[ord::get_db_block] findInst $name]
  regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> cell flavour
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_[expr {$mean > 20 ? "R" : "SL"}]]
  $inst setDoNotTouch 1
}
puts [format "partition registers against top registers: %s ps" [lmap lag [partition_lag] { format %.0f $lag }]]
puts "trunk cells: [lmap k {0 1 2 3 4 5} { list [[[[ord::get_db_block] findInst partition_clock_$k] getMaster] getName] [[[[ord::get_db_block] findInst u_cluster_clock_gate_$k.u_icg] getMaster] getName] }]"

# REPORTS
set report $build/reports/6_route_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

write_db $build/6_route.odb
