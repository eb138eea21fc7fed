set level $::env(LEVEL)
set view $::env(VIEW)
set corner $::env(CORNER)
set build $::env(BUILD_DIR)
set report $::env(REPORT)

set_thread_count $::env(THREADS)

proc require {args} {
  foreach path $args {
    if {![file isfile $path] || ![file readable $path]} {
      error "cannot read $path"
    }
  }
}

# INPUTS
# The layout view reads the routed DEF, with the partition as its abstract and timing view at the top. The
# flat view reads both routed netlists, so that every partition register is a sink of its own.
set spef $::env(SPEF)
set sdc $::env(SDC_FILE)
require $spef $sdc
source $::env(FLOW_COMMON)/kit.tcl
if {$level eq "cluster" && $view eq "layout"} {
  source $::env(FLOW_COMMON)/corners.tcl
  read_kit_corners $build/lib {fakeram_256x128 fakeram_32x46} [list $corner]
} elseif {$level eq "yamuna_ic" && $view eq "layout"} {
  require $::env(CLUSTER_LEF) $::env(CLUSTER_LIB) $::env(CLUSTER_FAST_LIB)
  source [file dirname [info script]]/../flow/yamuna_ic/corners.tcl
  read_views $build/lib $corner
} elseif {$level eq "yamuna_ic" && $view eq "flat"} {
  set cluster_build $::env(CLUSTER_BUILD)
  set cluster_spef $::env(CLUSTER_SPEF)
  require $cluster_build/6_final.v $build/6_final.v $cluster_spef
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set slow [glob $build/lib/asap7sc7p5t_${group}_${vt}_SS_*.lib]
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
} else {
  error "no $view view of level $level"
}

if {$view eq "layout"} {
  set def $build/6_final.def
  require $def
  read_def $def
  read_spef $spef
} else {
  read_verilog $cluster_build/6_final.v
  read_verilog $build/6_final.v
  if {![link_design -hier -no_black_boxes $level]} {
    error "the flat netlist did not link"
  }
  read_spef $spef
  foreach partition [get_cells -filter "ref_name == cluster" *] {
    read_spef -path [get_full_name $partition] $cluster_spef
  }
}

# Every driver with a load must be annotated, so that a parasitics file of another layout fails here.
source [file dirname [info script]]/parasitics.tcl
set missing [drivers_without_parasitics]
if {[llength $missing]} {
  error "[llength $missing] drivers with loads have no parasitics in $spef"
}

# The layout tool times a maximum output delay against its reference register's early arrival, so each one
# is set again as the top's flow does.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/yamuna_ic/corners.tcl
read_constraints $sdc

# CLOCK SINKS
# A sink is the clock pin of an edge-triggered register, an SRAM or a partition. Groups: the top's own
# registers, and SRAMs and partitions by kind, or, in the flat view, each partition's registers and SRAMs.
proc sink_kind {pin} {
  set instance [get_cells -of_objects $pin]
  set cell [get_property $instance ref_name]
  if {$cell eq "cluster"} {
    return partition
  }
  if {[string match fakeram_* $cell]} {
    return SRAMs
  }
  if {[get_full_name $instance] in $::dividers} {
    return "clock divider"
  }
  return registers
}

# A register in the fanin of a generated clock's source divides the clock and is grouped apart.
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  set fanin {}
  foreach cell [get_fanin -to [get_property $clock sources] -flat -only_cells] {
    dict set fanin [get_full_name $cell] 1
  }
  foreach cell [all_registers -cells -edge_triggered] {
    if {[dict exists $fanin [get_full_name $cell]]} {
      lappend dividers [get_full_name $cell]
    }
  }
}

set partition_names [lmap cell [get_cells -quiet -filter "ref_name == cluster" *] { get_full_name $cell }]
proc sink_group {pin} {
  set name [get_full_name $pin]
  set kind [sink_kind $pin]
  set prefix [lindex [split $name /] 0]
  if {$kind eq "partition"} {
    return "$prefix clock pin"
  }
  if {$prefix ne $name && $prefix in $::partition_names} {
    return "$prefix $kind"
  }
  if {$::level eq "yamuna_ic" && $kind in {registers "clock divider"}} {
    return "top $kind"
  }
  return $kind
}

set sinks {}
set unclocked 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $name -clock_pins -edge_triggered] {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
        incr unclocked
        continue
      }
      lappend sinks [list $name [sink_group $pin] $pin $late $early]
    }
  }
}
if {![llength $sinks]} {
  error "no clock sinks in $level"
}

