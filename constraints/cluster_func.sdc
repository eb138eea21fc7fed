# CLOCK
create_clock -name core_clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a single typical view, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# MODE
# Functional mode holds test mode and the scan enable low.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# FETCH PORTS
set fetch_inputs [get_ports {fetch_req_valid* fetch_req_addr* fetch_rsp_ready*}]
set fetch_outputs [get_ports {fetch_req_ready* fetch_rsp_valid* fetch_rsp_data* fetch_rsp_error*}]
set_input_delay {*}$outside -max 400 $fetch_inputs
# The top has only its port buffer on these inputs and no room for hold buffers, so the partition holds
# them against data up to 60 ps early, which covers the top's clock offset and derates.
set_input_delay {*}$outside -min -60 $fetch_inputs
set_output_delay {*}$outside -max 400 $fetch_outputs
set_output_delay {*}$outside -min 0 $fetch_outputs

# REFILL AND INVALIDATE INPUTS
set spine_inputs [get_ports {refill_* inval_valid inval_region*}]
set_input_delay {*}$outside -max 150 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# MISS, INVALIDATE AND STATUS OUTPUTS
set clamped_outputs [get_ports {miss_* inval_done status_idle}]
set_output_delay {*}$outside -max 150 $clamped_outputs
set_output_delay {*}$outside -min 0 $clamped_outputs

# RESET
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# TEST
set_input_delay {*}$outside -max 330 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 330 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
