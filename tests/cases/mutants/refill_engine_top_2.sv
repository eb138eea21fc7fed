// Raises bad where a spine carries a refill row and an invalidation in one cycle.
module refill_engine_top_2_watch (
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

  logic [1:0][2:0] spine_target;
  logic [1:0]      spine_inval;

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
    .spine_target     (spine_target),
    .spine_inval      (spine_inval)
  );

  // Top mutant 2 changes a partition only where refill_valid and inval_valid meet. The spine stages delay
  // both bits of a spine together and reset them together, so they meet at a partition only if they meet here.
  assign bad = ((spine_target[0] != 3'b000) && spine_inval[0]) || ((spine_target[1] != 3'b000) && spine_inval[1]);

endmodule