# A register that a generated clock reaches belongs to that clock's group alone, so the AXI4-Lite registers
# behind the divider stay out of the core clock's figures.
set generated_pins {}
foreach sink $sinks {
  lassign $sink clock group pin
  if {$clock ne "core_clk"} {
    dict set generated_pins [get_full_name $pin] $clock
  }
}
set sinks [lmap sink $sinks {
  lassign $sink clock group pin
  if {$clock eq "core_clk" && [dict exists $generated_pins [get_full_name $pin]]} continue
  set sink
}]

proc stats {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# FETCH-PORT REGISTERS
# In the flat view, the registers behind each partition's fetch ports: those that start a path to one of its
# fetch outputs, and those that end a path from one of its fetch inputs. A port belongs to the
# partition of its core, four cores a partition, and a register found outside that partition stops the report.
set fetch_widths {fetch_req_valid 1 fetch_req_ready 1 fetch_req_addr 30 fetch_rsp_valid 1 fetch_rsp_ready 1
  fetch_rsp_data 32 fetch_rsp_error 1}
set fetch_rows {}
if {$level eq "yamuna_ic" && $view eq "flat"} {
  set clock_pin_of {}
  foreach sink $sinks {
    lassign $sink clock group pin late early
    if {$clock eq "core_clk" && [string match "* registers" $group]} {
      dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $sink
    }
  }

  set port_sets {}
  foreach port [get_ports fetch_*] {
    if {![regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] -> bus bit] || ![dict exists $fetch_widths $bus]} {
      error "fetch port [get_full_name $port] has no known width"
    }
    set partition u_cluster_[expr {$bit / [dict get $fetch_widths $bus] / 4}]
    dict lappend port_sets "$partition [get_property $port direction]" $port
  }

  set found_by_side {}
  foreach partition $partition_names {
    set found {}
    foreach {direction side} {output launch input capture} {
      if {![dict exists $port_sets "$partition $direction"]} {
        error "$partition has no fetch $direction ports"
      }
      set ports [dict get $port_sets "$partition $direction"]
      if {$direction eq "output"} {
        set pins [get_fanin -to $ports -flat -startpoints_only -trace_arcs enabled]
      } else {
        set pins [get_fanout -from $ports -flat -endpoints_only -trace_arcs enabled]
      }
      set registers {}
      foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell]} continue
        set instance [get_full_name $cell]
        if {![dict exists $clock_pin_of $instance]} continue
        if {[lindex [split $instance /] 0] ne $partition} {
          error "fetch ports of $partition reach register $instance"
        }
        dict set registers $instance 1
        dict set found $instance 1
      }
      set count [dict size $registers]
      if {!$count} {
        error "no register behind the fetch ${direction}s of $partition"
      }
      dict set found_by_side $partition $side $count
    }
    set lates {}
    set earlies {}
    set both {}
    foreach instance [dict keys $found] {
      lassign [dict get $clock_pin_of $instance] clock group pin late early
      lappend lates $late
      lappend earlies $early
      lappend both [expr {($late + $early) / 2}]
    }
    lappend fetch_rows [list $partition [dict get $found_by_side $partition launch] \
      [dict get $found_by_side $partition capture] [llength $lates] {*}[stats $lates] {*}[stats $earlies] \
      [lindex [stats $both] 1]]
  }
}

# PARTITION INSERTION FROM THE TIMING VIEW
# At the top, a partition's registers sit between its view's min_clock_tree_path and max_clock_tree_path
# after its clock pin, looked up at the pin's slew.
proc quoted_after {text key from} {
  set at [string first $key $text $from]
  if {$at < 0} {
    return ""
  }
  set open [string first "\"" $text $at]
  set close [string first "\"" $text [expr {$open + 1}]]
  return [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ,]
}

proc liberty_table {text type edge} {
  set at [string first "timing_type : $type;" $text]
  if {$at < 0} {
    error "the partition view has no $type"
  }
  set table_at [string first "cell_$edge" $text $at]
  if {$table_at < 0 || ![regexp -start $table_at {cell_\w+\((\w+)\)} $text -> template]} {
    error "the $type table of the partition view cannot be read"
  }
  set values [quoted_after $text values $table_at]
  set index [quoted_after $text index_1 [string first "lu_table_template($template)" $text]]
  if {![llength $values] || [llength $index] != [llength $values]} {
    error "the $type table of the partition view cannot be read"
  }
  return [list $index $values]
}

