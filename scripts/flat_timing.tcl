set platform $::env(FLOW_HOME)/platforms/asap7
set top_build $::env(TOP_BUILD)
set cluster_build $::env(CLUSTER_BUILD)
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)

set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner takes the run-time copies of the flow, the fast one the kit's own views. The SRAMs have a
# single typical view, which serves both.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set slow [glob $top_build/lib/asap7sc7p5t_${group}_${vt}_SS_*.lib]
    if {$corner eq "slow"} {
      read_liberty $slow
    } else {
      read_liberty [glob $platform/lib/NLDM/[string map {_SS_ _FF_} [file tail $slow]]*]
    }
  }
}
foreach macro {fakeram_256x128 fakeram_32x46} {
  read_liberty $cluster_build/lib/$macro.lib
}

# NETLISTS
# The partition's routed netlist stands in for its timing view, so every partition instance is a module of
# the hierarchy. Without LEF the link fails on any cell that no Liberty file has.
read_verilog $cluster_build/6_final.v
read_verilog $top_build/6_final.v
if {![link_design -hier -no_black_boxes yamuna_ic]} {
  error "the flat netlist did not link"
}

set partitions [get_cells -quiet -filter "ref_name == cluster" *]
if {![llength $partitions]} {
  error "no partition instance in the top netlist"
}
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    error "[get_full_name $partition] is linked to a library cell, not to the partition netlist"
  }
}

# PARASITICS
# Where the top joins two partition inputs on one net (the region of refills and invalidations), the
# reader adds both port nets of the partition to the top's net and warns that it summed them.
read_spef $top_build/6_final_$corner.spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $cluster_build/6_final_$corner.spef
}

# Every driver whose net has a load must be annotated. An output left open, or on a net with no load, such
# as an adder's unused carry, needs none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {![llength $net]} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net]]
  if {$loads} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] drivers have no parasitics, among them [lrange $missing 0 4]"
}

# CONSTRAINTS OF THE MODE
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# REPORTS
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup > 1e30 || $hold > 1e30} {
  error "no constrained path in mode $mode"
}

set file [open $report w]
puts $file "flat timing, mode $mode, corner $corner, [llength $partitions] partitions"
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 10 -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

puts [format "FLAT TIMING %s %s: setup %.1f, hold %.1f" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
  exit 1
}
