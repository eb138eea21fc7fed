// Raises bad where top mutant 3 would change the refill engine.
module refill_engine_top_3_watch (
  input  logic               clk,
  input  logic               reset,
  input  logic               hpu_active,
  input  logic [5:0]         miss_valid,
  input  logic [5:0][1:0]    miss_slot,
  input  logic [5:0][25:0]   miss_line,
  input  logic               result_valid,
  input  logic [4:0]         result_tag,
  input  logic               result_hit,
  input  logic [3:0]         result_region,
  input  logic [57:0]        result_host_line,
  input  logic               dma_req_ready,
  input  logic               dma_rsp_valid,
  input  logic [255:0]       dma_rsp_data,
  input  logic [4:0]         dma_rsp_id,
  input  logic               dma_rsp_last,
  input  logic               dma_rsp_error,
  input  logic               drop_active,
  input  logic [3:0]         drop_region,
  input  logic [1:0]         inval_request,
  input  logic [3:0]         inval_region,
  output logic               bad
);

  logic [1:0]      fifo_valid;
  logic [1:0][4:0] head_id;
  logic [1:0]      line_free;
  logic [1:0]      line_set_bad;

  refill_engine u_refill_engine (
    .clk              (clk),
    .reset            (reset),
    .hpu_active       (hpu_active),
    .miss_valid       (miss_valid),
    .miss_slot        (miss_slot),
    .miss_line        (miss_line),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .result_hit       (result_hit),
    .result_region    (result_region),
    .result_host_line (result_host_line),
    .dma_req_ready    (dma_req_ready),
    .dma_rsp_valid    (dma_rsp_valid),
    .dma_rsp_data     (dma_rsp_data),
    .dma_rsp_id       (dma_rsp_id),
    .dma_rsp_last     (dma_rsp_last),
    .dma_rsp_error    (dma_rsp_error),
    .drop_active      (drop_active),
    .drop_region      (drop_region),
    .inval_request    (inval_request),
    .inval_region     (inval_region),
    .fifo_valid       (fifo_valid),
    .head_id          (head_id),
    .line_free        (line_free),
    .line_set_bad     (line_set_bad)
  );

  // The mutant drops the east FIFO's events for entry 1, which exist only here
  assign bad = (head_id[1] == 5'd1) && (line_free[1] || line_set_bad[1]);

endmodule