proc table_at {table slew} {
  lassign $table slews delays
  for {set i 1} {$i < [llength $slews]} {incr i} {
    if {$slew <= [lindex $slews $i] || $i == [llength $slews] - 1} {
      set low [lindex $slews $i-1]
      set fraction [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
      return [expr {[lindex $delays $i-1] + $fraction * ([lindex $delays $i] - [lindex $delays $i-1])}]
    }
  }
  return [lindex $delays 0]
}

set partition_rows {}
if {$level eq "yamuna_ic" && $view eq "layout"} {
  set liberty [expr {$corner eq "slow" ? $::env(CLUSTER_LIB) : $::env(CLUSTER_FAST_LIB)}]
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set shortest [liberty_table $text min_clock_tree_path rise]
  set longest [liberty_table $text max_clock_tree_path rise]
  foreach sink $sinks {
    lassign $sink clock group pin late early
    if {![string match "* clock pin" $group]} continue
    set slew [get_property $pin slew_max_rise]
    set inside_min [table_at $shortest $slew]
    set inside_max [table_at $longest $slew]
    set instance [get_full_name [get_cells -of_objects $pin]]
    lappend partition_rows [list $clock $instance $late $early $slew $inside_min $inside_max]
  }
}

# INSERTION TABLE
# Arrivals are late (the setup launch) with the derates of the constraints, skew is the late maximum less
# the late minimum, and "both" is the mean of early and late arrivals, which port budgets count from. The
# clock divider stays out of "every sink", since its output is a clock.

set file [open $report w]
puts $file "clock insertion in ps, $level, $view view, $corner corner, [file tail $spef]"
set row_format "%-9s %-26s %6s %7s %7s %7s %6s %7s %7s"
puts $file [format $row_format clock group sinks min mean max skew early both]
set extremes {}
set clocks [lsort -unique [lmap sink $sinks { lindex $sink 0 }]]
foreach clock $clocks {
  set groups [lsort -dictionary -unique [lmap sink $sinks { if {[lindex $sink 0] ne $clock} continue; lindex $sink 1 }]]
  set every {}
  foreach group $groups {
    set lates {}
    set earlies {}
    set first {}
    set last {}
    foreach sink $sinks {
      lassign $sink sink_clock sink_group pin late early
      if {$sink_clock ne $clock || $sink_group ne $group} continue
      lappend lates $late
      lappend earlies $early
      if {![llength $first] || $late < [lindex $first 1]} {
        set first [list [get_full_name $pin] $late]
      }
      if {![llength $last] || $late > [lindex $last 1]} {
        set last [list [get_full_name $pin] $late]
      }
    }
    lassign [stats $lates] low mean high
    lassign [stats $earlies] - early_mean
    if {![string match "*clock divider" $group] && (![llength $partition_rows] || ![string match "* clock pin" $group])} {
      lappend every $low $high
    }
    puts $file [format $row_format $clock $group [llength $lates] [format %.1f $low] [format %.1f $mean] \
      [format %.1f $high] [format %.1f [expr {$high - $low}]] [format %.1f $early_mean] \
      [format %.1f [expr {($mean + $early_mean) / 2}]]]
    if {[llength $lates] > 1} {
      lappend extremes [list $clock $group {*}$first {*}$last]
    }
  }
  foreach row $partition_rows {
    lassign $row row_clock instance late early slew inside_min inside_max
    if {$row_clock ne $clock} continue
    set low [expr {$late + $inside_min}]
    set high [expr {$late + $inside_max}]
    lappend every $low $high
    puts $file [format $row_format $clock "$instance by its view" - [format %.1f $low] - [format %.1f $high] \
      [format %.1f [expr {$high - $low}]] - -]
  }
  set low [tcl::mathfunc::min {*}$every]
  set high [tcl::mathfunc::max {*}$every]
  puts $file [format $row_format $clock "every sink" - [format %.1f $low] - [format %.1f $high] \
    [format %.1f [expr {$high - $low}]] - -]

  # Means over every register and SRAM of the clock, over the top's own and over the partitions' alone
  set means {}
  foreach {name pattern} {"every register and SRAM" * "top's registers" "top registers" "partitions' registers and SRAMs" "u_cluster_*"} {
    set total 0.0
    set count 0
    foreach sink $sinks {
      lassign $sink sink_clock sink_group pin late
      if {$sink_clock ne $clock || [string match "*clock divider" $sink_group] || [string match "* clock pin" $sink_group]} continue
      if {![string match $pattern $sink_group]} continue
      set total [expr {$total + $late}]
      incr count
    }
    if {$count} {
      puts $file [format "%-9s %-32s %6d mean %7.1f" $clock "$name" $count [expr {$total / $count}]]
      dict set means $name [expr {$total / $count}]
    }
  }
  if {[dict exists $means "top's registers"] && [dict exists $means "partitions' registers and SRAMs"]} {
    puts $file [format "%-9s top's registers less the partitions' registers and SRAMs: %.1f ps" $clock \
      [expr {[dict get $means "top's registers"] - [dict get $means "partitions' registers and SRAMs"]}]]
  }
}
if {$unclocked} {
  puts $file "$unclocked register clock pins have no arrival and are left out"
}

if {[llength $partition_rows]} {
  puts $file ""
  puts $file "partition clock pins and the insertion of the partition's timing view at the pin's slew, in ps"
  puts $file [format "%-12s %7s %7s %6s %7s %7s" partition late early slew "view min" "view max"]
  foreach row $partition_rows {
    lassign $row clock instance late early slew inside_min inside_max
    puts $file [format "%-12s %7.1f %7.1f %6.1f %8.1f %8.1f" $instance $late $early $slew $inside_min $inside_max]
  }
}

if {[llength $fetch_rows]} {
  puts $file ""
  puts $file "core_clk at the fetch-port registers of each partition, rising edge, in ps: late and early arrival"
  puts $file "with the late and early derates, and the mean of both"
  puts $file [format "%-12s %6s %7s %9s %7s %7s %7s %7s %7s %7s %7s" partition launch capture registers \
    "late min" mean max "early min" mean max both]
  foreach row $fetch_rows {
    puts $file [format "%-12s %6d %7d %9d %8.1f %7.1f %7.1f %9.1f %7.1f %7.1f %7.1f" {*}$row]
  }
}

puts $file ""
puts $file "earliest and latest sink of each group, late arrival in ps"
foreach extreme $extremes {
  lassign $extreme clock group first first_late last last_late
  puts $file [format "%-9s %-26s %7.1f %s" $clock $group $first_late $first]
  puts $file [format "%-9s %-26s %7.1f %s" "" "" $last_late $last]
}
close $file

if {$view ne "layout"} {
  puts "CLOCK REPORT $level $view $corner: [llength $sinks] sinks"
  exit 0
}

# CLOCK TREE
# Each sink's clock is traced back from its pin to the clock port along the cell arcs that case analysis
# leaves enabled, the latest-arriving where several are. Distance is the sum of the Manhattan distances from
# each driver to the next input on the way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc cell_kind {instance} {
  set master [[$instance getMaster] getName]
  if {[string match *_delay_* [$instance getName]]} {
    return delays
  }
  foreach {pattern kind} {BUF* buffers INV* inverters ICG* gates} {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  return others
}

proc clock_input {driver} {
  set best ""
  set best_arrival -1e30
  set vertex [lindex [[sta::db_to_sta_pin $driver] vertices] 0]
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge is_disabled_constant] || [$edge sim_timing_sense] eq "none"} continue
    set pin [$edge from_pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    if {$arrival > $best_arrival} {
      set best [sta::sta_to_db_pin $pin]
      set best_arrival $arrival
    }
  }
  $edges finish
  return $best
}

