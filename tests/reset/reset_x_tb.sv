// Four-state reset run of the top and of one partition, with idle inputs.
`timescale 1ps/1ps
module reset_x_tb #(
  parameter int PRE_RESET_CYCLES = 8
);

  localparam int HALF_PERIOD = 417;

  // Minimum reset lengths of the interface specification, section Resets
  localparam int TOP_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int PARTITION_RESET_CYCLES = 16;

  localparam int SETTLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 32;
  localparam int REGULATOR_DELAY = 20;
  localparam int POWER_UP_CYCLES = 160;
  localparam int AXI_TIMEOUT = 64;

  logic clk = 1'b0;

  always #HALF_PERIOD clk = ~clk;

  // RESETS UNDER TEST
  // +resets=core applies rst_n alone and +resets=axi rst_axi_n alone. Both are applied together
  // otherwise. The partition's own reset is applied alone in every run.
  string resets = "both";
  bit apply_core;
  bit apply_axi;

  initial begin
    void'($value$plusargs("resets=%s", resets));
    apply_core = resets != "axi";
    apply_axi = resets != "core";
    if (resets != "both" && resets != "core" && resets != "axi") begin
      $display("RESET FAIL unknown selection +resets=%s", resets);
      $error("unknown reset selection");
      $finish;
    end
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
  logic [23:0]  fetch_rsp_ready = '1;
  logic [767:0] fetch_rsp_data;
  logic [23:0]  fetch_rsp_error;
  logic         dma_req_valid;
  logic         dma_req_ready = 1'b1;
  logic [63:6]  dma_req_addr;
  logic [4:0]   dma_req_id;
  logic         dma_rsp_valid = 1'b0;
  logic         dma_rsp_ready;
  logic [255:0] dma_rsp_data = '0;
  logic [4:0]   dma_rsp_id = '0;
  logic         dma_rsp_last = 1'b0;
  logic         dma_rsp_error = 1'b0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  yamuna_ic dut (.*);

  // PARTITION
  logic         partition_rst_n = 1'b1;
  logic [3:0]   partition_fetch_req_ready;
  logic [3:0]   partition_fetch_rsp_valid;
  logic [127:0] partition_fetch_rsp_data;
  logic [3:0]   partition_fetch_rsp_error;
  logic         partition_miss_valid;
  logic [1:0]   partition_miss_slot;
  logic [31:6]  partition_miss_addr;
  logic         partition_inval_done;
  logic         partition_status_idle;
  logic [15:0]  partition_scan_out;

  cluster partition (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .fetch_req_valid(4'b0),
    .fetch_req_ready(partition_fetch_req_ready),
    .fetch_req_addr (120'b0),
    .fetch_rsp_valid(partition_fetch_rsp_valid),
    .fetch_rsp_ready(4'hf),
    .fetch_rsp_data (partition_fetch_rsp_data),
    .fetch_rsp_error(partition_fetch_rsp_error),
    .miss_valid     (partition_miss_valid),
    .miss_slot      (partition_miss_slot),
    .miss_addr      (partition_miss_addr),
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
    .inval_done     (partition_inval_done),
    .status_idle    (partition_status_idle),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'b0),
    .scan_out       (partition_scan_out)
  );

  // REGULATOR MODEL
  logic [REGULATOR_DELAY-1:0] regulator_delay = '0;

  always @(posedge clk) begin
    regulator_delay <= {regulator_delay[REGULATOR_DELAY-2:0], hpu_power_req === 1'b1};
    hpu_power_ok <= regulator_delay[REGULATOR_DELAY-1];
  end

  // CHECKS
  int errors = 0;
  string reported[$];

  // Each signal is reported once per phase, so that one fault does not flood the log.
  function automatic void unknown(string phase, string name, logic [1023:0] value, int width);
    string key;
    string bits;
    key = {phase, " ", name};
    if (!$isunknown(value)) begin
      return;
    end
    foreach (reported[i]) begin
      if (reported[i] == key) begin
        return;
      end
    end
    reported.push_back(key);
    errors++;
    bits = $sformatf("%b", value);
    $display("RESET ERROR %0t %s: %s unknown (%s)", $time, phase, name, bits.substr(1024 - width, 1023));
  endfunction

  function automatic void expect_low(string phase, string name, logic value);
    string key;
    key = {phase, " low ", name};
    if (value === 1'b0) begin
      return;
    end
    foreach (reported[i]) begin
      if (reported[i] == key) begin
        return;
      end
    end
    reported.push_back(key);
    errors++;
    $display("RESET ERROR %0t %s: %s is %b, must be low", $time, phase, name, value);
  endfunction

  function automatic void check_top_always_on(string phase);
    unknown(phase, "axi_clk_out", axi_clk_out, 1);
    unknown(phase, "hpu_power_req", hpu_power_req, 1);
    unknown(phase, "dma_req_valid", dma_req_valid, 1);
    unknown(phase, "dma_rsp_ready", dma_rsp_ready, 1);
    unknown(phase, "axi_awready", axi_awready, 1);
    unknown(phase, "axi_wready", axi_wready, 1);
    unknown(phase, "axi_bvalid", axi_bvalid, 1);
    unknown(phase, "axi_arready", axi_arready, 1);
    unknown(phase, "axi_rvalid", axi_rvalid, 1);
    if (dma_req_valid === 1'b1) begin
      unknown(phase, "dma_req_addr", dma_req_addr, 58);
      unknown(phase, "dma_req_id", dma_req_id, 5);
    end
    if (axi_bvalid === 1'b1) begin
      unknown(phase, "axi_bresp", axi_bresp, 2);
    end
    if (axi_rvalid === 1'b1) begin
      unknown(phase, "axi_rdata", axi_rdata, 32);
      unknown(phase, "axi_rresp", axi_rresp, 2);
    end
  endfunction

  function automatic void check_top_fetch(string phase);
    unknown(phase, "fetch_req_ready", fetch_req_ready, 24);
    unknown(phase, "fetch_rsp_valid", fetch_rsp_valid, 24);
    unknown(phase, "fetch_rsp_error", fetch_rsp_error, 24);
    for (int c = 0; c < 24; c++) begin
      if (fetch_rsp_valid[c] === 1'b1) begin
        unknown(phase, $sformatf("fetch_rsp_data core %0d", c), fetch_rsp_data[32*c +: 32], 32);
      end
    end
  endfunction

  function automatic void check_partition(string phase);
    unknown(phase, "fetch_req_ready", partition_fetch_req_ready, 4);
    unknown(phase, "fetch_rsp_valid", partition_fetch_rsp_valid, 4);
    unknown(phase, "fetch_rsp_error", partition_fetch_rsp_error, 4);
    unknown(phase, "miss_valid", partition_miss_valid, 1);
    unknown(phase, "inval_done", partition_inval_done, 1);
    unknown(phase, "status_idle", partition_status_idle, 1);
    for (int u = 0; u < 4; u++) begin
      if (partition_fetch_rsp_valid[u] === 1'b1) begin
        unknown(phase, $sformatf("fetch_rsp_data unit %0d", u), partition_fetch_rsp_data[32*u +: 32], 32);
      end
    end
    if (partition_miss_valid === 1'b1) begin
      unknown(phase, "miss_slot", partition_miss_slot, 2);
      unknown(phase, "miss_addr", partition_miss_addr, 26);
    end
  endfunction

  // AXI4-LITE MASTER
  // Inputs change 100 ps after a rising edge of axi_clk_out and are sampled in its low phase.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int cycles;
    @(posedge axi_clk_out);
    #100;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    cycles = 0;
    while (!(address_done && data_done) && cycles < AXI_TIMEOUT) begin
      @(negedge axi_clk_out);
      address_now = axi_awvalid && axi_awready === 1'b1;
      data_now = axi_wvalid && axi_wready === 1'b1;
      @(posedge axi_clk_out);
      #100;
      if (address_now) begin
        axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_now) begin
        axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      cycles++;
    end
    response = 2'bxx;
    while (cycles < AXI_TIMEOUT) begin
      @(negedge axi_clk_out);
      if (axi_bvalid === 1'b1) begin
        response = axi_bresp;
        @(posedge axi_clk_out);
        #100;
        break;
      end
      cycles++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_now;
    int cycles;
    @(posedge axi_clk_out);
    #100;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    cycles = 0;
    while (axi_arvalid && cycles < AXI_TIMEOUT) begin
      @(negedge axi_clk_out);
      address_now = axi_arready === 1'b1;
      @(posedge axi_clk_out);
      #100;
      if (address_now) begin
        axi_arvalid = 1'b0;
      end
      cycles++;
    end
    data = 'x;
    response = 2'bxx;
    while (cycles < AXI_TIMEOUT) begin
      @(negedge axi_clk_out);
      if (axi_rvalid === 1'b1) begin
        data = axi_rdata;
        response = axi_rresp;
        @(posedge axi_clk_out);
        #100;
        break;
      end
      cycles++;
    end
    axi_arvalid = 1'b0;
  endtask

  // TOP SEQUENCE
  // rst_n is high for PRE_RESET_CYCLES first. The divider has no reset and
  // takes its phase from the first synchronized reset cycle, which a reset
  // held from time zero never shows to it.
  bit top_done = 1'b0;
  bit watch_edges = 1'b0;

  // rst_axi_n is held for AXI_RESET_CYCLES rising edges of axi_clk_out, counted from 0 to 1 only. From the
  // fifth of them every AXI4-Lite ready and valid output must be low.
  bit axi_done = 1'b0;

  initial begin
    int axi_cycles;
    logic previous;

    repeat (PRE_RESET_CYCLES) @(negedge clk);
    if (apply_axi) begin
      rst_axi_n = 1'b0;
      axi_cycles = 0;
      previous = 1'bx;
      while (axi_cycles < AXI_RESET_CYCLES) begin
        @(negedge clk);
        if (previous === 1'b0 && axi_clk_out === 1'b1) begin
          axi_cycles++;
        end
        previous = axi_clk_out;
        if (axi_cycles > 4) begin
          expect_low("AXI4-Lite in reset", "axi_awready", axi_awready);
          expect_low("AXI4-Lite in reset", "axi_wready", axi_wready);
          expect_low("AXI4-Lite in reset", "axi_bvalid", axi_bvalid);
          expect_low("AXI4-Lite in reset", "axi_arready", axi_arready);
          expect_low("AXI4-Lite in reset", "axi_rvalid", axi_rvalid);
        end
      end
      rst_axi_n = 1'b1;
    end
    axi_done = 1'b1;
  end

  initial begin
    logic [1:0]  response;
    logic [31:0] status;
    logic [31:0] id;

    repeat (PRE_RESET_CYCLES) @(negedge clk);
    if (apply_core) begin
      rst_n = 1'b0;

      // The core domain's outputs settle within 8 cycles, the AXI4-Lite interface's within 4 of axi_clk_out
      repeat (TOP_RESET_CYCLES / 2) @(negedge clk);
      repeat (TOP_RESET_CYCLES - TOP_RESET_CYCLES / 2) begin
        @(negedge clk);
        check_top_always_on("top in reset");
        check_top_fetch("top in reset");
        expect_low("top in reset", "dma_req_valid", dma_req_valid);
        expect_low("top in reset", "dma_rsp_ready", dma_rsp_ready);
        expect_low("top in reset", "hpu_power_req", hpu_power_req);
        expect_low("top in reset", "axi_awready", axi_awready);
        expect_low("top in reset", "axi_wready", axi_wready);
        expect_low("top in reset", "axi_arready", axi_arready);
      end
      rst_n = 1'b1;
    end
    wait (axi_done);

    repeat (SETTLE_CYCLES) @(negedge clk);
    watch_edges = apply_core && apply_axi;
    // After rst_n the domain is off and no access in progress may have set HPU_ENABLE
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_top_always_on("top after reset");
      check_top_fetch("top after reset");
      if (apply_core) begin
        expect_low("top after reset", "dma_req_valid", dma_req_valid);
        expect_low("top after reset", "hpu_power_req", hpu_power_req);
        expect_low("top after reset", "fetch_req_ready", |fetch_req_ready);
        expect_low("top after reset", "fetch_rsp_valid", |fetch_rsp_valid);
      end
    end

    // The AXI4-Lite interface alone is reset over a core domain in any state, and takes a read at once
    if (!apply_core) begin
      axi_read(12'h000, id, response);
      if (response !== 2'b00 || id !== 32'h5943_0100) begin
        errors++;
        $display("RESET ERROR %0t AXI4-Lite after reset: ID reads %h with response %b", $time, id, response);
      end
    end

    // Power-up, so that the partitions leave their own reset
    if (apply_core && apply_axi) begin
      axi_write(12'h004, 32'h1, response);
      unknown("top power-up", "axi_bresp of the CTRL write", response, 2);
      repeat (POWER_UP_CYCLES) @(negedge clk);
      axi_read(12'h008, status, response);
      unknown("top power-up", "axi_rresp of the STATUS read", response, 2);
      if (status[0] !== 1'b1) begin
        errors++;
        $display("RESET ERROR %0t top power-up: STATUS is %h, HPU_ON not set", $time, status);
      end else begin
        $display("RESET NOTE %0t top powered up, STATUS %h", $time, status);
      end
      repeat (CHECK_CYCLES) begin
        @(negedge clk);
        check_top_always_on("top after power-up");
        check_top_fetch("top after power-up");
      end
    end
    watch_edges = 1'b0;
    top_done = 1'b1;
  end

  // Through the power-up, the always-on outputs are watched in every cycle and the clock at every edge
  always @(clk) begin
    if (watch_edges) begin
      #1;
      unknown("top from reset to power-up (every edge)", "axi_clk_out", axi_clk_out, 1);
      if (!clk) begin
        check_top_always_on("top from reset to power-up (every cycle)");
      end
    end
  end

  // PARTITION SEQUENCE
  bit partition_done = 1'b0;

  initial begin
    repeat (PRE_RESET_CYCLES) @(negedge clk);
    partition_rst_n = 1'b0;
    repeat (PARTITION_RESET_CYCLES / 2) @(negedge clk);
    repeat (PARTITION_RESET_CYCLES - PARTITION_RESET_CYCLES / 2) begin
      @(negedge clk);
      check_partition("partition in reset");
      expect_low("partition in reset", "fetch_req_ready", |partition_fetch_req_ready);
      expect_low("partition in reset", "fetch_rsp_valid", |partition_fetch_rsp_valid);
    end
    partition_rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_partition("partition after reset");
      expect_low("partition after reset", "miss_valid", partition_miss_valid);
      expect_low("partition after reset", "inval_done", partition_inval_done);
      expect_low("partition after reset", "fetch_rsp_valid", |partition_fetch_rsp_valid);
    end
    partition_done = 1'b1;
  end

  // END
  initial begin
    wait (top_done && partition_done);
    if (errors == 0) begin
      $display("RESET PASS resets %s", resets);
    end else begin
      $display("RESET FAIL %0d unknown or wrong control outputs", errors);
      $error("reset run failed");
    end
    $finish;
  end

  initial begin
    #(2 * HALF_PERIOD * 2000);
    $display("RESET FAIL timeout");
    $error("reset run timed out");
    $finish;
  end

endmodule
