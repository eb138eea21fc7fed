# CORE CLOCK
# The timing view has clk as its only clock pin. The divided AXI4-Lite clock and its forwarded copy are
# inside the block, so this context holds no generated clock.
create_clock -name core_clk -period 833 [get_ports clk]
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

# FETCH PORTS
set fetch_inputs [get_ports {fetch_req_valid* fetch_req_addr* fetch_rsp_ready*}]
set fetch_outputs [get_ports {fetch_req_ready* fetch_rsp_valid* fetch_rsp_data* fetch_rsp_error*}]
set_input_delay -clock core_clk -max 330 $fetch_inputs
set_input_delay -clock core_clk -min 0 $fetch_inputs
set_output_delay -clock core_clk -max 330 $fetch_outputs
set_output_delay -clock core_clk -min 0 $fetch_outputs

# DMA READ CHANNEL
set dma_inputs [get_ports {dma_req_ready dma_rsp_valid dma_rsp_data* dma_rsp_id* dma_rsp_last dma_rsp_error}]
set dma_outputs [get_ports {dma_req_valid dma_req_addr* dma_req_id* dma_rsp_ready}]
set_input_delay -clock core_clk -max 420 $dma_inputs
set_input_delay -clock core_clk -min 0 $dma_inputs
set_output_delay -clock core_clk -max 420 $dma_outputs
set_output_delay -clock core_clk -min 0 $dma_outputs

# AXI4-LITE
# The view relates these pins to clk. The master runs on axi_clk_out, which rises on every second clk edge,
# forwarded_latency (late and early, in ps) after it, so each budget counts from that point and a transfer
# has two core cycles. Inputs are launched late and outputs captured early for setup, and the other way
# round for hold.
lassign $forwarded_latency forwarded_late forwarded_early
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid
  axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata*
  axi_rresp*}]
set_input_delay -clock core_clk -max [expr {750 + $forwarded_late}] $axi_inputs
set_input_delay -clock core_clk -min [expr {0 + $forwarded_early}] $axi_inputs
set_output_delay -clock core_clk -max [expr {750 - $forwarded_early}] $axi_outputs
set_output_delay -clock core_clk -min [expr {0 - $forwarded_late}] $axi_outputs
set_multicycle_path -setup 2 -from $axi_inputs
set_multicycle_path -hold 1 -from $axi_inputs
set_multicycle_path -setup 2 -to $axi_outputs
set_multicycle_path -hold 1 -to $axi_outputs

# POWER REQUEST AND TEST PORTS
# In functional mode the scan enable is 0, so the chains carry no data from scan_in.
set other_inputs [get_ports {scan_in*}]
set other_outputs [get_ports {hpu_power_req scan_out*}]
set_input_delay -clock core_clk -max [expr {0.4 * 833}] $other_inputs
set_input_delay -clock core_clk -min 0 $other_inputs
set_output_delay -clock core_clk -max [expr {0.4 * 833}] $other_outputs
set_output_delay -clock core_clk -min 0 $other_outputs
set_false_path -from $other_inputs

# ASYNCHRONOUS INPUTS
# Both resets and the power-good enter synchronizers. Their bound to the first stage ignores the clock
# latency inside the block, which the view's arcs hold, so it is met and checked inside the block alone.
set_false_path -from [get_ports {rst_n rst_axi_n hpu_power_ok}]
