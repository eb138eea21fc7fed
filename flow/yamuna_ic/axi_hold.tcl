# HOLD AGAINST THE TIMING VIEW
# The top's timing view holds the forwarded clock's path inside its arcs, so a timer that reads the view
# cannot credit the clock path that axi_clk_out shares with the AXI4-Lite output registers. Hold at these
# outputs is therefore repaired with that credit switched off, which is never less than what the view
# reads. The outputs' setup is counted against the 750 ps budget of the 1666 ps AXI period and has over
# 500 ps to spare, so delay cells cost little there. Each cell goes between the output's path and its port
# buffer, beside the cell that drives the path, so that the register's other loads keep their timing.
proc repair_axi_output_hold {target delay_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_cell]
  set ::sta_crpr_enabled 0
  set added 0
  foreach port [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}] {
    set name [get_full_name $port]
    set drivers [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "$name has [llength $drivers] drivers"
    }
    set buffer [[sta::sta_to_db_pin [lindex $drivers 0]] getInst]
    set before [get_property $port slack_min]
    set count 0
    while {[get_property $port slack_min] < $target} {
      if {[incr count] > 4} {
        error "hold at $name still [get_property $port slack_min] ps after four delay cells"
      }
      set input [$buffer findITerm A]
      set path_net [$input getNet]
      set driver [[$path_net getFirstOutput] getInst]
      set cell [odb::dbInst_create $block $master axi_hold_delay_$added]
      set net [odb::dbNet_create $block axi_hold_delay_net_$added]
      $cell setLocation {*}[$driver getLocation]
      $cell setPlacementStatus PLACED
      $input disconnect
      $input connect $net
      [$cell findITerm A] connect $path_net
      [$cell findITerm Y] connect $net
      incr added
      estimate_parasitics -placement
    }
    puts [format "%-14s hold without credit %6.1f -> %6.1f ps" $name $before [get_property $port slack_min]]
  }
  set ::sta_crpr_enabled 1
  return $added
}
