source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/corners.tcl
set build $::env(BUILD_DIR)
set mode $::env(MODE)

set_thread_count $::env(THREADS)
read_kit_corners $build/lib {fakeram_256x128 fakeram_32x46} slow
read_db $build/6_final.odb
read_spef $build/6_final_slow.spef

# The mode's constraints are read as sign-off reads them, with the clocks propagated, so that each port
# budget's reference register is the one picked on the final layout at the slow corner. The file written
# names that register and needs nothing else.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $build/cluster_$mode.sdc
