// Top level of the instruction fetch and code cache.
module yamuna_ic (
  // CLOCK, RESET AND POWER
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_axi_n,
  output logic         axi_clk_out,
  output logic         hpu_power_req,
  input  logic         hpu_power_ok,

  // FETCH PORTS
  input  logic [23:0]  fetch_req_valid,
  output logic [23:0]  fetch_req_ready,
  input  logic [719:0] fetch_req_addr,
  output logic [23:0]  fetch_rsp_valid,
  input  logic [23:0]  fetch_rsp_ready,
  output logic [767:0] fetch_rsp_data,
  output logic [23:0]  fetch_rsp_error,

  // DMA READ CHANNEL
  output logic         dma_req_valid,
  input  logic         dma_req_ready,
  output logic [63:6]  dma_req_addr,
  output logic [4:0]   dma_req_id,
  input  logic         dma_rsp_valid,
  output logic         dma_rsp_ready,
  input  logic [255:0] dma_rsp_data,
  input  logic [4:0]   dma_rsp_id,
  input  logic         dma_rsp_last,
  input  logic         dma_rsp_error,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_reset_n_synced;
  logic core_reset_n_stage_3;
  logic core_reset_n_stage_4;
  logic core_reset_n;
  logic core_reset;
  logic core_reset_ahead;
  logic phase_set;
  logic divided_clk;
  logic axi_clk;
  logic axi_reset_n;
  logic axi_reset;
  logic power_ok;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_n_out(core_reset_n_synced)
  );

  // Two more stages let the AXI4-Lite side see a core reset two cycles
  // ahead, so that its ready outputs can come from its own registers.
  always_ff @(posedge clk) begin
    core_reset_n_stage_3 <= core_reset_n_synced;
    core_reset_n_stage_4 <= core_reset_n_stage_3;
  end

  test_mux u_core_reset_bypass (
    .functional_in(core_reset_n_stage_4),
    .test_in      (rst_n),
    .test_mode    (test_mode),
    .data_out     (core_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign core_reset_ahead = !core_reset_n_synced || !core_reset_n_stage_3;

  // First cycle of the synchronized reset sets the divider phase
  assign phase_set = core_reset_n_stage_4 && !core_reset_n_stage_3;

  clock_divider u_clock_divider (
    .clk        (clk),
    .phase_set  (phase_set),
    .divided_clk(divided_clk)
  );

  clock_mux u_axi_clock_mux (
    .divided_clk(divided_clk),
    .test_clk   (clk),
    .test_mode  (test_mode),
    .clk_out    (axi_clk)
  );

  clock_buffer u_axi_clock_buffer (
    .clk_in (axi_clk),
    .clk_out(axi_clk_out)
  );

  reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .reset_n_in (rst_axi_n),
    .test_mode  (test_mode),
    .reset_n_out(axi_reset_n)
  );

  assign axi_reset = !axi_reset_n;

  sync_cell u_power_ok_sync (
    .clk     (clk),
    .data_in (hpu_power_ok),
    .data_out(power_ok)
  );

  // AXI4-LITE AND REGISTERS
  logic unused_address_bits;

  // Byte offsets within a register word are ignored
  assign unused_address_bits = ^{axi_awaddr[1:0], axi_araddr[1:0]};

  logic        request_valid;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_rdata;

  axil_slave u_axil_slave (
    .axi_clk        (axi_clk),
    .axi_reset      (axi_reset),
    .core_reset_ahead(core_reset_ahead),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr[11:2]),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr[11:2]),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .request_wstrb  (request_wstrb),
    .response_valid (response_valid),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  logic        table_write_valid;
  logic [3:0]  table_index;
  logic [2:0]  table_field;
  logic [31:0] table_write_data;
  logic [3:0]  table_write_strobe;
  logic [31:0] table_read_data;
  logic        hpu_enable;
  logic        inval_start;
  logic [3:0]  inval_start_region;
  logic        inval_busy;
  logic        hpu_active;
  logic        hpu_on;
  logic        power_busy;
  logic [5:0]  cluster_idle;

  config_regs u_config_regs (
    .clk               (clk),
    .reset             (core_reset),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_wstrb     (request_wstrb),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .table_write_valid (table_write_valid),
    .table_index       (table_index),
    .table_field       (table_field),
    .table_write_data  (table_write_data),
    .table_write_strobe(table_write_strobe),
    .table_read_data   (table_read_data),
    .hpu_enable        (hpu_enable),
    .inval_start       (inval_start),
    .inval_region      (inval_start_region),
    .inval_busy        (inval_busy),
    .hpu_on            (hpu_on),
    .power_busy        (power_busy),
    .cluster_idle      (cluster_idle)
  );

  // REGION TABLE
  logic        lookup_valid;
  logic [4:0]  lookup_tag;
  logic [25:0] lookup_line;
  logic        result_valid;
  logic [4:0]  result_tag;
  logic        result_hit;
  logic [3:0]  result_region;
  logic [57:0] result_host_line;

  region_table u_region_table (
    .clk             (clk),
    .reset           (core_reset),
    .test_mode       (test_mode),
    .write_valid     (table_write_valid),
    .write_index     (table_index),
    .write_field     (table_field),
    .write_data      (table_write_data),
    .write_strobe    (table_write_strobe),
    .read_index      (table_index),
    .read_field      (table_field),
    .read_data       (table_read_data),
    .lookup_valid    (lookup_valid),
    .lookup_tag      (lookup_tag),
    .lookup_line     (lookup_line),
    .result_valid    (result_valid),
    .result_tag      (result_tag),
    .result_hit      (result_hit),
    .result_region   (result_region),
    .result_host_line(result_host_line)
  );

  // REFILL ENGINE
  logic [5:0]        centre_miss_valid;
  logic [5:0][1:0]   centre_miss_slot;
  logic [5:0][25:0]  centre_miss_line;
  logic [5:0]        centre_inval_done;
  logic              drop_active;
  logic [3:0]        drop_region;
  logic [1:0]        inval_request;
  logic [1:0]        inval_issued;
  logic [1:0][2:0]   spine_target;
  logic [1:0]        spine_inval;
  logic [1:0][1:0]   spine_slot;
  logic [1:0][1:0]   spine_row;
  logic [1:0][127:0] spine_data;
  logic [1:0][3:0]   spine_region;
  logic [1:0]        spine_last;
  logic [1:0]        spine_error;
  logic [1:0]        spine_drop;
  logic              refill_outstanding;

  refill_engine u_refill_engine (
    .clk               (clk),
    .reset             (core_reset),
    .hpu_active        (hpu_active),
    .miss_valid        (centre_miss_valid),
    .miss_slot         (centre_miss_slot),
    .miss_line         (centre_miss_line),
    .lookup_valid      (lookup_valid),
    .lookup_tag        (lookup_tag),
    .lookup_line       (lookup_line),
    .result_valid      (result_valid),
    .result_tag        (result_tag),
    .result_hit        (result_hit),
    .result_region     (result_region),
    .result_host_line  (result_host_line),
    .dma_req_valid     (dma_req_valid),
    .dma_req_ready     (dma_req_ready),
    .dma_req_addr      (dma_req_addr),
    .dma_req_id        (dma_req_id),
    .dma_rsp_valid     (dma_rsp_valid),
    .dma_rsp_ready     (dma_rsp_ready),
    .dma_rsp_data      (dma_rsp_data),
    .dma_rsp_id        (dma_rsp_id),
    .dma_rsp_last      (dma_rsp_last),
    .dma_rsp_error     (dma_rsp_error),
    .drop_active       (drop_active),
    .drop_region       (drop_region),
    .inval_request     (inval_request),
    .inval_region      (drop_region),
    .inval_issued      (inval_issued),
    .spine_target      (spine_target),
    .spine_inval       (spine_inval),
    .spine_slot        (spine_slot),
    .spine_row         (spine_row),
    .spine_data        (spine_data),
    .spine_region      (spine_region),
    .spine_last        (spine_last),
    .spine_error       (spine_error),
    .spine_drop        (spine_drop),
    .refill_outstanding(refill_outstanding)
  );

  // INVALIDATION
  inval_sequencer u_inval_sequencer (
    .clk          (clk),
    .reset        (core_reset),
    .hpu_active   (hpu_active),
    .start        (inval_start),
    .start_region (inval_start_region),
    .busy         (inval_busy),
    .drop_active  (drop_active),
    .drop_region  (drop_region),
    .inval_request(inval_request),
    .inval_issued (inval_issued),
    .inval_done   (centre_inval_done)
  );

  // POWER
  logic [5:0] cluster_clock_enable;
  logic [5:0] clamp_enable;
  logic [5:0] cluster_reset_n;

  power_sequencer u_power_sequencer (
    .clk                 (clk),
    .reset               (core_reset),
    .test_mode           (test_mode),
    .raw_reset_n         (rst_n),
    .hpu_enable          (hpu_enable),
    .power_ok            (power_ok),
    .refill_outstanding  (refill_outstanding),
    .inval_busy          (inval_busy),
    .hpu_power_req       (hpu_power_req),
    .cluster_clock_enable(cluster_clock_enable),
    .clamp_enable        (clamp_enable),
    .cluster_reset_n     (cluster_reset_n),
    .hpu_active          (hpu_active),
    .hpu_on              (hpu_on),
    .power_busy          (power_busy)
  );

  // SPINES
  // Bundle order {slot, row, data, region, last, error, drop}. Each spine
  // has a register stage at every partition it passes, nearest first.
  localparam int SPINE_DATA_WIDTH = 139;

  logic [1:0][SPINE_DATA_WIDTH-1:0] spine_bundle;

  for (genvar s = 0; s < 2; s++) begin : g_spine_bundle
    assign spine_bundle[s] = {spine_slot[s], spine_row[s], spine_data[s], spine_region[s],
                              spine_last[s], spine_error[s], spine_drop[s]};
  end

  logic [5:0]                       stage_target;
  logic [5:0]                       stage_inval;
  logic [5:0][SPINE_DATA_WIDTH-1:0] stage_bundle;
  logic [2:0]                       west_2_target;
  logic [1:0]                       west_1_target;
  logic [2:0]                       east_3_target;
  logic [1:0]                       east_4_target;

  spine_stage #(
    .CONTROL_WIDTH(4),
    .DATA_WIDTH   (SPINE_DATA_WIDTH)
  ) u_west_stage_2 (
    .clk        (clk),
    .reset      (core_reset),
    .control_in ({spine_inval[0], spine_target[0]}),
    .data_in    (spine_bundle[0]),
    .control_out({stage_inval[2], west_2_target}),
    .data_out   (stage_bundle[2])
  );

  spine_stage #(
    .CONTROL_WIDTH(3),
    .DATA_WIDTH   (SPINE_DATA_WIDTH)
  ) u_west_stage_1 (
    .clk        (clk),
    .reset      (core_reset),
    .control_in ({stage_inval[2], west_2_target[1:0]}),
    .data_in    (stage_bundle[2]),
    .control_out({stage_inval[1], west_1_target}),
    .data_out   (stage_bundle[1])
  );

  spine_stage #(
    .CONTROL_WIDTH(2),
    .DATA_WIDTH   (SPINE_DATA_WIDTH)
  ) u_west_stage_0 (
    .clk        (clk),
    .reset      (core_reset),
    .control_in ({stage_inval[1], west_1_target[0]}),
    .data_in    (stage_bundle[1]),
    .control_out({stage_inval[0], stage_target[0]}),
    .data_out   (stage_bundle[0])
  );

  assign stage_target[2] = west_2_target[2];
  assign stage_target[1] = west_1_target[1];

  spine_stage #(
    .CONTROL_WIDTH(4),
    .DATA_WIDTH   (SPINE_DATA_WIDTH)
  ) u_east_stage_3 (
    .clk        (clk),
    .reset      (core_reset),
    .control_in ({spine_inval[1], spine_target[1]}),
    .data_in    (spine_bundle[1]),
    .control_out({stage_inval[3], east_3_target}),
    .data_out   (stage_bundle[3])
  );

  spine_stage #(
    .CONTROL_WIDTH(3),
    .DATA_WIDTH   (SPINE_DATA_WIDTH)
  ) u_east_stage_4 (
    .clk        (clk),
    .reset      (core_reset),
    .control_in ({stage_inval[3], east_3_target[2:1]}),
    .data_in    (stage_bundle[3]),
    .control_out({stage_inval[4], east_4_target}),
    .data_out   (stage_bundle[4])
  );

  spine_stage #(
    .CONTROL_WIDTH(2),
    .DATA_WIDTH   (SPINE_DATA_WIDTH)
  ) u_east_stage_5 (
    .clk        (clk),
    .reset      (core_reset),
    .control_in ({stage_inval[4], east_4_target[1]}),
    .data_in    (stage_bundle[4]),
    .control_out({stage_inval[5], stage_target[5]}),
    .data_out   (stage_bundle[5])
  );

  assign stage_target[3] = east_3_target[0];
  assign stage_target[4] = east_4_target[0];

  // PARTITION SIGNALS
  logic [5:0]         cluster_clk;
  logic [5:0][127:0]  fetch_in_port;
  logic [5:0][127:0]  fetch_in_buffered;
  logic [5:0][139:0]  fetch_out_cluster;
  logic [5:0][139:0]  fetch_out_buffered;
  logic [5:0]         cluster_miss_valid;
  logic [5:0][1:0]    cluster_miss_slot;
  logic [5:0][25:0]   cluster_miss_addr;
  logic [5:0]         cluster_inval_done;
  logic [5:0]         cluster_status_idle;
  logic [5:0][15:0]   cluster_scan_out;
  logic [5:0][15:0]   cluster_scan_in;
  logic [5:0][46:0]   clamped;
  logic [5:0]         clamped_miss_valid;
  logic [5:0][1:0]    clamped_miss_slot;
  logic [5:0][25:0]   clamped_miss_addr;
  logic [5:0]         clamped_inval_done;
  logic [5:0]         clamped_status_idle;
  logic [5:0][15:0]   clamped_scan_out;

  for (genvar k = 0; k < 6; k++) begin : g_partition_glue
    // Fetch ports, buffered in the switched-domain strip
    assign fetch_in_port[k] = {fetch_rsp_ready[4*k +: 4], fetch_req_addr[120*k +: 120], fetch_req_valid[4*k +: 4]};
    assign {fetch_rsp_error[4*k +: 4], fetch_rsp_data[128*k +: 128], fetch_rsp_valid[4*k +: 4],
            fetch_req_ready[4*k +: 4]} = fetch_out_buffered[k];

    // Outputs toward the always-on logic
    assign {clamped_scan_out[k], clamped_status_idle[k], clamped_inval_done[k], clamped_miss_addr[k],
            clamped_miss_slot[k], clamped_miss_valid[k]} = clamped[k];

    // Scan chains run west to east through every partition
    if (k == 0) begin : g_scan_first
      assign cluster_scan_in[k] = scan_in;
    end else begin : g_scan_next
      assign cluster_scan_in[k] = clamped_scan_out[k-1];
    end
  end

  assign scan_out = clamped_scan_out[5];

  // MISS BUSES
  // Stage j of cluster k stands at partition k + j on the west side and
  // k - j on the east side, so the last stage is next to the centre.
  for (genvar k = 0; k < 6; k++) begin : g_miss_bus
    localparam int HOPS = (k < 3) ? 3 - k : k - 2;

    logic [HOPS:0][2:0]  control;
    logic [HOPS:0][27:0] data;

    assign control[0] = {clamped_status_idle[k], clamped_inval_done[k], clamped_miss_valid[k]};
    assign data[0] = {clamped_miss_slot[k], clamped_miss_addr[k]};

    for (genvar j = 0; j < HOPS; j++) begin : g_stage
      spine_stage #(
        .CONTROL_WIDTH(3),
        .DATA_WIDTH   (28)
      ) u_miss_stage (
        .clk        (clk),
        .reset      (core_reset),
        .control_in (control[j]),
        .data_in    (data[j]),
        .control_out(control[j+1]),
        .data_out   (data[j+1])
      );
    end

    assign {cluster_idle[k], centre_inval_done[k], centre_miss_valid[k]} = control[HOPS];
    assign {centre_miss_slot[k], centre_miss_line[k]} = data[HOPS];
  end

  // The six partitions are written out rather than generated, so that they keep the instance names
  // u_cluster_0 to u_cluster_5 that the floorplan, the UPF and the chip's integration use.

  // PARTITION 0
  clock_gate u_cluster_clock_gate_0 (
    .clk        (clk),
    .enable     (cluster_clock_enable[0]),
    .test_enable(test_mode),
    .gated_clk  (cluster_clk[0])
  );

  fetch_port_buffer #(
    .WIDTH(128)
  ) u_fetch_in_buffer_0 (
    .data_in (fetch_in_port[0]),
    .data_out(fetch_in_buffered[0])
  );

  fetch_port_buffer #(
    .WIDTH(140)
  ) u_fetch_out_buffer_0 (
    .data_in (fetch_out_cluster[0]),
    .data_out(fetch_out_buffered[0])
  );

  cluster u_cluster_0 (
    .clk            (cluster_clk[0]),
    .rst_n          (cluster_reset_n[0]),
    .fetch_req_valid(fetch_in_buffered[0][3:0]),
    .fetch_req_ready(fetch_out_cluster[0][3:0]),
    .fetch_req_addr (fetch_in_buffered[0][123:4]),
    .fetch_rsp_valid(fetch_out_cluster[0][7:4]),
    .fetch_rsp_ready(fetch_in_buffered[0][127:124]),
    .fetch_rsp_data (fetch_out_cluster[0][135:8]),
    .fetch_rsp_error(fetch_out_cluster[0][139:136]),
    .miss_valid     (cluster_miss_valid[0]),
    .miss_slot      (cluster_miss_slot[0]),
    .miss_addr      (cluster_miss_addr[0]),
    .refill_valid   (stage_target[0]),
    .refill_slot    (stage_bundle[0][138:137]),
    .refill_row     (stage_bundle[0][136:135]),
    .refill_data    (stage_bundle[0][134:7]),
    .refill_region  (stage_bundle[0][6:3]),
    .refill_last    (stage_bundle[0][2]),
    .refill_error   (stage_bundle[0][1]),
    .refill_drop    (stage_bundle[0][0]),
    .inval_valid    (stage_inval[0]),
    .inval_region   (stage_bundle[0][6:3]),
    .inval_done     (cluster_inval_done[0]),
    .status_idle    (cluster_status_idle[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (cluster_scan_in[0]),
    .scan_out       (cluster_scan_out[0])
  );

  clamp_cell #(
    .WIDTH(47)
  ) u_clamp_0 (
    .enable  (clamp_enable[0]),
    .data_in ({cluster_scan_out[0], cluster_status_idle[0], cluster_inval_done[0], cluster_miss_addr[0],
               cluster_miss_slot[0], cluster_miss_valid[0]}),
    .data_out(clamped[0])
  );

  // PARTITION 1
  clock_gate u_cluster_clock_gate_1 (
    .clk        (clk),
    .enable     (cluster_clock_enable[1]),
    .test_enable(test_mode),
    .gated_clk  (cluster_clk[1])
  );

  fetch_port_buffer #(
    .WIDTH(128)
  ) u_fetch_in_buffer_1 (
    .data_in (fetch_in_port[1]),
    .data_out(fetch_in_buffered[1])
  );

  fetch_port_buffer #(
    .WIDTH(140)
  ) u_fetch_out_buffer_1 (
    .data_in (fetch_out_cluster[1]),
    .data_out(fetch_out_buffered[1])
  );

  cluster u_cluster_1 (
    .clk            (cluster_clk[1]),
    .rst_n          (cluster_reset_n[1]),
    .fetch_req_valid(fetch_in_buffered[1][3:0]),
    .fetch_req_ready(fetch_out_cluster[1][3:0]),
    .fetch_req_addr (fetch_in_buffered[1][123:4]),
    .fetch_rsp_valid(fetch_out_cluster[1][7:4]),
    .fetch_rsp_ready(fetch_in_buffered[1][127:124]),
    .fetch_rsp_data (fetch_out_cluster[1][135:8]),
    .fetch_rsp_error(fetch_out_cluster[1][139:136]),
    .miss_valid     (cluster_miss_valid[1]),
    .miss_slot      (cluster_miss_slot[1]),
    .miss_addr      (cluster_miss_addr[1]),
    .refill_valid   (stage_target[1]),
    .refill_slot    (stage_bundle[1][138:137]),
    .refill_row     (stage_bundle[1][136:135]),
    .refill_data    (stage_bundle[1][134:7]),
    .refill_region  (stage_bundle[1][6:3]),
    .refill_last    (stage_bundle[1][2]),
    .refill_error   (stage_bundle[1][1]),
    .refill_drop    (stage_bundle[1][0]),
    .inval_valid    (stage_inval[1]),
    .inval_region   (stage_bundle[1][6:3]),
    .inval_done     (cluster_inval_done[1]),
    .status_idle    (cluster_status_idle[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (cluster_scan_in[1]),
    .scan_out       (cluster_scan_out[1])
  );

  clamp_cell #(
    .WIDTH(47)
  ) u_clamp_1 (
    .enable  (clamp_enable[1]),
    .data_in ({cluster_scan_out[1], cluster_status_idle[1], cluster_inval_done[1], cluster_miss_addr[1],
               cluster_miss_slot[1], cluster_miss_valid[1]}),
    .data_out(clamped[1])
  );

  // PARTITION 2
  clock_gate u_cluster_clock_gate_2 (
    .clk        (clk),
    .enable     (cluster_clock_enable[2]),
    .test_enable(test_mode),
    .gated_clk  (cluster_clk[2])
  );

  fetch_port_buffer #(
    .WIDTH(128)
  ) u_fetch_in_buffer_2 (
    .data_in (fetch_in_port[2]),
    .data_out(fetch_in_buffered[2])
  );

  fetch_port_buffer #(
    .WIDTH(140)
  ) u_fetch_out_buffer_2 (
    .data_in (fetch_out_cluster[2]),
    .data_out(fetch_out_buffered[2])
  );

  cluster u_cluster_2 (
    .clk            (cluster_clk[2]),
    .rst_n          (cluster_reset_n[2]),
    .fetch_req_valid(fetch_in_buffered[2][3:0]),
    .fetch_req_ready(fetch_out_cluster[2][3:0]),
    .fetch_req_addr (fetch_in_buffered[2][123:4]),
    .fetch_rsp_valid(fetch_out_cluster[2][7:4]),
    .fetch_rsp_ready(fetch_in_buffered[2][127:124]),
    .fetch_rsp_data (fetch_out_cluster[2][135:8]),
    .fetch_rsp_error(fetch_out_cluster[2][139:136]),
    .miss_valid     (cluster_miss_valid[2]),
    .miss_slot      (cluster_miss_slot[2]),
    .miss_addr      (cluster_miss_addr[2]),
    .refill_valid   (stage_target[2]),
    .refill_slot    (stage_bundle[2][138:137]),
    .refill_row     (stage_bundle[2][136:135]),
    .refill_data    (stage_bundle[2][134:7]),
    .refill_region  (stage_bundle[2][6:3]),
    .refill_last    (stage_bundle[2][2]),
    .refill_error   (stage_bundle[2][1]),
    .refill_drop    (stage_bundle[2][0]),
    .inval_valid    (stage_inval[2]),
    .inval_region   (stage_bundle[2][6:3]),
    .inval_done     (cluster_inval_done[2]),
    .status_idle    (cluster_status_idle[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (cluster_scan_in[2]),
    .scan_out       (cluster_scan_out[2])
  );

  clamp_cell #(
    .WIDTH(47)
  ) u_clamp_2 (
    .enable  (clamp_enable[2]),
    .data_in ({cluster_scan_out[2], cluster_status_idle[2], cluster_inval_done[2], cluster_miss_addr[2],
               cluster_miss_slot[2], cluster_miss_valid[2]}),
    .data_out(clamped[2])
  );

  // PARTITION 3
  clock_gate u_cluster_clock_gate_3 (
    .clk        (clk),
    .enable     (cluster_clock_enable[3]),
    .test_enable(test_mode),
    .gated_clk  (cluster_clk[3])
  );

  fetch_port_buffer #(
    .WIDTH(128)
  ) u_fetch_in_buffer_3 (
    .data_in (fetch_in_port[3]),
    .data_out(fetch_in_buffered[3])
  );

  fetch_port_buffer #(
    .WIDTH(140)
  ) u_fetch_out_buffer_3 (
    .data_in (fetch_out_cluster[3]),
    .data_out(fetch_out_buffered[3])
  );

  cluster u_cluster_3 (
    .clk            (cluster_clk[3]),
    .rst_n          (cluster_reset_n[3]),
    .fetch_req_valid(fetch_in_buffered[3][3:0]),
    .fetch_req_ready(fetch_out_cluster[3][3:0]),
    .fetch_req_addr (fetch_in_buffered[3][123:4]),
    .fetch_rsp_valid(fetch_out_cluster[3][7:4]),
    .fetch_rsp_ready(fetch_in_buffered[3][127:124]),
    .fetch_rsp_data (fetch_out_cluster[3][135:8]),
    .fetch_rsp_error(fetch_out_cluster[3][139:136]),
    .miss_valid     (cluster_miss_valid[3]),
    .miss_slot      (cluster_miss_slot[3]),
    .miss_addr      (cluster_miss_addr[3]),
    .refill_valid   (stage_target[3]),
    .refill_slot    (stage_bundle[3][138:137]),
    .refill_row     (stage_bundle[3][136:135]),
    .refill_data    (stage_bundle[3][134:7]),
    .refill_region  (stage_bundle[3][6:3]),
    .refill_last    (stage_bundle[3][2]),
    .refill_error   (stage_bundle[3][1]),
    .refill_drop    (stage_bundle[3][0]),
    .inval_valid    (stage_inval[3]),
    .inval_region   (stage_bundle[3][6:3]),
    .inval_done     (cluster_inval_done[3]),
    .status_idle    (cluster_status_idle[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (cluster_scan_in[3]),
    .scan_out       (cluster_scan_out[3])
  );

  clamp_cell #(
    .WIDTH(47)
  ) u_clamp_3 (
    .enable  (clamp_enable[3]),
    .data_in ({cluster_scan_out[3], cluster_status_idle[3], cluster_inval_done[3], cluster_miss_addr[3],
               cluster_miss_slot[3], cluster_miss_valid[3]}),
    .data_out(clamped[3])
  );

  // PARTITION 4
  clock_gate u_cluster_clock_gate_4 (
    .clk        (clk),
    .enable     (cluster_clock_enable[4]),
    .test_enable(test_mode),
    .gated_clk  (cluster_clk[4])
  );

  fetch_port_buffer #(
    .WIDTH(128)
  ) u_fetch_in_buffer_4 (
    .data_in (fetch_in_port[4]),
    .data_out(fetch_in_buffered[4])
  );

  fetch_port_buffer #(
    .WIDTH(140)
  ) u_fetch_out_buffer_4 (
    .data_in (fetch_out_cluster[4]),
    .data_out(fetch_out_buffered[4])
  );

  cluster u_cluster_4 (
    .clk            (cluster_clk[4]),
    .rst_n          (cluster_reset_n[4]),
    .fetch_req_valid(fetch_in_buffered[4][3:0]),
    .fetch_req_ready(fetch_out_cluster[4][3:0]),
    .fetch_req_addr (fetch_in_buffered[4][123:4]),
    .fetch_rsp_valid(fetch_out_cluster[4][7:4]),
    .fetch_rsp_ready(fetch_in_buffered[4][127:124]),
    .fetch_rsp_data (fetch_out_cluster[4][135:8]),
    .fetch_rsp_error(fetch_out_cluster[4][139:136]),
    .miss_valid     (cluster_miss_valid[4]),
    .miss_slot      (cluster_miss_slot[4]),
    .miss_addr      (cluster_miss_addr[4]),
    .refill_valid   (stage_target[4]),
    .refill_slot    (stage_bundle[4][138:137]),
    .refill_row     (stage_bundle[4][136:135]),
    .refill_data    (stage_bundle[4][134:7]),
    .refill_region  (stage_bundle[4][6:3]),
    .refill_last    (stage_bundle[4][2]),
    .refill_error   (stage_bundle[4][1]),
    .refill_drop    (stage_bundle[4][0]),
    .inval_valid    (stage_inval[4]),
    .inval_region   (stage_bundle[4][6:3]),
    .inval_done     (cluster_inval_done[4]),
    .status_idle    (cluster_status_idle[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (cluster_scan_in[4]),
    .scan_out       (cluster_scan_out[4])
  );

  clamp_cell #(
    .WIDTH(47)
  ) u_clamp_4 (
    .enable  (clamp_enable[4]),
    .data_in ({cluster_scan_out[4], cluster_status_idle[4], cluster_inval_done[4], cluster_miss_addr[4],
               cluster_miss_slot[4], cluster_miss_valid[4]}),
    .data_out(clamped[4])
  );

  // PARTITION 5
  clock_gate u_cluster_clock_gate_5 (
    .clk        (clk),
    .enable     (cluster_clock_enable[5]),
    .test_enable(test_mode),
    .gated_clk  (cluster_clk[5])
  );

  fetch_port_buffer #(
    .WIDTH(128)
  ) u_fetch_in_buffer_5 (
    .data_in (fetch_in_port[5]),
    .data_out(fetch_in_buffered[5])
  );

  fetch_port_buffer #(
    .WIDTH(140)
  ) u_fetch_out_buffer_5 (
    .data_in (fetch_out_cluster[5]),
    .data_out(fetch_out_buffered[5])
  );

  cluster u_cluster_5 (
    .clk            (cluster_clk[5]),
    .rst_n          (cluster_reset_n[5]),
    .fetch_req_valid(fetch_in_buffered[5][3:0]),
    .fetch_req_ready(fetch_out_cluster[5][3:0]),
    .fetch_req_addr (fetch_in_buffered[5][123:4]),
    .fetch_rsp_valid(fetch_out_cluster[5][7:4]),
    .fetch_rsp_ready(fetch_in_buffered[5][127:124]),
    .fetch_rsp_data (fetch_out_cluster[5][135:8]),
    .fetch_rsp_error(fetch_out_cluster[5][139:136]),
    .miss_valid     (cluster_miss_valid[5]),
    .miss_slot      (cluster_miss_slot[5]),
    .miss_addr      (cluster_miss_addr[5]),
    .refill_valid   (stage_target[5]),
    .refill_slot    (stage_bundle[5][138:137]),
    .refill_row     (stage_bundle[5][136:135]),
    .refill_data    (stage_bundle[5][134:7]),
    .refill_region  (stage_bundle[5][6:3]),
    .refill_last    (stage_bundle[5][2]),
    .refill_error   (stage_bundle[5][1]),
    .refill_drop    (stage_bundle[5][0]),
    .inval_valid    (stage_inval[5]),
    .inval_region   (stage_bundle[5][6:3]),
    .inval_done     (cluster_inval_done[5]),
    .status_idle    (cluster_status_idle[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (cluster_scan_in[5]),
    .scan_out       (cluster_scan_out[5])
  );

  clamp_cell #(
    .WIDTH(47)
  ) u_clamp_5 (
    .enable  (clamp_enable[5]),
    .data_in ({cluster_scan_out[5], cluster_status_idle[5], cluster_inval_done[5], cluster_miss_addr[5],
               cluster_miss_slot[5], cluster_miss_valid[5]}),
    .data_out(clamped[5])
  );

endmodule