# Levels and cells from the clock port to the output of the net's driver, and where that driver is.
set origins {}
set tree_cells {}
proc net_origin {net} {
  set name [$net getName]
  if {[dict exists $::origins $name]} {
    return [dict get $::origins $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      error "clock net $name has no driver"
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set origin [dict create levels 0 buffers 0 delays 0 inverters 0 gates 0 others 0 distance 0 \
      x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set instance [$driver getInst]
    set input [clock_input $driver]
    if {$input eq ""} {
      error "no clock input on [$instance getName], the driver of clock net $name"
    }
    set origin [net_origin [$input getNet]]
    lassign [pin_place $input] x y
    dict set origin distance [expr {[dict get $origin distance] + abs($x - [dict get $origin x]) + abs($y - [dict get $origin y])}]
    dict incr origin levels
    dict incr origin [cell_kind $instance]
    lassign [pin_place $driver] x y
    dict set origin x $x
    dict set origin y $y
    dict set ::tree_cells [$instance getName] [cell_kind $instance]
  }
  dict set ::origins $name $origin
  return $origin
}

proc sink_path {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set origin [net_origin [$iterm getNet]]
  lassign [pin_place $iterm] x y
  dict set origin distance [expr {[dict get $origin distance] + abs($x - [dict get $origin x]) + abs($y - [dict get $origin y])}]
  return $origin
}

# Routed length of a net on each layer, in database units.
proc net_layers {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      set long [expr {max([$box getDX], [$box getDY])}]
      set short [expr {min([$box getDX], [$box getDY])}]
      dict incr lengths [[$shape cget -layer] getName] [expr {$long - $short}]
    }
  }
  return $lengths
}

