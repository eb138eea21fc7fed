source $::env(FLOW_COMMON)/kit.tcl
set build $::env(BUILD_DIR)

source [file dirname [info script]]/corners.tcl
set_thread_count $::env(THREADS)
read_views $build/lib slow
read_db $build/4_repair.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
# Timing repair may take SLVT cells for the centre logic's long paths, whose share of the cells stays far
# under the specification's 28%.
bar_cells 1
source [file dirname [info script]]/strip.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# PARTITION CLOCK GATES
# The partitions' clock gates leave the register tree and get a tree of their own, so that the register tree
# is balanced among the top's own registers and the gates can be clocked early by the partitions' insertion.
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]
set gate_clocks [lmap k {0 1 2 3 4 5} { [$block findInst u_cluster_clock_gate_$k.u_icg] findITerm CLK }]
unset_dont_touch [get_cells u_cluster_clock_gate_*]
foreach term $gate_clocks {
  $term disconnect
}

# REGISTER TREE
# The kit estimates clock wires at 51 ohm/um, while the tree will run on M5 at about 19.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $tree_buffers -sink_clustering_enable

# PARTITION TRUNK
# A root buffer beside the clock port drives a trunk east and west along the top row of the south strip, with
# one buffer under each partition's clock pin that feeds the partition's gate and the next trunk buffer.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
proc trunk_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set gate_y [lindex [[$block findInst u_cluster_clock_gate_0.u_icg] getLocation] 1]
set centre [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_net [trunk_buffer partition_clock_root $clock_port_net $centre [expr {$gate_y - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]]
set sides {west {} east {}}
foreach k {0 1 2 3 4 5} {
  set x [lindex [[$block findInst u_cluster_clock_gate_$k.u_icg] getLocation] 0]
  dict lappend sides [expr {$x < $centre ? "west" : "east"}] [list $k $x [expr {abs($x - $centre)}]]
}
dict for {side taps} $sides {
  set feed $root_net
  foreach tap [lsort -real -index 2 $taps] {
    lassign $tap k x
    set feed [trunk_buffer partition_clock_$k $feed [expr {$x + 4 * $dbu}] $gate_y]
    [lindex $gate_clocks $k] connect $feed
  }
}

# GATED PARTITION CLOCKS
# The kit's smallest gate would drive the partition's clock pin with a slow edge, which lengthens the
# partition's insertion, so each gated clock gets a buffer beside the pin.
foreach k {0 1 2 3 4 5} {
  unset_dont_touch [get_nets -of_objects [get_pins u_cluster_$k/clk]]
  insert_buffer -net [get_full_name [get_nets -of_objects [get_pins u_cluster_$k/clk]]] -load_pins [get_pins u_cluster_$k/clk] \
    -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name partition_clock_buffer_$k -net_name partition_clock_pin_$k
}
set_propagated_clock [all_clocks]

# BALANCE
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/balance.tcl
balance_partitions -placement
balance_trees -placement

# DIVIDED CLOCK
# The AXI registers see the clock through the divider register, its clock-to-output delay, the clock mux and
# a tree of their own, so they would lag the core registers by some 250 ps. The divider register moves to the
# net of the core tree that leaves the least lag, tried among the tree buffers that arrive up to 150 ps before
# the lag is made up.
estimate_parasitics -placement
set net [[[$block findInst u_axi_clock_mux.u_mux] findITerm B1] getNet]
while {[set divider [[$net getFirstOutput] getInst]] ne "" && [$divider findITerm CLK] eq "NULL"} {
  set net [[lindex [lmap iterm [$divider getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
}
set lag [expr {[mean_clock_arrival axi_clk] - [mean_clock_arrival core_clk]}]
set target [expr {[get_property [get_pins [$divider getName]/CLK] arrival_max_rise] - $lag}]

# The divider register gets a buffer of its own, so that the tapped net takes one more load only.
set divider_net [[$divider findITerm CLK] getNet]
insert_buffer -net [$divider_net getName] -load_pins [get_pins [$divider getName]/CLK] \
  -buffer_cell BUFx4_ASAP7_75t_R -buffer_name divider_clock_buffer -net_name divider_clock
set tap_input [[[[[$divider findITerm CLK] getNet] getFirstOutput] getInst] findITerm A]

set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
  if {$arrival <= $target && $arrival > $target - 150} {
    lappend candidates [list [$output getNet] $arrival]
  }
}
estimate_parasitics -placement
set best [list [$tap_input getNet] [expr {[mean_clock_arrival axi_clk] - [mean_clock_arrival core_clk]}]]
foreach candidate [lrange [lsort -real -decreasing -index 1 $candidates] 0 11] {
  $tap_input disconnect
  $tap_input connect [lindex $candidate 0]
  estimate_parasitics -placement
  set trial [expr {[mean_clock_arrival axi_clk] - [mean_clock_arrival core_clk]}]
  if {abs($trial) < abs([lindex $best 1])} {
    set best [list [lindex $candidate 0] $trial]
  }
}
$tap_input disconnect
$tap_input connect [lindex $best 0]
estimate_parasitics -placement
puts [format "divider %s on %s: axi_clk lags core_clk by %.0f ps, %.0f ps before" [$divider getName] \
  [[lindex $best 0] getName] [lindex $best 1] $lag]

# PORT BUDGETS
# Port delays count from the mean arrival at the registers, which exists only now, so the constraints are read
# again with the tree built.
read_constraints $::env(SDC_FILE)

# REPAIR
estimate_parasitics -placement
# Test mode and the scan enable are let go of their case analysis while the long nets are repaired.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup
repair_timing -hold -hold_margin 10
puts "[adopt_fetch_cells] repair cells on fetch nets kept in the VDD_HPU strip"
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $build/reports/5_cts_timing.txt
report_clock_skew > $report
report_clock_latency >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $build/5_cts.odb
write_def $build/5_cts.def
