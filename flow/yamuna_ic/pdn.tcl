source $::env(FLOW_COMMON)/kit.tcl
set build $::env(BUILD_DIR)

set_thread_count $::env(THREADS)
read_kit $build/lib {}
read_lef $::env(CLUSTER_LEF)
read_liberty $::env(CLUSTER_LIB)
read_db $build/2_floorplan.odb

set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# The partitions' own VDD pin is the switched rail VDD_HPU at the top. The global rules follow neither a
# region nor a later rule for the same pin, so the switched domain's instances, as the UPF names them, and
# the taps of its fence are moved to its supply here, and counted. The spare cells that the UPF names come
# only with placement.
source $::env(FLOW_COMMON)/power_intent.tcl
set switched [read_switched_domain $::env(UPF_FILE) [$block findRegion hpu] spare_*]
set hpu [odb::dbNet_create $block [dict get $switched supply]]
$hpu setSpecial
$hpu setSigType POWER
set clusters [dict get $switched partitions]
set moved 0
foreach inst [dict get $switched instances] {
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL"} {
    $pin connect $hpu
    incr moved
  }
}
puts "$moved instances on VDD_HPU, [llength $clusters] of them partitions"
if {[llength $clusters] != 6 || $moved <= 6} {
  error "VDD_HPU reaches $moved instances"
}

# DOMAINS
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name HPU -region hpu -power VDD_HPU -ground VSS

# ALWAYS-ON GRID OF THE SOUTH STRIP
# M8 and M9 are as dense as the wide-metal spacing allows (2.0 um straps, 1.0 um apart). The cut pitches
# above M6 keep the via arrays clear of the deck's V6, V7 and V8 spacing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SWITCHED GRID OF THE PARTITION ROW AND THE FETCH BUFFER STRIP
# M7 is twice as dense over the partitions as in the south strip, since it carries all of their current down
# to their M6 pins and no top signal runs across them.
define_pdn_grid -name hpu -voltage_domains HPU
add_pdn_stripe -grid hpu -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid hpu -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid hpu -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid hpu -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid hpu -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid hpu -layers {M1 M2}
# The stack from the fetch-buffer strip's M2 rails up to M7 takes the same cut pitch as the south strip's
# M6 to M7 arrays, since its V6 cuts at the default pitch break the deck's V6 spacing.
add_pdn_connect -grid hpu -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid hpu -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid hpu -layers {M8 M9} -cut_pitch 0.114

# PARTITION PINS
define_pdn_grid -name cluster -macro -cells cluster -voltage_domains HPU -grid_over_boundary
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078

pdngen

# GROUND BRIDGES
# The grid generator keeps the two domains' VSS apart. Both grids put their M9 straps on the same columns,
# so each VSS column of the south strip is joined on M9 to the one above it.
set ground [$block findNet VSS]
set columns {}
foreach swire [$ground getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
    dict lappend columns [$box xMin]:[$box xMax] [list [$box yMin] [$box yMax]]
  }
}
set swire [odb::dbSWire_create $ground ROUTED]
set layer [[ord::get_db_tech] findLayer M9]
set bridges 0
dict for {column spans} $columns {
  set spans [lsort -integer -index 0 $spans]
  lassign [split $column :] x_min x_max
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set below [lindex $spans [expr {$i - 1}] 1]
    set above [lindex $spans $i 0]
    if {$above > $below} {
      odb::dbSBox_create $swire $layer $x_min $below $x_max $above STRIPE
      incr bridges
    }
  }
}
puts "$bridges M9 bridges join the VSS grids of both domains"

foreach net {VDD VDD_HPU VSS} {
  if {![check_power_grid -net $net -floorplanning -dont_require_terminals]} {
    error "supply net $net is not in one piece"
  }
}

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
