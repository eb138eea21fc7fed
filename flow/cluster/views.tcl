source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/corners.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)

# A session holds one corner: with several loaded, every view would take the slow clock-to-output.
set_thread_count $::env(THREADS)
read_kit_corners $build/lib {fakeram_256x128 fakeram_32x46} [list $corner]
read_db $build/6_final.odb

# CONSTRAINTS
# The views' constraints have no driving cell on the inputs, whose delay the model would otherwise count
# into every arc from the clock port. Test mode and the scan enable are left free, so that the model keeps
# the scan arcs that the top times in shift mode.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {test_mode scan_en}]

# PARASITICS
set_cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final_$corner.spef
read_spef $build/6_final_$corner.spef

# VIEWS
write_timing_model -library_name cluster_$corner $build/cluster_$corner.lib
# Obstructions cover whole layers, since obstructions that follow each inner wire leave the top's router
# slivers at the partition's edge (109 router violations at its south pins).
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/cluster.lef
}
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
