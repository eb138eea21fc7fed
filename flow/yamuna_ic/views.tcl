source $::env(FLOW_COMMON)/kit.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)

# A session holds one corner: with several loaded, every view would take the slow clock-to-output.
source [file dirname [info script]]/corners.tcl
set_thread_count $::env(THREADS)
read_views $build/lib $corner
read_db $build/6_final.odb
read_spef $build/6_final_$corner.spef

# CONSTRAINTS
# The view is of the functional mode. Its constraints have no driving cell on the inputs, whose delay the
# model would otherwise count into every arc from the clock port.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name yamuna_ic_$corner $build/yamuna_ic_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/yamuna_ic.lef
}
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