proc layer_text {lengths} {
  set words {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    lappend words [format "%s %.1f" $layer [expr {[dict get $lengths $layer] / double($::dbu)}]]
  }
  join $words ", "
}

set tree_groups {}
foreach sink $sinks {
  lassign $sink clock group pin
  set path [sink_path $pin]
  dict lappend tree_groups "$clock\t$group" $path
}

set file [open $report a]
puts $file ""
puts $file "clock paths from the clock port: cells on the way (levels), buffers among them (delay buffers apart),"
puts $file "clock gates, and the sum of driver-to-input distances in um"
set tree_format "%-9s %-26s %9s %9s %7s %7s %8s %8s %8s"
puts $file [format $tree_format clock group levels buffers delays gates min mean max]
foreach key [lsort -dictionary [dict keys $tree_groups]] {
  lassign [split $key \t] clock group
  set paths [dict get $tree_groups $key]
  set columns {}
  foreach field {levels buffers delays gates} {
    set values [lmap path $paths { dict get $path $field }]
    if {$field eq "buffers"} {
      set values [lmap path $paths { expr {[dict get $path buffers] + [dict get $path inverters]} }]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend columns [expr {$low == $high ? $low : "$low-$high"}]
  }
  lassign [stats [lmap path $paths { expr {[dict get $path distance] / double($dbu)} }]] low mean high
  puts $file [format $tree_format $clock $group {*}$columns [format %.1f $low] [format %.1f $mean] [format %.1f $high]]
}

set counts {}
dict for {name kind} $tree_cells {
  dict incr counts $kind
}
set wires {}
set total 0
dict for {name origin} $origins {
  dict for {layer length} [net_layers [$block findNet $name]] {
    dict incr wires $layer $length
    incr total $length
  }
}
puts $file ""
puts $file "clock network: [dict size $origins] nets, cells [join [lmap kind [lsort [dict keys $counts]] { format "%s %d" $kind [dict get $counts $kind] }] {, }]"
puts $file [format "routed clock wire %.1f um: %s" [expr {$total / double($dbu)}] [layer_text $wires]]
close $file

# WORST PATHS
# Each path is read from the timer's own report, row by row: a row on an input pin is the wire before it, a
# row on an output pin the cell that drives it. The launch and capture clocks share the pins up to their
# branch, and the rest of each is their uncommon part, on which the derates act unrelieved.
proc path_rows {text} {
  set rows {}
  set header {}
  foreach line [split $text \n] {
    if {[regexp {^(Startpoint|Endpoint): (\S+)} $line -> key name]} {
      dict set header $key $name
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> delay time edge pin cell]} {
      lappend rows [list pin $delay $time $pin $cell]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v ]?\s*([a-z].*?)\s*$} $line -> delay time what]} {
      lappend rows [list note $delay $time $what]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack.*)$} $line -> time what]} {
      lappend rows [list note 0 $time $what]
    }
  }
  list $header $rows
}

proc instance_of {pin} {
  set slash [string last / $pin]
  expr {$slash < 0 ? $pin : [string range $pin 0 [expr {$slash - 1}]]}
}

# Splits one report into launch clock, data and capture clock rows and the figures of the check.
proc read_path {text} {
  lassign [path_rows $text] header rows
  if {![dict exists $header Startpoint] || ![dict exists $header Endpoint]} {
    error "no path in the report"
  }
  set start [dict get $header Startpoint]
  set end [dict get $header Endpoint]
  set path [dict create start $start end $end launch {} data {} capture {} external 0 uncertainty 0 \
    pessimism 0 check 0 edge 0 launch_arrival 0 capture_arrival 0 arrival 0 slack 0]
  set state launch
  set last_time 0
  foreach row $rows {
    set kind [lindex $row 0]
    lassign [lrange $row 1 end] delay time what cell
    if {$kind eq "pin"} {
      switch $state {
        launch {
          dict lappend path launch [list $what $cell $delay $time]
          if {[instance_of $what] eq $start} {
            dict set path launch_arrival $time
            dict set path data [list [list $what $cell 0 $time]]
            set state data
          }
        }
        data {
          dict lappend path data [list $what $cell $delay $time]
        }
        capture {
          dict lappend path capture [list $what $cell $delay $time]
          if {[instance_of $what] eq $end} {
            dict set path capture_arrival [expr {$time - [dict get $path edge]}]
            set state checks
          }
        }
      }
      set last_time $time
      continue
    }
    switch -glob -- $what {
      "*input external delay" {
        dict set path launch_arrival $last_time
        dict set path external $delay
        set state data
      }
      "*output external delay" {
        if {$state eq "capture"} {
          dict set path capture_arrival [expr {$last_time - [dict get $path edge]}]
        }
        dict set path check [expr {-$delay}]
        set state checks
      }
      "data arrival time" {
        if {$state eq "data"} {
          dict set path arrival $time
          set state capture
        }
      }
      "clock * edge)" {
        if {$state eq "capture"} {
          dict set path edge $time
        }
      }
      "clock uncertainty" { dict set path uncertainty $delay }
      "clock reconvergence pessimism" { dict set path pessimism $delay }
      "library * time" { dict set path check $delay }
      "slack*" { dict set path slack $time }
    }
  }
  if {$state ne "checks"} {
    error "the report of the path from $start to $end could not be read"
  }
  return $path
}

