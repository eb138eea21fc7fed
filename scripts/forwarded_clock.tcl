source $::env(FLOW_COMMON)/kit.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
set step $::env(STEP)

source [file dirname [info script]]/../flow/yamuna_ic/corners.tcl
set_thread_count $::env(THREADS)
read_views $build/lib $corner

if {$step eq "model"} {
  # MODEL WITHOUT GENERATED CLOCKS
  # The model writer gives an arc to axi_clk_out only where no clock reaches that port, so the view's
  # constraints are read without the divided and forwarded clocks, and the AXI4-Lite budgets count from clk.
  # The AXI4-Lite registers are then unclocked, so only the arcs to axi_clk_out are taken from this model.
  read_db $build/6_final.odb
  read_spef $build/6_final_$corner.spef
  set handle [open $::env(VIEW_SDC)]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set kept {}
  foreach line [split $text \n] {
    if {[string match create_generated_clock* [string trim $line]]} continue
    lappend kept [string map {"-clock axi_clk_out" "-clock core_clk"} $line]
  }
  set sdc $out/no_generated_clocks.sdc
  set handle [open $sdc w]
  puts $handle [join $kept \n]
  close $handle
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name yamuna_ic_$corner $out/no_generated_clocks_$corner.lib
  exit 0
}

# VIEW WITH THE FORWARDED CLOCK
read_lef $::env(ABSTRACT_LEF)
read_liberty $::env(LIBERTY)
read_verilog $::env(WRAPPER)
link_design yamuna_ic_wrapper
source /opt/signoff/sdc.tcl
read_sdc $::env(CONTEXT_SDC)
set_propagated_clock [all_clocks]

# The forwarded clock falls on the clk edge after the one that raises it, 833 ps later.
set file [open $out/timing_$corner.txt w]
set pin [get_pins u_block/axi_clk_out]
puts $file [format "axi_clk_out at the view's pin, %s corner: rise %.1f late, %.1f early; fall %.1f late,\
  %.1f early" \
  $corner [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
  [expr {[get_property $pin arrival_max_fall] - 833}] [expr {[get_property $pin arrival_min_fall] - 833}]]

proc worst {side ports delay} {
  set paths [find_timing_paths $side $ports -path_delay $delay -sort_by_slack -group_path_count 1]
  set slacks [lmap path $paths { get_property $path slack }]
  expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}
}
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid
  axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata*
  axi_rresp*}]
foreach {credit title} {1 "with common-path credit" 0 "without it"} {
  sta::set_crpr_enabled $credit
  puts $file [format "%-24s input axi setup %7s hold %7s, output axi setup %7s hold %7s" $title \
    [worst -from $axi_inputs max] [worst -from $axi_inputs min] [worst -to $axi_outputs max] [worst -to $axi_outputs min]]
}
sta::set_crpr_enabled 1
close $file
report_checks -to $axi_outputs -path_delay min -digits 1 >> $out/timing_$corner.txt
