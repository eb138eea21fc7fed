source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/spares.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)
read_kit $build/lib {fakeram_256x128 fakeram_32x46}
read_db $build/3_scan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
bar_cells $::env(ALLOW_SLVT)

# The scan enable stays free in the layout, so that shift paths between flops get hold repair.
unset_case_analysis [get_ports scan_en]

# FIRST PLACEMENT
global_placement -density $::env(PLACE_DENSITY)

# SCAN CHAINS
set chains [stitch_scan_chains 16 scan_in scan_out scan_en $::env(SCAN_COLUMN) $::env(SCAN_AVOID_LAST)]
write_scan_chains $chains $build/scan_chains.tsv
puts "scan chains: [join [lmap chain $chains { llength $chain }] { }]"

# SPARE CELLS
# Spare groups come in after the stitch, so that no spare flop is in a chain, and before the timing-driven
# placement, which legalizes the other cells around them.
insert_spares $::env(SPARE_PITCH) clk

# PORT BUFFERS
# Each port gets a buffer of its own beside its pin. Test mode is let go of its case analysis meanwhile,
# since buffers are not put on inputs that it holds.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set_case_analysis 0 [get_ports test_mode]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area > $reports/4_place_area.txt
report_worst_slack -max > $reports/4_place_timing.txt
report_wns >> $reports/4_place_timing.txt
report_tns >> $reports/4_place_timing.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $reports/4_place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt

# Vt mix over the logic cells, taps left out
set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
set handle [open $reports/4_place_vt.txt w]
foreach {flavour label} {L LVT R RVT SL SLVT} {
    puts $handle [format "%-5s %7d %5.1f%%" $label [dict get $flavours $flavour] [expr {100.0 * [dict get $flavours $flavour] / $total}]]
}
puts $handle [format "%-5s %7d" cells $total]
close $handle

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
