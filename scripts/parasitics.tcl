# Names of the drivers whose nets have a load, an input pin or an output port, and no parasitics. An
# output left open, or on a net with no load, such as an adder's unused carry, needs none.
proc drivers_without_parasitics {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "cannot read report_parasitic_annotation"
  }
  set missing {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin in {NULL {}}} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {NULL {}}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend missing $name
    }
  }
  return $missing
}