proc report_path {args} {
  with_output_to_variable text { report_checks {*}$args -format full_clock_expanded -fields {input_pin} -digits 2 }
  read_path $text
}

# Cell and wire delay of the data rows. The first row is the start register's clock pin, or an input port,
# whose delay is that of the port's driver.
proc split_delay {rows} {
  set cells 0.0
  set wires 0.0
  set count 0
  set previous [instance_of [lindex $rows 0 0]]
  if {[lindex $rows 0 1] eq "in"} {
    set cells [lindex $rows 0 2]
  }
  foreach row [lrange $rows 1 end] {
    lassign $row pin cell delay
    if {$cell ne "out" && [instance_of $pin] eq $previous} {
      set cells [expr {$cells + $delay}]
      incr count
    } else {
      set wires [expr {$wires + $delay}]
    }
    set previous [instance_of $pin]
  }
  list $cells $wires $count
}

# Routed length by layer of the nets that the rows enter through an input pin, and the count of those nets.
proc row_wires {rows} {
  set layers {}
  set seen {}
  foreach row $rows {
    set pin [sta::find_pin [lindex $row 0]]
    if {$pin eq "" || $pin eq "NULL"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "" || $db_net eq "NULL"} continue
    dict for {layer length} [net_layers $db_net] {
      dict incr layers $layer $length
    }
  }
  list [dict size $seen] $layers
}

proc branch {path} {
  set launch [lmap row [dict get $path launch] { lindex $row 0 }]
  set capture [lmap row [dict get $path capture] { lindex $row 0 }]
  set common 0
  while {$common < [llength $launch] && $common < [llength $capture] && [lindex $launch $common] eq [lindex $capture $common]} {
    incr common
  }
  if {!$common} {
    return [list "" 0 0 0]
  }
  set at [expr {$common - 1}]
  list [lindex $launch $at 0] [lindex [dict get $path launch] $at 3] \
    [expr {[lindex [dict get $path capture] $at 3] - [dict get $path edge]}] $common
}

