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
bar_cells 0
source [file dirname [info script]]/strip.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]

# HOLD REPAIR ON EXTRACTED WIRES
# The last hold misses of the routed top are repaired on its extracted wires, one corner a session, and only
# the changed nets are routed again. Setup repair here gained nothing, since its worst ends are the fetch
# ports, whose nets it may not touch. The nets at the partitions' fetch pins take no
# cell, since the fetch-port buffers must drive those pins alone.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach k {0 1 2 3 4 5} {
  set_dont_touch [get_nets -of_objects [get_pins u_cluster_$k/fetch_*]]
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 15
puts "[adopt_fetch_cells] repair cells on fetch nets kept in the VDD_HPU strip"
detailed_placement
check_placement -verbose
global_route -end_incremental

# FILL
place_fill

# DETAILED ROUTE
detailed_route -output_drc $build/reports/${stage}_drc.rpt -verbose 1

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set report $build/reports/${stage}_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

write_db $build/$stage.odb
if {[info exists ::env(ECO_FINAL)] && $::env(ECO_FINAL)} {
  write_def $build/6_final.def
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/6_final.v
}
