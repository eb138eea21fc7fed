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

# CLOCK BALANCE
# The partitions' registers against the top's, on extracted wires, for the record.
source [file dirname [info script]]/balance.tcl
read_extraction $build/6_route.spef $::env(SDC_FILE)
puts [format "partition registers against top registers: %s ps" [lmap lag [partition_lag] { format %.0f $lag }]]

# REPORTS
set report $build/reports/6_route_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

write_db $build/6_route.odb
