set build $::env(BUILD_DIR)
set vcd $::env(VCD)
set scope $::env(SCOPE)
set sdc $::env(MODE_SDC)
set upf $::env(UPF_FILE)
set report $::env(REPORT)
set least_annotated $::env(MIN_ANNOTATED_PCT)
set listed $::env(LISTED)

set_thread_count $::env(THREADS)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc require {args} {
  foreach path $args {
    if {![file isfile $path] || ![file readable $path]} {
      fail "cannot read $path"
    }
  }
}

# INPUTS
# The routed top with the partition's typical view and the kit's typical Liberty, as its typical timing
# view is made.
set spef $build/6_final_typical.spef
require $build/6_final.odb $spef $sdc $vcd $upf $::env(CLUSTER_LEF) $::env(CLUSTER_TYPICAL_LIB)
source $::env(FLOW_COMMON)/kit.tcl
source [file dirname [info script]]/../flow/yamuna_ic/corners.tcl
read_views $build/lib typical
read_db $build/6_final.odb
read_spef $spef

# Every driver with a load must be annotated, so that the parasitics of another layout fail here.
source [file dirname [info script]]/parasitics.tcl
if {[catch {drivers_without_parasitics} missing]} {
  fail $missing
}
if {[llength $missing]} {
  fail "[llength $missing] drivers with loads have no parasitics in $spef"
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SWITCHED DOMAIN
# The domains whose primary supply has an off state, and their elements, from the UPF
set handle [open $upf]
set upf_text [string map {\\\n " "} [read $handle]]
close $handle
set switched_ports {}
foreach {- port states} [regexp -all -inline -line {^\s*add_port_state\s+(\S+)\s+(.*)$} $upf_text] {
  if {[regexp {\{\s*\S+\s+off\s*\}} $states]} {
    lappend switched_ports $port
  }
}
set switched_nets {}
foreach {- net ports} [regexp -all -inline -line {^\s*connect_supply_net\s+(\S+)\s+-ports\s+(\S+)\s*$} $upf_text] {
  if {$ports in $switched_ports} {
    lappend switched_nets $net
  }
}
set domain_elements {}
foreach {- domain elements} [regexp -all -inline {create_power_domain\s+(\S+)\s+-elements\s+\{([^\}]*)\}} $upf_text] {
  dict set domain_elements $domain $elements
}
set switched_elements {}
foreach {- domain net} [regexp -all -inline -line {^\s*set_domain_supply_net\s+(\S+)\s+-primary_power_net\s+(\S+)} $upf_text] {
  if {$net ni $switched_nets} continue
  if {![dict exists $domain_elements $domain]} {
    fail "no elements of domain $domain in $upf"
  }
  lappend switched_elements {*}[dict get $domain_elements $domain]
}
if {![llength $switched_elements]} {
  fail "no switched domain with elements in $upf"
}

# Clamp enables and the power handshake, which must stay low while the domain is off
set off_nets [dict create hpu_power_req port hpu_power_ok port]
foreach pin [get_pins -quiet u_clamp_*/B] {
  dict set off_nets [get_full_name [get_nets -of_objects $pin]] "clamp enable"
}
if {[dict size $off_nets] < 3} {
  fail "no clamp enable pins u_clamp_*/B in the layout"
}

# ACTIVITY
# The dump holds the top's own nets and not the ports of its cells, so each net's signal is given to the
# pins on it.
read_vcd -scope $scope -nets $vcd

# The timer runs every pin of an ungated clock network at the constraint's rate, whatever the dump says,
# so each such pin's net must switch at that rate in the dump.
set constrained_pins {}
foreach pin [get_pins -hierarchical *] {
  set activity [get_property $pin activity]
  if {[lindex $activity 2] ne "clock"} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {NULL {}}} continue
  dict lappend constrained_pins [get_full_name $net] [list [get_full_name $pin] [lindex $activity 0]]
}
foreach port [get_ports *] {
  set activity [get_property $port activity]
  if {[lindex $activity 2] eq "clock"} {
    dict lappend constrained_pins [get_full_name $port] [list [get_full_name $port] [lindex $activity 0]]
  }
}

# DUMP VALUES
# The checks read the dump's own values of a few nets: the clock sources, the clamp enables and the power
# handshake, and the nets of those clock pins.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    if {$net in {NULL {}}} {
      fail "clock [get_name $clock] has no net at [get_full_name $source]"
    }
    dict set clock_nets [get_full_name $net] [get_name $clock]
  }
}

