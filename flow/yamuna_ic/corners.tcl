# Reads the technology, the cells and the partition's abstract, with the Liberty of one corner: the run-time
# copies at the slow corner, the kit's own views at the typical and fast ones. A session holds one corner,
# since several mix their clock latencies into the port delays and the divided clock.
proc read_views {lib_dir corner} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $::env(CLUSTER_LEF)

  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set slow [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
      if {$corner eq "slow"} {
        read_liberty $slow
      } else {
        set process [dict get {typical _TT_ fast _FF_} $corner]
        read_liberty [glob $platform/lib/NLDM/[string map [list _SS_ $process] [file tail $slow]]*]
      }
    }
  }
  switch $corner {
    slow { read_liberty $::env(CLUSTER_LIB) }
    typical { read_liberty $::env(CLUSTER_TYPICAL_LIB) }
    fast { read_liberty $::env(CLUSTER_FAST_LIB) }
  }
}

# Extracts the routed wires and times with them. The extraction runs in the open tool from a DEF, as sign-off's
# does: the layout tool's own extraction gave the long clock trunk about 15% less coupling capacitance, so
# the partitions' clocks came out 15 ps later in sign-off than in the flow at the fast corner. The
# constraints are read again after it, as sign-off does, so that the port budgets count from the register
# nearest the mean arrival on extracted clock wires.
set ::extract_script [file dirname [file normalize [info script]]]/extract_def.tcl
proc read_extraction {spef sdc} {
  set def [file rootname $spef]_extract.def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec {*}$::env(EXTRACTION_RUN) $::extract_script >& [file rootname $spef]_extract.log
  file delete $def
  read_spef $spef
  read_constraints $sdc
}

# The layout tool times an output delay against its reference register's early arrival, where sign-off
# takes the late one, as it does for input delays. Each maximum output delay among the set_output_delay
# calls given that counts from a register is set again less that register's spread between late and early
# arrival, so that the flow's setup slack at those outputs is sign-off's. The clocks must be propagated.
proc correct_output_delays {calls} {
  foreach call $calls {
    set reference [lsearch -exact $call -reference_pin]
    set max [lsearch -exact $call -max]
    if {$reference < 0 || $max < 0} continue
    set pin [lindex $call $reference+1]
    set spread [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
    set_output_delay {*}[lreplace $call $max+1 $max+1 [expr {[lindex $call $max+1] - $spread}]]
  }
}

# Reads the constraints with the clocks propagated and the output delays corrected as above.
proc read_constraints {sdc} {
  set ::output_delays {}
  rename ::set_output_delay ::constraint_output_delay
  proc ::set_output_delay {args} {
    lappend ::output_delays $args
    ::constraint_output_delay {*}$args
  }
  read_sdc $sdc
  rename ::set_output_delay {}
  rename ::constraint_output_delay ::set_output_delay
  set_propagated_clock [all_clocks]
  correct_output_delays $::output_delays
}
