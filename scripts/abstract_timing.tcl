source $::env(FLOW_COMMON)/kit.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set view $::env(VIEW)
set build $::env(BUILD_DIR)
set report $::env(REPORT)

set_thread_count $::env(THREADS)

# LIBRARIES
# One corner a session, as the views were written.
if {$level eq "cluster"} {
  source $::env(FLOW_COMMON)/corners.tcl
  read_kit_corners $build/lib {fakeram_256x128 fakeram_32x46} [list $corner]
} else {
  source [file dirname [info script]]/../flow/yamuna_ic/corners.tcl
  read_views $build/lib $corner
}

# DESIGN
# The routed netlist with its extracted wires, or the level's timing view in a wrapper whose ports drive the
# view's pins straight.
if {$view eq "netlist"} {
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)
} elseif {$view eq "abstract"} {
  read_lef $::env(ABSTRACT_LEF)
  read_liberty $::env(LIBERTY)
  read_verilog $::env(WRAPPER)
  link_design ${level}_wrapper
} else {
  error "no view $view"
}

# CONSTRAINTS
# Every port budget counts from the clock edge at the clock port, since the timing view has no register to
# count from. The constraints are read before the clocks are propagated, so that none picks a reference
# register in the netlist either.
if {[info exists ::env(FORWARDED_LATENCY)]} {
  set forwarded_latency $::env(FORWARDED_LATENCY)
}
source /opt/signoff/sdc.tcl
read_sdc $::env(CONTEXT_SDC)
set_propagated_clock [all_clocks]

# PORT GROUPS
# A group holds the ports of one direction whose names share their first word (fetch, refill, miss, axi).
# Clock ports form none.
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  set word [lindex [split [regsub {\[.*} $name {}] _] 0]
  dict lappend groups "[get_property $port direction] $word" $port
}

proc worst_slack {direction ports delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return [format %.1f [get_property $worst slack]]
}

proc group_slacks {groups} {
  set slacks {}
  dict for {group ports} $groups {
    lassign $group direction word
    dict set slacks $group [list [worst_slack $direction $ports max] [worst_slack $direction $ports min]]
  }
  return $slacks
}

# The view's arcs hold the clock paths inside the block, so it can give no credit for a clock path that a
# port's clock shares with the registers behind it (the forwarded AXI4-Lite clock). Both views are compared
# without that credit, and the netlist's figures with it are kept beside them.
if {$view eq "netlist"} {
  set credited [group_slacks $groups]
}
sta::set_crpr_enabled 0
set slacks [group_slacks $groups]

set file [open $report w]
puts $file "# group\tsetup\thold"
dict for {group figures} $slacks {
  lassign $figures setup hold
  puts $file "$group\t$setup\t$hold"
  set shown [format "%-8s %-16s setup %8s  hold %8s" $view $group $setup $hold]
  if {$view eq "netlist"} {
    lassign [dict get $credited $group] setup hold
    puts $file "# credited $group\t$setup\t$hold"
    append shown [format "   with common-path credit: setup %8s  hold %8s" $setup $hold]
  }
  puts $shown
}

# FORWARDED CLOCK
# The top's view has no arc to the forwarded AXI4-Lite clock, so the netlist session measures its latency at
# the port, which the wrapper's constraints then add.
if {$view eq "netlist" && [llength [get_clocks -quiet axi_clk_out]]} {
  set pin [sta::get_port_pin [get_ports axi_clk_out]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $file [format "# forwarded clock latency\t%.1f\t%.1f" $late $early]
  puts [format "forwarded clock axi_clk_out: latency %.1f late, %.1f early" $late $early]
}
close $file
