source $::env(FLOW_COMMON)/kit.tcl
source [file dirname [info script]]/corners.tcl
set build $::env(BUILD_DIR)

set_thread_count $::env(THREADS)
read_views $build/lib $::env(CORNER)
read_db $build/6_final.odb

# PARASITICS
# The kit has a single set of extraction rules, so the files of both corners hold the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