set wanted {}
foreach net [concat [dict keys $off_nets] [dict keys $clock_nets] [dict keys $constrained_pins]] {
  dict set wanted [string map {\\ {}} $net] 1
}

set handle [open $vcd]
set path {}
set statement {}
set unit_seconds ""
set defined 0
while {!$defined && [gets $handle line] >= 0} {
  foreach word [regexp -all -inline {\S+} $line] {
    if {$word ne {$end}} {
      lappend statement $word
      continue
    }
    switch -- [lindex $statement 0] {
      {$scope} { lappend path [lindex $statement 2] }
      {$upscope} { set path [lrange $path 0 end-1] }
      {$timescale} {
        if {![regexp {^(1|10|100)(s|ms|us|ns|ps|fs)$} [join [lrange $statement 1 end] {}] -> count unit]} {
          fail "cannot read the time scale of $vcd: [lrange $statement 1 end]"
        }
        set unit_seconds [expr {$count * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
      }
      {$var} {
        set name [string trimleft [lindex $statement 4] \\]
        if {[join $path /] eq $scope && [dict exists $wanted $name]} {
          if {[lindex $statement 2] != 1} {
            fail "net $name is [lindex $statement 2] bits wide in $vcd"
          }
          set id [lindex $statement 3]
          lappend names($id) $name
          set id_of($name) $id
        }
      }
      {$enddefinitions} { set defined 1 }
    }
    set statement {}
  }
}
if {!$defined || $unit_seconds eq ""} {
  close $handle
  fail "no time scale or no end of definitions in $vcd"
}

set start ""
set now ""
while {[gets $handle line] >= 0} {
  set first [string index $line 0]
  if {$first eq "#"} {
    set now [string range $line 1 end]
    if {$start eq ""} {
      set start $now
    }
    continue
  }
  if {$first ni {0 1 x z X Z}} continue
  set id [string range $line 1 end]
  if {![info exists names($id)]} continue
  set value [string tolower $first]
  if {[info exists level($id)]} {
    if {$level($id) eq "1"} {
      set high($id) [expr {$high($id) + $now - $since($id)}]
    }
    if {$value ne $level($id)} {
      incr toggles($id)
    }
  } else {
    set high($id) 0
    set toggles($id) 0
  }
  if {$value in {x z} && ![info exists unknown_at($id)]} {
    set unknown_at($id) $now
  }
  if {$value eq "1" && ![info exists high_at($id)]} {
    set high_at($id) $now
  }
  set level($id) $value
  set since($id) $now
}
close $handle
if {$start eq "" || $now <= $start} {
  fail "$vcd holds no time"
}
set span [expr {($now - $start) * $unit_seconds}]
foreach id [array names level] {
  if {$level($id) eq "1"} {
    set high($id) [expr {$high($id) + $now - $since($id)}]
  }
}

# CHECKS
# Every pin of the top takes its activity from the dump.
with_output_to_variable annotation {report_activity_annotation}
set counted 0
set from_dump 0
foreach {- origin count} [regexp -all -inline -line {^(\S+)\s+(\d+)$} $annotation] {
  incr counted $count
  if {$origin eq "vcd"} {
    set from_dump $count
  }
}
if {!$counted} {
  fail "cannot read report_activity_annotation"
}
set annotated_pct [expr {100.0 * $from_dump / $counted}]
if {$annotated_pct < $least_annotated} {
  fail [format "the dump annotates %d of %d pins (%.1f%%), less than %s%%" $from_dump $counted $annotated_pct $least_annotated]
}
set checks [list [format "annotated pins: %d of %d (%.2f%%), at least %s%%" $from_dump $counted $annotated_pct $least_annotated]]

# The switched domain stays off: the power handshake and every clamp enable are 0 throughout.
set raised {}
set clamps_raised 0
set clamps 0
dict for {net kind} $off_nets {
  set name [string map {\\ {}} $net]
  if {![info exists id_of($name)] || ![info exists level($id_of($name))]} {
    fail "$kind $net is not in the dump under $scope"
  }
  set id $id_of($name)
  if {[info exists unknown_at($id)]} {
    fail "switched domain not shown off: $kind $net is unknown at $unknown_at($id) in $vcd"
  }
  if {$kind eq "port"} {
    if {[info exists high_at($id)]} {
      lappend raised "$net is 1 at $high_at($id)"
    }
    continue
  }
  incr clamps
  if {[info exists high_at($id)]} {
    incr clamps_raised
  }
}
if {[llength $raised] || $clamps_raised} {
  fail "switched domain on in $vcd: [join [concat $raised [list "$clamps_raised of $clamps clamp enable nets are 1"]] {, }]"
}
lappend checks "switched domain off: hpu_power_req, hpu_power_ok and $clamps clamp enable nets are 0 throughout"

# Each clock's source switches at the constrained period.
set tolerance 0.01
dict for {net clock} $clock_nets {
  set name [string map {\\ {}} $net]
  if {![info exists id_of($name)] || ![info exists toggles($id_of($name))]} {
    fail "clock $clock net $net is not in the dump under $scope"
  }
  set id $id_of($name)
  set constrained [sta::time_ui_sta [get_property [get_clocks $clock] period]]
  if {[info exists unknown_at($id)] || !$toggles($id)} {
    fail "clock $clock does not run in the dump"
  }
  set period [expr {2.0 * $span / $toggles($id)}]
  if {abs($period - $constrained) > $tolerance * $constrained} {
    fail [format "clock %s runs at %.1f ps in the dump, constrained to %.1f ps" $clock [expr {$period * 1e12}] [expr {$constrained * 1e12}]]
  }
  set duty [expr {$high($id) * $unit_seconds / $span}]
  lappend checks [format "clock %s: period %.1f ps in the dump (duty %.3f), %.1f ps constrained" $clock [expr {$period * 1e12}] $duty [expr {$constrained * 1e12}]]
}
set core_period [sta::time_ui_sta [get_property [get_clocks core_clk] period]]
set cycles [expr {$span / $core_period}]

set disagreeing {}
set pins 0
dict for {net entries} $constrained_pins {
  set name [string map {\\ {}} $net]
  if {![info exists id_of($name)] || ![info exists toggles($id_of($name))]} {
    lappend disagreeing "$net (not in the dump)"
    continue
  }
  set density [expr {$toggles($id_of($name)) / $span}]
  foreach entry $entries {
    lassign $entry pin used
    incr pins
    if {abs($density - $used) > $tolerance * $used} {
      lappend disagreeing [format "%s (%.3g per ns in the dump, %.3g taken)" $pin [expr {$density * 1e-9}] [expr {$used * 1e-9}]]
    }
  }
}
if {[llength $disagreeing]} {
  fail "[llength $disagreeing] clock pins switch in the dump at another rate than the constraints give: [join [lrange $disagreeing 0 2] {, }]"
}
lappend checks "ungated clock pins: $pins pins on [dict size $constrained_pins] nets switch in the dump at the constrained rate"

# POWER
with_output_to_variable power_text {report_power -digits 4}
set groups {}
foreach row {Sequential Combinational Clock Macro Pad Total} {
  set number {([0-9.]+e[-+][0-9]+)}
  if {![regexp -line "^$row\\s+$number\\s+$number\\s+$number\\s+$number\\s" $power_text -> internal switching leakage total]} {
    fail "cannot read row $row of report_power"
  }
  dict set groups [string tolower $row] [list $internal $switching $leakage $total]
}

with_output_to_variable highest_text [list report_power -highest_power_instances $listed -digits 4]
set highest_rows [regexp -all -line {^\s+[0-9.]+e[-+][0-9]+\s+[0-9.]+e[-+][0-9]+\s+[0-9.]+e[-+][0-9]+\s+[0-9.]+e[-+][0-9]+\s+\S+$} $highest_text]
if {$highest_rows != $listed} {
  fail "cannot read the $listed highest power instances of report_power: $highest_rows rows"
}

# Each leaf instance's power by the report's groups, so that the switched domain's elements can be taken
# out, and by unit: the first part of its name, or for an unnamed cell its name with the digits as N.
proc add_power {table key power} {
  upvar $table sums
  set old [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0 0 0 0 0}}]
  dict set sums $key [list {*}[lmap part [lrange $old 0 3] new $power { expr {$part + $new} }] [expr {[lindex $old 4] + 1}]]
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set element_pattern "^([join [lmap element $switched_elements { string map {[ \\[ ] \\]} $element }] |])(\[./\]|$)"
set instance_groups {}
set units {}
set switched_part {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set name [get_full_name $inst]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {[get_property $inst is_macro]} {
    set group macro
  } elseif {[llength [concat {*}[lmap pin $outputs { get_property $pin clocks }]]]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  add_power instance_groups $group $power
  set plain [string map {\\ {}} $name]
  if {![regexp {^([^./]+)[./]} $plain -> unit]} {
    regsub -all {[0-9]+} $plain N unit
  }
  add_power units $unit $power
  if {[regexp $element_pattern $plain]} {
    add_power switched_part $group $power
  }
}

# The instances must add up to the report's groups.
foreach group {clock sequential combinational macro} {
  set reported [lindex [dict get $groups $group] 3]
  set summed [expr {[dict exists $instance_groups $group] ? [lindex [dict get $instance_groups $group] 3] : 0.0}]
  if {abs($summed - $reported) > 1e-3 * [lindex [dict get $groups total] 3] + 1e-12} {
    fail "the instances of group $group add up to $summed W, report_power gives $reported W"
  }
}

# STANDBY ON VDD
# The switched domain's elements draw nothing while VDD_HPU is off, so they are taken out of the top's
# power. The partitions' view carries no power of its own.
set switched_total {0 0 0 0}
dict for {- values} $switched_part {
  set switched_total [lmap old $switched_total new [lrange $values 0 3] { expr {$old + $new} }]
}
set standby {}
foreach group {clock sequential combinational macro total} {
  if {$group eq "total"} {
    set part $switched_total
  } elseif {[dict exists $switched_part $group]} {
    set part [lrange [dict get $switched_part $group] 0 3]
  } else {
    set part {0 0 0 0}
  }
  dict set standby $group [lmap whole [dict get $groups $group] off $part { expr {$whole - $off} }]
}

# REPORT
proc table_rows {rows} {
  set lines [list [format "%-22s %10s %10s %10s %10s" "" internal switching leakage total]]
  dict for {name values} $rows {
    lappend lines [format "%-22s %10.4f %10.4f %10.4f %10.4f" $name {*}[lmap value [lrange $values 0 3] { expr {$value * 1e3} }]]
  }
  return $lines
}

set total_mw [expr {[lindex [dict get $standby total] 3] * 1e3}]
set lines [list "Standby power of the top, in mW" "" \
  "layout: $build/6_final.odb" \
  "parasitics: $spef" \
  "Liberty: the kit's typical (TT) views, the partition's [file tail $::env(CLUSTER_TYPICAL_LIB)]" \
  "constraints: $sdc" \
  [format "activity: %s under %s, %.0f ps from %s, %.1f cycles of core_clk" $vcd $scope [expr {$span * 1e12}] $start $cycles] \
  "" "CHECKS" {*}$checks \
  "" "WHOLE TOP (report_power, W)" {*}[split [string trimright $power_text] \n] \
  "" "SWITCHED DOMAIN ELEMENTS, OFF ([join $switched_elements { }])" {*}[table_rows $switched_part] \
  "" "STANDBY ON VDD" {*}[table_rows $standby] \
  "" "HIGHEST POWER INSTANCES (report_power, W)" {*}[split [string trimright $highest_text] \n] \
  "" "LARGEST UNITS" [format "%-36s %7s %10s %10s %10s %10s" unit cells internal switching leakage total]]
foreach {unit values} [lrange [lsort -stride 2 -index {1 3} -real -decreasing $units] 0 [expr {2 * $listed - 1}]] {
  lappend lines [format "%-36s %7d %10.4f %10.4f %10.4f %10.4f" $unit [lindex $values 4] {*}[lmap value [lrange $values 0 3] { expr {$value * 1e3} }]]
}

set summary [format "STANDBY POWER %.3f mW on VDD: clock %.3f, sequential %.3f, combinational %.3f, macro %.3f; internal %.3f, switching %.3f, leakage %.3f; typical corner, %.0f cycles of core_clk in %s" \
  $total_mw {*}[lmap group {clock sequential combinational macro} { expr {[lindex [dict get $standby $group] 3] * 1e3} }] \
  {*}[lmap value [lrange [dict get $standby total] 0 2] { expr {$value * 1e3} }] $cycles [file tail $vcd]]
lappend lines "" $summary
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts $summary
