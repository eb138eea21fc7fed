source $::env(FLOW_COMMON)/kit.tcl
set build $::env(BUILD_DIR)

source [file dirname [info script]]/corners.tcl
set_thread_count $::env(THREADS)
read_views $build/lib slow
read_db $build/4_stitch.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
# Timing repair may take SLVT cells for the centre logic's long paths, as in the later stages.
bar_cells 1
source [file dirname [info script]]/strip.tcl
source $::env(FLOW_COMMON)/spares.tcl

# SPARE CELLS
# The scan segments are stitched by now, so no spare flop joins a chain, and the legalization below places
# the other cells around the groups. The groups of the fetch-buffer strip join its fence and its VDD_HPU rails.
# No clock runs in that strip, and clocking its spare flops from clk drew 29 tree buffers into it and made
# the register tree 80 to 98 ps later, so their clock pins are tied. Sign-off's constraint checks accept a
# register with a constant clock.
insert_spares $::env(SPARE_PITCH) clk hpu

# REPAIR
# The clocks are still ideal. The partitions' views carry their clock tree delay, which the timer takes off
# at an ideal clock pin, so each partition's registers are timed as if the tree had balanced them with the
# top's. The scan segments are stitched by now, so their wires are repaired too.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup
puts "[adopt_fetch_cells] repair cells on fetch nets kept in the VDD_HPU strip"
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $build/reports/4_repair_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 10 -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $build/4_repair.odb
write_def $build/4_repair.def
