set platform $::env(FLOW_HOME)/platforms/asap7
set top_build $::env(TOP_BUILD)
set cluster_build $::env(CLUSTER_BUILD)
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)

set_thread_count $::env(THREADS)
source [file dirname [info script]]/../flow/yamuna_ic/corners.tcl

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

# Every driver whose net has a load must be annotated.
source [file dirname [info script]]/parasitics.tcl
set missing [drivers_without_parasitics]
if {[llength $missing]} {
  error "[llength $missing] drivers have no parasitics, among them [lrange $missing 0 4]"
}

# PORT REFERENCE
# Sign-off times the top with the partitions as macros, and its port budgets count from the top register
# nearest the mean arrival of the top's own registers. Here the partitions' registers are registers of the
# netlist too, and their mean lies later, which would move every port budget. Each delay that counts from
# a register is set against the register that sign-off's rule picks among the top's own.
proc top_reference {clock} {
  if {[dict exists $::top_references $clock]} {
    return [dict get $::top_references $clock]
  }
  set latencies {}
  set partition_total 0.0
  set partition_count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match u_cluster_* [get_full_name $pin]]} {
      set arrival [get_property $pin arrival_max_rise]
      if {abs($arrival) < 1e6} {
        set partition_total [expr {$partition_total + ($arrival + [get_property $pin arrival_min_rise]) / 2}]
        incr partition_count
      }
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e6 || abs($late) > 1e6} continue
    lappend latencies [list [get_full_name $pin] [expr {($early + $late) / 2}]]
  }
  if {![llength $latencies]} {
    error "no register of the top's own is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 1}]] / [llength $latencies]}]
  set ranked [lmap entry $latencies {list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0]}]
  set name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  puts [format "PORT REFERENCE %s: %s, mean of %d top registers %.1f" $clock $name [llength $latencies] $mean]
  if {$partition_count} {
    puts [format "partition registers of %s: %d, mean %.1f" $clock $partition_count \
      [expr {$partition_total / $partition_count}]]
  }
  dict set ::top_references $clock $name
  return $name
}

# With FETCH_REFERENCE=block, a delay on fetch ports alone keeps the register that the rule picks over
# every register of the block, the top's and the partitions'. This measures the budgets against a chip
# clock balanced to that mean, which is not where sign-off counts them from.
set fetch_reference [expr {[info exists ::env(FETCH_REFERENCE)] ? $::env(FETCH_REFERENCE) : "top"}]
if {$fetch_reference ni {top block}} {
  error "FETCH_REFERENCE must be top or block, not $fetch_reference"
}

proc fetch_ports_only {ports} {
  foreach port $ports {
    if {![string match fetch_* [get_full_name $port]]} {
      return 0
    }
  }
  return [llength $ports]
}

proc top_reference_call {call} {
  set at [lsearch -exact $call -reference_pin]
  if {$at < 0} {
    return $call
  }
  set clock [get_name [get_clocks [lindex $call [lsearch -exact $call -clock]+1]]]
  if {$::fetch_reference eq "block" && [fetch_ports_only [lindex $call end]]} {
    dict set ::block_references $clock [get_full_name [lindex $call $at+1]]
    return $call
  }
  return [lreplace $call $at+1 $at+1 [get_pins [top_reference $clock]]]
}

# CONSTRAINTS OF THE MODE
set ::top_references {}
set ::block_references {}
set ::output_delays {}
rename ::set_input_delay ::mode_input_delay
rename ::set_output_delay ::mode_output_delay
proc ::set_input_delay {args} {
  ::mode_input_delay {*}[top_reference_call $args]
}
proc ::set_output_delay {args} {
  set call [top_reference_call $args]
  lappend ::output_delays $call
  ::mode_output_delay {*}$call
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {![dict size $::top_references]} {
  error "no port delay of mode $mode counts from a register"
}

# The layout tool times a maximum output delay against its reference register's early arrival, as the
# top's flow corrects for.
correct_output_delays $::output_delays

# REPORTS
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup > 1e30 || $hold > 1e30} {
  error "no constrained path in mode $mode"
}

set file [open $report w]
puts $file "flat timing, mode $mode, corner $corner, [llength $partitions] partitions"
dict for {clock pin} $::top_references {
  puts $file "port reference of $clock: $pin"
}
dict for {clock pin} $::block_references {
  set arrival [expr {([get_property [get_pins $pin] arrival_max_rise] + [get_property [get_pins $pin] arrival_min_rise]) / 2}]
  puts $file [format "fetch port reference of %s over every register of the block: %s, %.1f ps" $clock $pin $arrival]
}
if {$fetch_reference eq "block" && ![dict size $::block_references]} {
  puts $file "no delay of mode $mode is on fetch ports alone, so every port counts from the top's reference"
}
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# Worst slack of each partition's fetch ports, four cores a partition.
set fetch_widths {fetch_req_valid 1 fetch_req_ready 1 fetch_req_addr 30 fetch_rsp_valid 1 fetch_rsp_ready 1
  fetch_rsp_data 32 fetch_rsp_error 1}
set port_sets {}
foreach port [get_ports -quiet fetch_*] {
  if {![regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] -> bus bit] || ![dict exists $fetch_widths $bus]} {
    error "fetch port [get_full_name $port] has no known width"
  }
  dict lappend port_sets "u_cluster_[expr {$bit / [dict get $fetch_widths $bus] / 4}] [get_property $port direction]" $port
}
proc worst {side ports delay} {
  set paths [find_timing_paths $side $ports -path_delay $delay -sort_by_slack -group_path_count 1]
  set slacks [lmap path $paths { get_property $path slack }]
  expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}
}
set file [open $report a]
puts $file ""
puts $file "fetch ports by partition, worst slack in ps"
puts $file [format "%-12s %-7s %8s %8s" partition ports setup hold]
foreach key [lsort [dict keys $port_sets]] {
  lassign $key partition direction
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set ports [dict get $port_sets $key]
  puts $file [format "%-12s %-7s %8s %8s" $partition ${direction}s [worst $side $ports max] [worst $side $ports min]]
}
puts $file ""
close $file
report_checks -path_delay max -format end -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 10 -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

puts [format "FLAT TIMING %s %s, fetch ports from the %s reference: setup %.1f, hold %.1f" $mode $corner \
  $fetch_reference $setup $hold]
if {$setup < 0 || $hold < 0} {
  exit 1
}
