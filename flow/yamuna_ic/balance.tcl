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
