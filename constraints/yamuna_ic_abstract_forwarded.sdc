# CORE CLOCK
create_clock -name core_clk -period 833 [get_ports clk]

# FORWARDED CLOCK
# This context serves a copy of the top's view that carries arcs from clk to axi_clk_out. The forwarded
# clock is generated on the view's pin and takes its latency through those arcs.
create_generated_clock -name axi_clk_out -source [get_ports clk] -divide_by 2 [get_pins u_block/axi_clk_out]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
set_case_analysis 0 [get_ports {test_mode scan_en}]

# LOADS
set_load 5 [all_outputs]

# AXI4-LITE
# The view checks and launches these pins against clk, and only every second clk edge is an edge of the
# divided clock, so each transfer is given two core cycles from the launching edge.
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid
  axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata*
  axi_rresp*}]
set_input_delay -clock axi_clk_out -max 750 $axi_inputs
set_input_delay -clock axi_clk_out -min 0 $axi_inputs
set_output_delay -clock axi_clk_out -max 750 $axi_outputs
set_output_delay -clock axi_clk_out -min 0 $axi_outputs
set_multicycle_path -setup 2 -end -from $axi_inputs
set_multicycle_path -hold 1 -end -from $axi_inputs
set_multicycle_path -setup 2 -start -to $axi_outputs
set_multicycle_path -hold 1 -start -to $axi_outputs
