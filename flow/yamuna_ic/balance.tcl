# Clock balance between the partitions and the top's registers. A partition's registers sit the insertion
# delay of its timing view after its clock pin.

proc table_values {text from} {
  set start [expr {[string first "(\"" $text $from] + 2}]
  split [string range $text $start [expr {[string first "\"" $text $start] - 1}]] ,
}

proc partition_insertion {liberty slew} {
  set text [read [set handle [open $liberty]]]
  close $handle
  set slews [table_values $text [string first "lu_table_template(template_2)" $text]]
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set delays [table_values $text [string first "values" $text [string first "timing_type : $type;" $text]]]
    set value [lindex $delays end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      if {$slew <= [lindex $slews $i]} {
        set low [lindex $slews [expr {$i - 1}]]
        set fraction [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
        set value [expr {[lindex $delays [expr {$i - 1}]] + $fraction * ([lindex $delays $i] - [lindex $delays [expr {$i - 1}]])}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2}]
}

# Arrival at each partition's registers less the mean arrival at the top's registers, in ps.
proc partition_lag {} {
  set lags {}
  foreach k {0 1 2 3 4 5} {
    set pin [get_pins u_cluster_$k/clk]
    set slew [get_property $pin slew_max_rise]
    set insertion [partition_insertion $::env(CLUSTER_LIB) $slew]
    lappend lags [expr {[get_property $pin arrival_max_rise] + $insertion - [mean_clock_arrival core_clk]}]
  }
  return $lags
}

proc delay_ahead {load_pin} {
  set net [get_full_name [get_nets -of_objects [get_pins $load_pin]]]
  set name [string map {/ _ . _} $load_pin]_delay_[incr ::delay_count]
  unset_dont_touch [get_cells -of_objects [get_pins $load_pin]]
  insert_buffer -net $net -load_pins [get_pins $load_pin] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name $name -net_name ${name}_net
}
set ::delay_count 0

# Buffers go ahead of each partition's gate until the six partitions are clocked within 20 ps of the latest.
proc balance_partitions {estimate} {
  estimate_parasitics $estimate
  for {set round 0} {$round < 12} {incr round} {
    set lags [partition_lag]
    set latest [tcl::mathfunc::max {*}$lags]
    puts [format "partition registers against top registers: %s ps" [lmap lag $lags { format %.0f $lag }]]
    set early [lsearch -all -inline -not [lmap lag $lags k {0 1 2 3 4 5} { expr {$latest - $lag > 20 ? $k : ""} }] {}]
    if {![llength $early]} break
    foreach k $early {
      delay_ahead u_cluster_clock_gate_$k.u_icg/CLK
    }
    estimate_parasitics $estimate
  }
  set_dont_touch [get_cells u_cluster_clock_gate_*]
}

# Buffers go ahead of whichever of the two trees is early until the partitions' registers and the top's
# registers are clocked within 15 ps on average. Returns the number of buffers added.
proc balance_trees {estimate} {
  set port_net [get_nets -of_objects [get_ports clk]]
  set register_root ""
  foreach pin [get_pins -of_objects $port_net -filter "direction == input"] {
    if {[get_full_name $pin] ne "partition_clock_root/A"} {
      set register_root [get_full_name $pin]
    }
  }
  estimate_parasitics $estimate
  set added 0
  for {set round 0} {$round < 30} {incr round} {
    set lags [partition_lag]
    set mean [expr {[tcl::mathop::+ {*}$lags] / [llength $lags]}]
    puts [format "partition registers against top registers: %s ps" [lmap lag $lags { format %.0f $lag }]]
    if {abs($mean) <= 15} break
    delay_ahead [expr {$mean < 0 ? "partition_clock_root/A" : $register_root}]
    incr added
    estimate_parasitics $estimate
  }
  return $added
}

# On extracted wires a buffer cannot be timed before it is routed, so the buffers that each side needs are
# counted from one extraction at a fixed delay per buffer. Returns the number of buffers added.
proc balance_counted {step {lead 0}} {
  set lags [partition_lag]
  puts [format "partition registers against top registers: %s ps" [lmap lag $lags { format %.0f $lag }]]
  set latest [tcl::mathfunc::max {*}$lags]
  set added 0
  set padded {}
  foreach lag $lags k {0 1 2 3 4 5} {
    set count [expr {round(($latest - $lag) / $step)}]
    for {set i 0} {$i < $count} {incr i} {
      delay_ahead u_cluster_clock_gate_$k.u_icg/CLK
    }
    incr added $count
    lappend padded [expr {$lag + $count * $step}]
  }
  set_dont_touch [get_cells u_cluster_clock_gate_*]
  set mean [expr {[tcl::mathop::+ {*}$padded] / [llength $padded] - $lead}]
  set port_net [get_nets -of_objects [get_ports clk]]
  foreach pin [get_pins -of_objects $port_net -filter "direction == input"] {
    if {[get_full_name $pin] ne "partition_clock_root/A"} {
      set register_root [get_full_name $pin]
    }
  }
  set count [expr {round(abs($mean) / $step)}]
  for {set i 0} {$i < $count} {incr i} {
    delay_ahead [expr {$mean < 0 ? "partition_clock_root/A" : $register_root}]
  }
  puts [format "%d buffers ahead of the partitions' gates, %d ahead of the %s tree" $added $count \
    [expr {$mean < 0 ? "partition" : "register"}]]
  return [expr {$added + $count}]
}