proc location {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "" || $term eq "NULL"} {
    set port [$::block findBTerm $name]
    if {$port eq "" || $port eq "NULL"} {
      return ""
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  pin_place $term
}

proc micron_place {place} {
  if {![llength $place]} {
    return "(-)"
  }
  format "(%.1f, %.1f)" [expr {[lindex $place 0] / double($::dbu)}] [expr {[lindex $place 1] / double($::dbu)}]
}

# Worst setup slack of paths into the instance's data pins and worst hold slack of paths from its clock pin,
# or the reverse, as far as the clock of that register could move.
proc register_margins {instance} {
  set cell [sta::find_instance $instance]
  if {$cell eq "" || $cell eq "NULL"} {
    return "a port"
  }
  set margins {}
  foreach {side direction} {max to max from min to min from} {
    set worst ""
    foreach end [find_timing_paths -$direction $cell -path_delay $side -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend margins [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  }
  lassign $margins setup_into setup_out hold_into hold_out
  return "setup into $setup_into, out of $setup_out; hold into $hold_into, out of $hold_out"
}

proc describe_path {file title path nominal} {
  set start [dict get $path start]
  set end [dict get $path end]
  set launch [dict get $path launch_arrival]
  set capture [dict get $path capture_arrival]
  lassign [split_delay [dict get $path data]] cells wires count
  set data_delay [expr {[dict get $path arrival] - $launch - [dict get $path external]}]
  lassign [branch $path] branch_pin branch_late branch_early common
  lassign [branch $nominal] - nominal_launch_branch nominal_capture_branch
  set launch_uncommon [expr {$launch - $branch_late}]
  set capture_uncommon [expr {$capture - $branch_early}]
  set nominal_launch_uncommon [expr {[dict get $nominal launch_arrival] - $nominal_launch_branch}]
  set nominal_capture_uncommon [expr {[dict get $nominal capture_arrival] - $nominal_capture_branch}]
  set clock_cost [expr {abs($launch_uncommon - $nominal_launch_uncommon) + abs($capture_uncommon - $nominal_capture_uncommon)}]
  set nominal_data [expr {[dict get $nominal arrival] - [dict get $nominal launch_arrival] - [dict get $nominal external]}]

  puts $file ""
  puts $file "$title: slack [format %.1f [dict get $path slack]] ps"
  puts $file "  start    $start [micron_place [location [lindex [dict get $path data] 0 0]]], clock at [format %.1f $launch]"
  puts $file "  end      $end [micron_place [location [lindex [dict get $path data] end 0]]], clock at [format %.1f $capture] after its edge"
  puts $file [format "  data     %.1f ps: %d cells %.1f, wires %.1f, outside delay %.1f" $data_delay $count $cells $wires [dict get $path external]]
  puts $file [format "  checks   uncertainty %.1f, pessimism removed %.1f, library %.1f" [dict get $path uncertainty] \
    [dict get $path pessimism] [dict get $path check]]
  if {$branch_pin eq ""} {
    puts $file "  clocks   no common part"
  } else {
    puts $file [format "  clocks   common to %s (%d pins): launch %.1f, capture %.1f there" $branch_pin $common $branch_late $branch_early]
  }
  puts $file [format "           uncommon launch %.1f over %d pins, capture %.1f over %d pins" $launch_uncommon \
    [expr {[llength [dict get $path launch]] - $common}] $capture_uncommon [expr {[llength [dict get $path capture]] - $common}]]
  puts $file [format "  derates  slack %.1f without them: %.1f on the uncommon clocks, %.1f on the data" \
    [dict get $nominal slack] $clock_cost [expr {abs($data_delay - $nominal_data)}]]
  puts $file [format "           without them launch %.1f, capture %.1f after its edge, uncommon %.1f and %.1f" \
    [dict get $nominal launch_arrival] [dict get $nominal capture_arrival] $nominal_launch_uncommon $nominal_capture_uncommon]

  set places {}
  set hops 0
  set previous ""
  foreach row [dict get $path data] {
    set place [location [lindex $row 0]]
    if {[llength $previous] && [llength $place]} {
      set hops [expr {$hops + abs([lindex $place 0] - [lindex $previous 0]) + abs([lindex $place 1] - [lindex $previous 1])}]
    }
    set previous $place
    if {[llength $place]} {
      lappend places $place
    }
  }
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  set first [lindex $places 0]
  set last [lindex $places end]
  puts $file [format "  place    start to end %.1f um apart, %.1f um of driver-to-input hops, cells within x %.1f to %.1f, y %.1f to %.1f" \
    [expr {(abs([lindex $last 0] - [lindex $first 0]) + abs([lindex $last 1] - [lindex $first 1])) / double($::dbu)}] \
    [expr {$hops / double($::dbu)}] [expr {[tcl::mathfunc::min {*}$xs] / double($::dbu)}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($::dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($::dbu)}] \
    [expr {[tcl::mathfunc::max {*}$ys] / double($::dbu)}]]
  lassign [row_wires [lrange [dict get $path data] 1 end]] count layers
  puts $file "  wires    $count data nets routed on [layer_text $layers] um"
  lassign [row_wires [lrange [dict get $path launch] $common end]] count layers
  puts $file "           $count uncommon launch clock nets on [layer_text $layers] um"
  lassign [row_wires [lrange [dict get $path capture] $common end]] count layers
  puts $file "           $count uncommon capture clock nets on [layer_text $layers] um"
  puts $file "  start    [dict get $path start_margins]"
  puts $file "  end      [dict get $path end_margins]"
  puts $file "  rows     pin, cell, place in um, delay and time in ps"
  foreach part {launch data capture} {
    foreach row [dict get $path $part] {
      lassign $row pin cell delay time
      puts $file [format "    %-7s %-60s %-22s %-18s %7.1f %8.1f" $part $pin $cell [micron_place [location $pin]] $delay $time]
    }
  }
}

# The worst path of each kind: any start and end, and between registers of the level's own.
set own_registers [lsort -unique [lmap sink $sinks {
  if {[lindex $sink 1] ni {registers "top registers"}} continue
  get_full_name [get_cells -of_objects [lindex $sink 2]]
}]]
set own_cells [lmap name $own_registers { sta::find_instance $name }]
set scopes [list any {} registers [list -from $own_cells -to $own_cells]]
foreach {variable direction} {PATH_FROM from PATH_TO to} {
  if {![info exists ::env($variable)]} continue
  foreach pattern $::env($variable) {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      error "no cell matches $pattern"
    }
    lappend scopes "$direction $pattern" [list -$direction $cells]
  }
}
set picks {}
foreach {side title} {max setup min hold} {
  foreach {scope options} $scopes {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$options]
    if {![llength $ends]} {
      error "no $title path, $scope"
    }
    set worst [lindex $ends 0]
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]
    lappend picks [list $side "worst $title path, $scope" $from $to]
  }
}

