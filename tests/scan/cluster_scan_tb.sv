// Scan shift run of the partition's netlist.
`timescale 1ps/1ps
module cluster_scan_tb;

  localparam int HALF_PERIOD = 5000;

  logic clk = 1'b0;

  always #HALF_PERIOD clk = ~clk;

  logic [3:0]   fetch_req_ready;
  logic [3:0]   fetch_rsp_valid;
  logic [127:0] fetch_rsp_data;
  logic [3:0]   fetch_rsp_error;
  logic         miss_valid;
  logic [1:0]   miss_slot;
  logic [31:6]  miss_addr;
  logic         inval_done;
  logic         status_idle;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Shift mode holds test mode and the scan enable high from the start
  cluster dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .fetch_req_valid(4'b0),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_addr (120'b0),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_ready(4'hf),
    .fetch_rsp_data (fetch_rsp_data),
    .fetch_rsp_error(fetch_rsp_error),
    .miss_valid     (miss_valid),
    .miss_slot      (miss_slot),
    .miss_addr      (miss_addr),
    .refill_valid   (1'b0),
    .refill_slot    (2'b0),
    .refill_row     (2'b0),
    .refill_data    (128'b0),
    .refill_region  (4'b0),
    .refill_last    (1'b0),
    .refill_error   (1'b0),
    .refill_drop    (1'b0),
    .inval_valid    (1'b0),
    .inval_region   (4'b0),
    .inval_done     (inval_done),
    .status_idle    (status_idle),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_checker shifter (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
