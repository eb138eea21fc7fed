// Partition whose refill_drop is seen only together with refill_valid, unless GATE_DROP is 0.
module cluster_drop_gate #(
  parameter int LINE_BUFFER_ENTRIES = 3,
  parameter bit GATE_DROP = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,

  // FETCH PORTS
  input  logic [3:0]   fetch_req_valid,
  output logic [3:0]   fetch_req_ready,
  input  logic [119:0] fetch_req_addr,
  output logic [3:0]   fetch_rsp_valid,
  input  logic [3:0]   fetch_rsp_ready,
  output logic [127:0] fetch_rsp_data,
  output logic [3:0]   fetch_rsp_error,

  // MISS PORT
  output logic         miss_valid,
  output logic [1:0]   miss_slot,
  output logic [31:6]  miss_addr,

  // REFILL PORT
  input  logic         refill_valid,
  input  logic [1:0]   refill_slot,
  input  logic [1:0]   refill_row,
  input  logic [127:0] refill_data,
  input  logic [3:0]   refill_region,
  input  logic         refill_last,
  input  logic         refill_error,
  input  logic         refill_drop,

  // INVALIDATION
  input  logic         inval_valid,
  input  logic [3:0]   inval_region,
  output logic         inval_done,

  output logic         status_idle,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  cluster #(
    .LINE_BUFFER_ENTRIES (LINE_BUFFER_ENTRIES)
  ) u_cluster (
    .clk             (clk),
    .rst_n           (rst_n),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_ready (fetch_rsp_ready),
    .fetch_rsp_data  (fetch_rsp_data),
    .fetch_rsp_error (fetch_rsp_error),
    .miss_valid      (miss_valid),
    .miss_slot       (miss_slot),
    .miss_addr       (miss_addr),
    .refill_valid    (refill_valid),
    .refill_slot     (refill_slot),
    .refill_row      (refill_row),
    .refill_data     (refill_data),
    .refill_region   (refill_region),
    .refill_last     (refill_last),
    .refill_error    (refill_error),
    .refill_drop     (refill_drop && (refill_valid || !GATE_DROP)),
    .inval_valid     (inval_valid),
    .inval_region    (inval_region),
    .inval_done      (inval_done),
    .status_idle     (status_idle),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
