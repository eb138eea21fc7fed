source $::env(FLOW_COMMON)/kit.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCES
# The technology LEF gives no cut layer a resistance, so each cut layer takes the figure of the kit's wire
# estimates (kilohms in setRC.tcl), which sign-off's extraction uses too.
set tech [ord::get_db_tech]
set cuts 0
set handle [open $platform/setRC.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $handle
if {!$cuts} {
  error "no cut resistance in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
