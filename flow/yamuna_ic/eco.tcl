source $::env(FLOW_COMMON)/kit.tcl
set build $::env(BUILD_DIR)
set stage $::env(ECO_STAGE)

source [file dirname [info script]]/corners.tcl
set_thread_count $::env(THREADS)
read_views $build/lib $::env(ECO_CORNER)
read_db $build/$::env(ECO_FROM).odb
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# Timing repair may take SLVT cells for the centre logic's long paths, whose share of the cells stays far
# under the specification's 28%.
bar_cells 1
source [file dirname [info script]]/strip.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]

# REPAIR ON EXTRACTED WIRES
# The last setup and hold misses of the routed top are repaired on its extracted wires, one corner a session,
# and only the changed nets are routed again. Setup is repaired at the slow corner alone, before hold, over
# every end that misses, since the estimates that the earlier repairs used differ from the routed wires
# inside the centre logic. Setup keeps 15 ps in hand for the hold buffers of the fast corner, and hold
# 5 ps for the difference between this extraction and sign-off's. The nets at the partitions' fetch pins take no cell, since the fetch-port buffers
# must drive those pins alone.
read_extraction $build/$stage.spef $::env(ECO_SDC)
foreach k {0 1 2 3 4 5} {
  set_dont_touch [get_nets -of_objects [get_pins u_cluster_$k/fetch_*]]
}
remove_fillers
global_route -start_incremental
if {$::env(ECO_CORNER) eq "slow"} {
  repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal
}
# A session of one corner cannot see the other corner's setup, so hold repair mends only the ends that miss
# its margin and pads no others.
repair_timing -hold -hold_margin 8 -hold_missed_only
if {$::env(ECO_CORNER) eq "fast"} {
  source [file dirname [info script]]/axi_hold.tcl
  puts "[repair_axi_output_hold $::env(AXI_HOLD_TARGET) $::env(AXI_DELAY_CELL)] delay cells at the AXI4-Lite outputs"
}
puts "[adopt_fetch_cells] repair cells on fetch nets kept in the VDD_HPU strip"
detailed_placement
check_placement -verbose
global_route -end_incremental

# FILL
place_fill

# DETAILED ROUTE
detailed_route -output_drc $build/reports/${stage}_drc.rpt -verbose 1

# REPORTS
read_extraction $build/$stage.spef $::env(ECO_SDC)
set report $build/reports/${stage}_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

write_db $build/$stage.odb
