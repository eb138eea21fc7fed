source $::env(FLOW_COMMON)/kit.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)

source $::env(FLOW_TOP)/corners.tcl
set_thread_count $::env(THREADS)
read_views $build/lib $corner
read_db $build/6_final.odb
read_spef $build/6_final_$corner.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# AXI4-LITE OUTPUTS
# Hold with and without the credit for the clock path that axi_clk_out shares with the output registers,
# and setup against the 750 ps budget, port by port.
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata*
  axi_rresp*}]
set rows {}
foreach port $axi_outputs {
  dict set rows [get_full_name $port] [list [get_property $port slack_min] [get_property $port slack_max]]
}
set ::sta_crpr_enabled 0
foreach port $axi_outputs {
  dict lappend rows [get_full_name $port] [get_property $port slack_min]
}
set ::sta_crpr_enabled 1

set report [open $::env(REPORT) w]
puts $report "# AXI4-Lite outputs of $build at the $corner corner, slacks in ps"
puts $report "port\thold\thold_without_credit\tsetup"
set worst {1e9 1e9 1e9}
foreach {name figures} $rows {
  lassign $figures hold setup uncredited
  puts $report [format "%s\t%.1f\t%.1f\t%.1f" $name $hold $uncredited $setup]
  set worst [list [expr {min([lindex $worst 0], $hold)}] [expr {min([lindex $worst 1], $uncredited)}] \
      [expr {min([lindex $worst 2], $setup)}]]
}
puts $report [format "worst\t%.1f\t%.1f\t%.1f" {*}$worst]
close $report

# WHOLE DESIGN
report_worst_slack -max >> $::env(REPORT)
report_worst_slack -min >> $::env(REPORT)
puts [format "AXI OUTPUTS %s %s: hold %.1f, hold without credit %.1f, setup %.1f ps" $build $corner {*}$worst]
if {[info exists ::env(HOLD_MIN)] && [lindex $worst 1] < $::env(HOLD_MIN)} {
  error "AXI4-Lite output hold without credit [format %.1f [lindex $worst 1]] ps, below $::env(HOLD_MIN) ps"
}
