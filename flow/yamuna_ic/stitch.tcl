source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/scan.tcl
set build $::env(BUILD_DIR)

set_thread_count $::env(THREADS)
read_kit $build/lib {}
read_lef $::env(CLUSTER_LEF)
read_liberty $::env(CLUSTER_LIB)
read_db $build/4_place.odb

set block [ord::get_db_block]
set chain_count 16
set avoid_last $::env(SCAN_AVOID_LAST)

# Walks from an output port back through the buffers that serve it alone. Returns the net where the walk
# stops and the buffers passed.
proc port_source {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set buffers {}
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $buffers]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CHAIN ENDS
# Chain k leaves the last partition at scan_out[k], passes its clamp and reaches the port through buffers
# that placement added. The top's own segment starts at the clamp output.
set last_cluster [lindex [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cluster"} continue
  $inst getName
}]] end]
set ends {}
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [port_source "scan_out\[$k\]"] net buffers
  set clamp [[$net getFirstOutput] getInst]
  set from [[[$clamp findITerm A] getNet] getFirstOutput]
  if {![string match AND2* [[$clamp getMaster] getName]] || [[$from getInst] getName] ne $last_cluster
      || [[$from getMTerm] getName] ne "scan_out\[$k\]"} {
    error "scan_out\[$k\] does not come from $last_cluster scan_out\[$k\] through a clamp"
  }
  lappend ends [list $net $buffers [centre $clamp] [centre [$block findBTerm "scan_out\[$k\]"]]]
}
puts "chain ends found at the clamps of $last_cluster"

# THE TOP'S OWN FLOPS
set flops {}
set synchronizers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops [list $inst {*}[centre $inst]]
  incr synchronizers [matches_any [$inst getName] $avoid_last]
}
if {$synchronizers == 0} {
  error "no flop matches the synchronizer stages $avoid_last"
}
puts "[llength $flops] flops, $synchronizers of them first synchronizer stages"

# SEGMENTS
# The flops are cut by height into one band for each chain. A segment starts at the clamp of the last
# partition and ends at its port near the middle of the south edge. It walks the flops between the two
# toward the port, then goes out along the lower half of the band beyond the port and comes back along the
# upper half, so that no wire runs back from the far end of the strip.
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set total [llength $flops]
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set end [expr {($k + 1) * $total / $chain_count}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set start $end
  lassign [lindex $ends $k] source buffers clamp_at port_at
  set port_x [lindex $port_at 0]
  set toward [expr {[lindex $clamp_at 0] >= $port_x ? 1 : -1}]
  set middle [expr {([lindex $band 0 2] + [lindex $band end 2]) / 2}]

  set near {}
  set out {}
  set back {}
  foreach flop $band {
    lassign $flop inst x y
    set distance [expr {($x - $port_x) * $toward}]
    if {$distance >= 0} {
      lappend near [list $inst $distance]
    } elseif {$y < $middle} {
      lappend out [list $inst $distance]
    } else {
      lappend back [list $inst $distance]
    }
  }
  set ordered [concat [lsort -integer -decreasing -index 1 $near] [lsort -integer -decreasing -index 1 $out] \
    [lsort -integer -index 1 $back]]
  set insts [lmap item $ordered { lindex $item 0 }]

  # A first synchronizer stage must not drive a scan output
  for {set i [expr {[llength $insts] - 1}]} {$i >= 0} {incr i -1} {
    if {![matches_any [[lindex $insts $i] getName] $avoid_last]} break
  }
  if {$i < 0} {
    error "segment $k holds only flops that may not end a chain"
  }
  set insts [concat [lreplace $insts $i $i] [list [lindex $insts $i]]]

  # STITCH
  # The port keeps the buffer beside its pin, which now takes the segment's last flop. The buffers between
  # it and the clamp drive nothing then and are removed.
  foreach inst $insts {
    odb::dbITerm_connect [$inst findITerm SI] $source
    set source [scan_output_net $inst]
  }
  if {[llength $buffers]} {
    set port_buffer [lindex $buffers 0]
    [$port_buffer findITerm A] disconnect
    odb::dbITerm_connect [$port_buffer findITerm A] $source
  } else {
    set port [$block findBTerm "scan_out\[$k\]"]
    $port disconnect
    $port connect $source
  }
  foreach buffer [lrange $buffers 1 end] {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  lappend chains [lmap inst $insts { $inst getName }]
}
write_scan_chains $chains $build/scan_chains.tsv
puts "scan segments: [join [lmap chain $chains { llength $chain }] { }]"

# SCAN WIRE
# Half-perimeter length of each segment's nets, from the clamp to the port
set dbu [$block getDbUnitsPerMicron]
set lengths {}
set longest 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length 0
  set previous [lindex $ends $k 2]
  foreach name [lindex $chains $k] {
    set here [centre [$block findInst $name]]
    set hop [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set length [expr {$length + $hop}]
    set longest [expr {max($longest, $hop)}]
    set previous $here
  }
  set port_at [lindex $ends $k 3]
  set length [expr {$length + abs([lindex $port_at 0] - [lindex $previous 0]) + abs([lindex $port_at 1] - [lindex $previous 1])}]
  lappend lengths [format %.0f [expr {$length / double($dbu)}]]
}
puts "scan wire by segment (um): [join $lengths { }], longest hop [format %.1f [expr {$longest / double($dbu)}]] um"

write_db $build/4_stitch.odb
write_def $build/4_stitch.def