# PLACES
# Where named groups stand: cells by instance name, ports, and pins of the partitions, each a glob pattern.
set places_text {}
if {[info exists ::env(PLACES)]} {
  set instance_names [lmap cell [get_cells *] { get_full_name $cell }]
  foreach pattern $::env(PLACES) {
    set points {}
    if {[string first / $pattern] >= 0} {
      foreach instance [$block getInsts] {
        if {![[$instance getMaster] isBlock]} continue
        foreach iterm [$instance getITerms] {
          set pin [sta::db_to_sta_pin $iterm]
          if {$pin ne "" && $pin ne "NULL" && [string match $pattern [get_full_name $pin]]} {
            lappend points [pin_place $iterm]
          }
        }
      }
    } else {
      foreach name [lsearch -all -inline -glob $instance_names $pattern] {
        set box [[sta::sta_to_db_inst [sta::find_instance $name]] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      foreach port [$block getBTerms] {
        if {![string match $pattern [$port getName]]} continue
        set box [[lindex [$port getBPins] 0] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {![llength $points]} {
      error "nothing matches $pattern"
    }
    set margins ""
    if {[string first / $pattern] < 0} {
      set cells [lmap name [lsearch -all -inline -glob $instance_names $pattern] { sta::find_instance $name }]
      foreach {side check} {max setup min hold} {
        if {![llength $cells]} continue
        set into [find_timing_paths -to $cells -path_delay $side -sort_by_slack -group_path_count 1]
        set out [find_timing_paths -from $cells -path_delay $side -sort_by_slack -group_path_count 1]
        append margins [format ", %s into %s, out of %s" $check \
          [expr {[llength $into] ? [format %.1f [get_property [lindex $into 0] slack]] : "-"}] \
          [expr {[llength $out] ? [format %.1f [get_property [lindex $out 0] slack]] : "-"}]]
      }
    }
    set xs [lmap point $points { expr {[lindex $point 0] / double($dbu)} }]
    set ys [lmap point $points { expr {[lindex $point 1] / double($dbu)} }]
    lappend places_text [format "  %-46s %5d  centre (%.1f, %.1f), x %.1f to %.1f, y %.1f to %.1f%s" $pattern [llength $points] \
      [lindex [stats $xs] 1] [lindex [stats $ys] 1] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $margins]
  }
}

# The worst setup ends, one path each, to show what limits once the worst is mended.
set worst_ends {}
foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
  lappend worst_ends [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}
if {![llength $worst_ends]} {
  error "the timer gave no setup end"
}
set worst_ends [lrange [lsort -real -index 0 $worst_ends] 0 9]

# The margins of each path's registers are read with the derates, before they are taken off for the
# nominal timing of the same paths.
set paths {}
foreach pick $picks {
  lassign $pick side title from to
  set path [report_path -path_delay $side -from [sta::find_pin $from] -to [sta::find_pin $to]]
  dict set path start_margins [register_margins [dict get $path start]]
  dict set path end_margins [register_margins [dict get $path end]]
  lappend paths $path
}
unset_timing_derate
set file [open $::env(PATHS_REPORT) w]
puts $file "worst paths, $level, $corner corner, [file tail $spef], ps"
puts $file ""
puts $file "worst setup ends: slack, start, end"
foreach end $worst_ends {
  puts $file [format "  %7.1f %s %s" {*}$end]
}
if {[llength $places_text]} {
  puts $file ""
  puts $file "places in um: count, centre and extent"
  puts $file [join $places_text \n]
}
foreach pick $picks path $paths {
  lassign $pick side title from to
  set nominal [report_path -path_delay $side -from [sta::find_pin $from] -to [sta::find_pin $to]]
  describe_path $file $title $path $nominal
}
close $file

puts "CLOCK REPORT $level $view $corner: [llength $sinks] sinks"
