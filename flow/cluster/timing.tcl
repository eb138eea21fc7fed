source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/corners.tcl
source [file dirname [info script]]/report.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set stage $::env(STAGE)

set_thread_count $::env(THREADS)
read_kit_corners $build/lib {fakeram_256x128 fakeram_32x46} {slow fast}
read_db $build/$stage.odb

# CONSTRAINTS OF THE MODE
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
# Placed stages are estimated, routed ones extracted. The timer keeps its estimates until the extraction
# comes back as SPEF.
if {[string match 6_* $stage]} {
    set_cut_resistances
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $reports/${stage}_$::env(MODE).spef
    read_spef $reports/${stage}_$::env(MODE).spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
report_stage $stage $::env(MODE)
