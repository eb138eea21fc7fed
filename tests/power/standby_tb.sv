// Standby run of the routed top with VDD_HPU off, which dumps the top's own nets over a window of idle cycles.
`timescale 1ps/1ps
module standby_tb;
  import yamuna_tb_pkg::*;

  // Core clock of 833 ps, high for 416 and low for 417
  localparam int HIGH_TIME = 416;
  localparam int LOW_TIME = 417;
  localparam int PERIOD = HIGH_TIME + LOW_TIME;

  // Minimum reset lengths of the interface specification, section Resets
  localparam int PRE_RESET_CYCLES = 8;
  localparam int TOP_RESET_CYCLES = 32;

  localparam int SETTLE_CYCLES = 512;
  localparam int WINDOW_CYCLES = 2000;
  localparam int REGULATOR_DELAY = 20;

  logic clk = 1'b0;

  always begin
    clk = 1'b1;
    #HIGH_TIME;
    clk = 1'b0;
    #LOW_TIME;
  end

  // RUN SELECTION
  // +vcd=FILE names the dump. +hpu_enable sets HPU_ENABLE before the window and lets the regulator grant
  // VDD_HPU, which makes a dump that is no standby.
  string vcd_file;
  bit hpu_enable;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $display("STANDBY FAIL no +vcd=FILE given");
      $error("no dump file");
      $finish;
    end
    hpu_enable = $test$plusargs("hpu_enable");
  end

  // TOP
  logic         rst_n = 1'b1;
  logic         rst_axi_n = 1'b1;
  logic         axi_clk_out;
  logic         hpu_power_req;
  logic         hpu_power_ok = 1'b0;
  logic [23:0]  fetch_req_valid = '0;
  logic [23:0]  fetch_req_ready;
  logic [719:0] fetch_req_addr = '0;
  logic [23:0]  fetch_rsp_valid;
  logic [23:0]  fetch_rsp_ready = '0;
  logic [767:0] fetch_rsp_data;
  logic [23:0]  fetch_rsp_error;
  logic         dma_req_valid;
  logic         dma_req_ready = 1'b0;
  logic [63:6]  dma_req_addr;
  logic [4:0]   dma_req_id;
  logic         dma_rsp_valid = 1'b0;
  logic         dma_rsp_ready;
  logic [255:0] dma_rsp_data = '0;
  logic [4:0]   dma_rsp_id = '0;
  logic         dma_rsp_last = 1'b0;
  logic         dma_rsp_error = 1'b0;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  yamuna_ic dut (.*);

  // REGULATOR MODEL
  // In standby the regulator never grants VDD_HPU, so hpu_power_ok stays low.
  logic [REGULATOR_DELAY-1:0] regulator_delay = '0;

  always @(posedge clk) begin
    regulator_delay <= {regulator_delay[REGULATOR_DELAY-2:0], hpu_enable && hpu_power_req === 1'b1};
    hpu_power_ok <= regulator_delay[REGULATOR_DELAY-1];
  end

  // AXI4-LITE MASTER
  axil_master u_axi (
    .clk          (axi_clk_out),
    .rst_n        (rst_axi_n),
    .core_in_reset(!rst_n),
    .awvalid      (axi_awvalid),
    .awready      (axi_awready),
    .awaddr       (axi_awaddr),
    .wvalid       (axi_wvalid),
    .wready       (axi_wready),
    .wdata        (axi_wdata),
    .wstrb        (axi_wstrb),
    .bvalid       (axi_bvalid),
    .bready       (axi_bready),
    .bresp        (axi_bresp),
    .arvalid      (axi_arvalid),
    .arready      (axi_arready),
    .araddr       (axi_araddr),
    .rvalid       (axi_rvalid),
    .rready       (axi_rready),
    .rdata        (axi_rdata),
    .rresp        (axi_rresp)
  );

  // CHECKS
  int errors = 0;
  bit in_window = 1'b0;
  int axi_clock_rises = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("STANDBY ERROR %0t %s", $time, message);
    end
  endtask

  // In standby the power request stays low and the core domain is idle through the window. With
  // HPU_ENABLE set the request must be high, so that the dump shows the domain on.
  always @(negedge clk) begin
    if (in_window && hpu_enable && hpu_power_req !== 1'b1) begin
      fail($sformatf("hpu_power_req is %b with HPU_ENABLE set", hpu_power_req));
    end
    if (in_window && !hpu_enable) begin
      if (hpu_power_req !== 1'b0) begin
        fail($sformatf("hpu_power_req is %b, must be low", hpu_power_req));
      end
      if (dma_req_valid !== 1'b0) begin
        fail($sformatf("dma_req_valid is %b, must be low", dma_req_valid));
      end
      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
        fail($sformatf("AXI4-Lite response valid %b%b, must be low", axi_bvalid, axi_rvalid));
      end
    end
  end

  always @(posedge axi_clk_out) begin
    if (in_window) begin
      axi_clock_rises++;
    end
  end

  // SEQUENCE
  // rst_n is high for PRE_RESET_CYCLES first, since the divider takes its phase from the synchronized fall
  // of rst_n. Both resets are then held together for the minimum length of rst_n.
  initial begin
    axi_result_t result;
    longint window_start;

    repeat (PRE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (TOP_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;

    if (hpu_enable) begin
      repeat (16) @(negedge clk);
      u_axi.write(12'h004, 32'h1, 4'hf, result);
      $display("STANDBY NOTE %0t HPU_ENABLE written, status %0d", $time, result.status);
    end
    repeat (SETTLE_CYCLES) @(negedge clk);

    // The window starts 200 ps after a rising edge and lasts a whole number of core cycles.
    @(posedge clk);
    #200;
    window_start = $time;
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    in_window = 1'b1;
    #(longint'(WINDOW_CYCLES) * PERIOD);
    in_window = 1'b0;
    $dumpflush;

    if (axi_clock_rises != WINDOW_CYCLES / 2) begin
      fail($sformatf("axi_clk_out rose %0d times in %0d core cycles", axi_clock_rises, WINDOW_CYCLES));
    end
    $display("STANDBY WINDOW %0d ps to %0d ps, %0d cycles of %0d ps, hpu_power_req %b, HPU_ENABLE %s",
             window_start, $time, WINDOW_CYCLES, PERIOD, hpu_power_req, hpu_enable ? "set" : "clear");
    if (errors == 0) begin
      $display("STANDBY PASS");
    end else begin
      $display("STANDBY FAIL %0d errors", errors);
      $error("standby run failed");
    end
    $finish;
  end

endmodule
