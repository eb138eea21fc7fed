source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/corners.tcl
source [file dirname [info script]]/report.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)
read_kit_corners $build/lib {fakeram_256x128 fakeram_32x46} {slow fast}
read_db $build/5_cts.odb
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
bar_cells $::env(ALLOW_SLVT)
unset_case_analysis [get_ports scan_en]

# GLOBAL ROUTE
# Signals stay on M2 to M6, below the top's M7.
set_routing_layers -signal M2-M6 -clock M4-M6
if {[catch {global_route -congestion_report_file $reports/6_congestion.rpt -verbose} message]} {
    error "global route ends with overflow: $message"
}
puts "global route: no overflow"

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage 6_groute func
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 6_grepair func

# DETAILED ROUTE
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check runs for the record only.
puts "antenna violations: [check_antennas -report_file $reports/6_antenna.txt]"

# FILLER CELLS
filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose

# FINAL CHECKS
drt::check_drc -output_file $reports/6_route_check.rpt
set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/6_route_check.rpt]]]
puts "router violations after fill: $violations"

write_db $build/6_route.odb

# ROUTED TIMING
# The timer keeps its estimates until the extraction comes back as SPEF.
set_cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef
report_stage 6_route func
