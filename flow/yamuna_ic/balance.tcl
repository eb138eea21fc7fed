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

# DELAY CHAINS
# A chain of delay buffers stands ahead of each partition's gate, ahead of the partition trunk's root and
# ahead of the register tree's root.
proc find_iterm {pin} {
  set split [string last / $pin]
  [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]
}

proc delay_buffer_ahead {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match *_delay_* [[$driver getInst] getName]]} {
    return ""
  }
  return [$driver getInst]
}

proc delay_chain {pin} {
  set iterm [find_iterm $pin]
  set count 0
  while {[set buffer [delay_buffer_ahead $iterm]] ne ""} {
    incr count
    set iterm [$buffer findITerm A]
  }
  return $count
}

# The register tree's root is the first cell on the clock port's net, past any delay buffers, that is not the
# partition trunk's root.
proc register_root {} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ne "partition_clock_root"} break
  }
  while {[string match *_delay_* [[$iterm getInst] getName]]} {
    set iterm [lindex [lmap load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set load
    }] 0]
  }
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Takes out the delay buffer right ahead of the pin and joins the pin to the buffer's input net. Returns that net.
proc remove_delay {pin} {
  set iterm [find_iterm $pin]
  set buffer [delay_buffer_ahead $iterm]
  set net [$iterm getNet]
  set upstream [[$buffer findITerm A] getNet]
  set load [$iterm getInst]
  set held [$load isDoNotTouch]
  $load setDoNotTouch 0
  $iterm disconnect
  $buffer setDoNotTouch 0
  $net setDoNotTouch 0
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $upstream
  $load setDoNotTouch $held
  return $upstream
}

proc set_delay_chain {pin count} {
  set touched {}
  set now [delay_chain $pin]
  for {} {$now < $count} {incr now} {
    delay_ahead $pin
    lappend touched [[[find_iterm $pin] getNet] getName]
  }
  for {} {$now > $count} {incr now -1} {
    lappend touched [[remove_delay $pin] getName]
  }
  return $touched
}

# SLACK BALANCE
# Worst setup slack into and out of each partition, on extracted wires.
proc partition_slacks {} {
  set slacks {}
  foreach k {0 1 2 3 4 5} {
    set into 1e6
    set out 1e6
    foreach pin [get_pins u_cluster_$k/*] {
      set name [lindex [split [get_full_name $pin] /] end]
      if {[regexp {^(clk|scan_.*|test_mode)$} $name]} continue
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || abs($slack) > 1e5} continue
      if {[get_property $pin direction] eq "input"} {
        set into [expr {min($into, $slack)}]
      } else {
        set out [expr {min($out, $slack)}]
      }
    }
    lappend slacks [list $into $out]
  }
  return $slacks
}

# Worst hold slack at each partition's fetch inputs at the fast corner, and a delay buffer's late delay
# there, from a session of that corner alone on the database and extraction as they stand.
set ::balance_dir [file dirname [info script]]
proc fast_fetch_hold {spef} {
  set stem [file rootname $spef]_fast_hold
  write_db $stem.odb
  set ::env(MEASURE_DB) $stem.odb
  set ::env(MEASURE_SPEF) $spef
  set ::env(MEASURE_OUT) $stem.txt
  exec [info nameofexecutable] -exit $::balance_dir/fetch_hold.tcl >& $stem.log
  set handle [open $stem.txt]
  set holds {}
  set step 0
  foreach line [split [read $handle] \n] {
    switch [lindex $line 0] {
      hold { lappend holds [lindex $line 2] }
      step { set step [lindex $line 1] }
    }
  }
  close $handle
  file delete $stem.odb
  return [list $holds $step]
}

# Moves each partition's clock by whole delay buffers to the place that leaves the most slack in the least
# of three: setup into the partition and out of it at the slow corner, and hold at its fetch inputs at the
# fast corner, which no buffer may mend. The partition needing the least delay gets none, and the register
# tree or the partition trunk takes up the rest, so that no tree is longer than the balance needs. Returns
# the nets whose pins changed.
proc balance_slack {spef} {
  set slacks [partition_slacks]
  lassign [fast_fetch_hold $spef] holds fast_step
  set slow_step 0.0
  set count 0
  foreach cell [get_cells *_delay_*] {
    set name [get_full_name $cell]
    foreach side {min max} {
      set slow_step [expr {$slow_step + [get_property [get_pins $name/Y] arrival_${side}_rise] - [get_property [get_pins $name/A] arrival_${side}_rise]}]
    }
    incr count 2
  }
  set slow_step [expr {$count ? $slow_step / $count : 32.0}]
  puts [format "setup into and out of each partition: %s ps; fetch hold at the fast corner: %s ps; steps %.1f and %.1f ps" \
    [lmap pair $slacks { format {%.0f/%.0f} {*}$pair }] [lmap hold $holds { format %.0f $hold }] $slow_step $fast_step]
  set register_pin [register_root]
  set trunk [delay_chain partition_clock_root/A]
  set registers [delay_chain $register_pin]
  set targets {}
  foreach pair $slacks k {0 1 2 3 4 5} {
    lassign $pair into out
    set hold [lindex $holds $k]
    set shift 0
    set best -1e9
    for {set trial -12} {$trial <= 12} {incr trial} {
      set least [tcl::mathfunc::min [expr {$into + $trial * $slow_step}] [expr {$out - $trial * $slow_step}] \
        [expr {$hold - $trial * $fast_step}]]
      if {$least > $best + 0.5 || (abs($least - $best) <= 0.5 && abs($trial) < abs($shift))} {
        set best $least
        set shift $trial
      }
    }
    lappend targets [expr {[delay_chain u_cluster_clock_gate_$k.u_icg/CLK] + $trunk - $registers + $shift}]
  }
  set least [tcl::mathfunc::min {*}$targets]
  set touched {}
  foreach target $targets k {0 1 2 3 4 5} {
    lappend touched {*}[set_delay_chain u_cluster_clock_gate_$k.u_icg/CLK [expr {$target - $least}]]
  }
  lappend touched {*}[set_delay_chain partition_clock_root/A [expr {max($least, 0)}]]
  lappend touched {*}[set_delay_chain $register_pin [expr {max(-$least, 0)}]]
  set_dont_touch [get_cells u_cluster_clock_gate_*]
  puts [format "delay buffers: gates %s, trunk %d, register tree %d" \
    [lmap k {0 1 2 3 4 5} { delay_chain u_cluster_clock_gate_$k.u_icg/CLK }] \
    [delay_chain partition_clock_root/A] [delay_chain $register_pin]]
  return $touched
}
