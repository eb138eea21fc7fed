source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/scan.tcl
set build $::env(BUILD_DIR)

set_thread_count $::env(THREADS)
read_kit $build/lib {}
read_lef $::env(CLUSTER_LEF)
read_liberty $::env(CLUSTER_LIB)
read_db $build/3_pdn.odb

# SCAN FLOPS
# Only the top's own flops are swapped. The partitions are hardened blocks with chains of their own, and the
# partitions' clock gates keep test_mode on their test pins, as the RTL wires them.
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"
if {$swapped == 0} {
  error "no flop of the top was swapped for a scan flop"
}

# CLOCK GATES
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    error "clock gate [$inst getName] has no test enable"
  }
  dict incr gates [$net getName]
}
puts "clock gate test enables: [join [lmap {net count} $gates { format "%d on %s" $count $net }] {, }]"

# SUPPLY PINS
# The new flops join the always-on supply one by one, since a global connection would also put the
# partitions and the fetch buffer strip back on VDD.
set joined 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach pin {VDD VSS} {
    [$inst findITerm $pin] connect [$block findNet $pin]
  }
  incr joined
}
puts "$joined scan flops on VDD and VSS"

write_db $build/3_scan.odb
write_def $build/3_scan.def
