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
# The kit estimates clock wires at 51 ohm/um, while the tree will run on M5 at about 19. LVT buffers and
# leaves that aim at 60 ps of slew at the slow corner keep the tree shallow, as in the partition.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -no_inverters \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# PARTITION TRUNK
# The trunk starts from the clock port at the middle of the strip and reaches the six partition clock gates
# through three levels of buffers: one over the middle of each half's run to the port, one over the middle
# of each half, and one for each partition midway between the half's middle and its partition. Every gate
# is then 125 + 125 + 83 + 83 um of wire and four buffers from the port, whichever partition it serves.
# The trunk's nets run on M6 and M7, and the nets of each level are routed to one length: the middle
# partition's last wire runs out and back.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
proc trunk_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  $buffer setLocation [expr {round($x)}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}
set gate_y [lindex [[$block findInst u_cluster_clock_gate_0.u_icg] getLocation] 1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {$gate_y - 2 * $row_height}]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set gate_x {}
foreach k {0 1 2 3 4 5} {
  lappend gate_x [lindex [[$block findInst u_cluster_clock_gate_$k.u_icg] getLocation] 0]
}

# The register tree's root buffers leave the port's net here and join the trunk below.
set register_roots {}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "u_axi_clock_mux.u_mux"} {
    lappend register_roots $iterm
  }
}
foreach iterm $register_roots {
  $iterm disconnect
}

set root_net [trunk_buffer partition_clock_root $clock_port_net $centre $trunk_y]
set first_level {}
set second_level {}
set last_level {}
foreach {side members} {west {0 1 2} east {3 4 5}} {
  set middle [lindex $gate_x [lindex $members 1]]
  set half_net [trunk_buffer partition_clock_${side}_1 $root_net [expr {($centre + $middle) / 2}] $trunk_y]
  set middle_net [trunk_buffer partition_clock_${side}_2 $half_net $middle $trunk_y]
  foreach k $members {
    # The middle partition's buffer stands beside the half's middle buffer, so that the middle buffer's
    # three loads lie evenly on its wire, and the router gives its wire to the gate the others' length.
    set tap [trunk_buffer partition_clock_$k $middle_net [expr {($middle + [lindex $gate_x $k]) / 2.0}] $trunk_y]
    [lindex $gate_clocks $k] connect $tap
    lappend last_level [$tap getName]
  }
  lappend first_level [$half_net getName]
  lappend second_level [$middle_net getName]
}

# REGISTER TREE ON THE TRUNK
# The top's register tree hangs on the trunk's root beside the partitions' branches.
foreach iterm $register_roots {
  $iterm connect $root_net
}

set trunk_nets [lmap inst [get_cells partition_clock_*] { [[[sta::sta_to_db_inst $inst] findITerm Y] getNet] getName }]
set_dont_touch [get_cells partition_clock_*]
set_dont_touch [get_nets $trunk_nets]
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
foreach level [list $first_level $second_level $last_level] {
  set_net_routing -match_length 5 [get_nets $level]
}
puts "clock trunk: [llength $trunk_nets] nets, buffers at x [lmap inst [get_cells partition_clock_*] { format %.1f [expr {[lindex [[sta::sta_to_db_inst $inst] getLocation] 0] / double($dbu)}] }]"

# PARTITION CLOCK GATES
# Each gate drives its partition's clock pin straight. The RTL's gate is swapped for the LVT gate of four
# times its drive, whose edge at the pin keeps the partition's insertion near its fastest.
set gate_master [[ord::get_db] findMaster $::env(PARTITION_GATE)]
foreach k {0 1 2 3 4 5} {
  [$block findInst u_cluster_clock_gate_$k.u_icg] swapMaster $gate_master
}
set_dont_touch [get_cells u_cluster_clock_gate_*]
set_propagated_clock [all_clocks]

# BALANCE
# The partitions' registers come about 230 ps after their pins, behind their gate and their own tree, which a
# tree over the top's registers along the strip does not match. Delay buffers go ahead of the register tree's
# roots, beside the trunk's root, until the two are level within 10 ps on average. They are cell delays, as
# most of the partitions' path is, so the two stay level at the fast corner too.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/balance.tcl
set delay_master [[ord::get_db] findMaster $::env(REGISTER_DELAY_BUFFER)]
set register_net $root_net
set delays 0
$root_net setDoNotTouch 0
estimate_parasitics -placement
while {1} {
  set lags [partition_lag]
  set mean [expr {[tcl::mathop::+ {*}$lags] / [llength $lags]}]
  puts [format "partition registers against top registers: %s ps" [lmap lag $lags { format %.0f $lag }]]
  if {$mean <= 10} break
  if {[incr delays] > 24} {
    error "the top's registers are still [format %.0f $mean] ps ahead of the partitions' after 24 delay buffers"
  }
  set buffer [odb::dbInst_create $block $delay_master register_clock_delay_$delays]
  $buffer setLocation [expr {round($centre)}] [expr {$trunk_y - 2 * $row_height}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block register_clock_delay_net_$delays]
  $output setSigType CLOCK
  foreach iterm $register_roots {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $register_net
  [$buffer findITerm Y] connect $output
  set register_net $output
  estimate_parasitics -placement
}
$root_net setDoNotTouch 1
if {$delays} {
  set_dont_touch [get_cells register_clock_delay_*]
}
puts "$delays delay buffers ahead of the register tree"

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
