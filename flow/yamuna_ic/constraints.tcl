source $::env(FLOW_COMMON)/kit.tcl
set build $::env(BUILD_DIR)
set mode $::env(MODE)

source [file dirname [info script]]/corners.tcl
set_thread_count $::env(THREADS)
read_views $build/lib slow
read_db $build/6_final.odb
read_spef $build/6_final_slow.spef

# The mode's constraints are read as sign-off reads them, with the clocks propagated, so that each port
# budget's reference register is the one picked on the final layout at the slow corner. The file written
# names that register and needs nothing else.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $build/yamuna_ic_$mode.sdc
