`timescale 1ns/1ps

// SWITCHED DOMAIN
// The bound modules partition_supply and top_power_view are written from the design under test by
// scripts/power_off_hooks.py.
`define EACH_PARTITION(action) \
  fork \
    dut.u_cluster_0.u_partition_supply.action; \
    dut.u_cluster_1.u_partition_supply.action; \
    dut.u_cluster_2.u_partition_supply.action; \
    dut.u_cluster_3.u_partition_supply.action; \
    dut.u_cluster_4.u_partition_supply.action; \
    dut.u_cluster_5.u_partition_supply.action; \
  join

`define KNOWN_PARTITION_STATE \
  (dut.u_cluster_0.u_partition_supply.known_state() + dut.u_cluster_1.u_partition_supply.known_state() + \
   dut.u_cluster_2.u_partition_supply.known_state() + dut.u_cluster_3.u_partition_supply.known_state() + \
   dut.u_cluster_4.u_partition_supply.known_state() + dut.u_cluster_5.u_partition_supply.known_state())

`define COUNT_RESET_EDGES(n) \
  always @(posedge dut.u_cluster_``n``.clk) \
    if (hpu_supply && dut.u_cluster_``n``.rst_n === 1'b0) \
      reset_edges[n]++;

module power_off_tb;
  import yamuna_tb_pkg::*;

  // Interface specification, sections Power-up and Regulator handshake
  localparam int PARTITION_RESET_CYCLES = 16;
  localparam int OUTAGE_NOTICE = 8;

  // Regulator model
  localparam int RAMP_CYCLES = 16;
  localparam int GRANT_CYCLES = 4;
  localparam int RELEASE_CYCLES = 2;
  localparam int OK_FALL_CYCLES = 18;

  localparam int CYCLE_LIMIT = 60000;
  localparam int CLAMPS = `POWER_OFF_CLAMPS;

  // CLOCK AND PORTS
  logic          clk;
  logic          rst_n;
  logic          rst_axi_n;
  logic          axi_clk_out;
  logic          hpu_power_req;
  logic          hpu_power_ok;
  logic [23:0]   fetch_req_valid;
  logic [23:0]   fetch_req_ready;
  logic [719:0]  fetch_req_addr;
  logic [23:0]   fetch_rsp_valid;
  logic [23:0]   fetch_rsp_ready;
  logic [767:0]  fetch_rsp_data;
  logic [23:0]   fetch_rsp_error;
  logic          dma_req_valid;
  logic          dma_req_ready;
  logic [63:6]   dma_req_addr;
  logic [4:0]    dma_req_id;
  logic          dma_rsp_valid;
  logic          dma_rsp_ready;
  logic [255:0]  dma_rsp_data;
  logic [4:0]    dma_rsp_id;
  logic          dma_rsp_last;
  logic          dma_rsp_error;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [11:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic [15:0]   scan_out;

  initial begin
    clk = 0;
    forever begin
      #0.416;
      clk = 1;
      #0.417;
      clk = 0;
    end
  end

  yamuna_ic dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_axi_n      (rst_axi_n),
    .axi_clk_out    (axi_clk_out),
    .hpu_power_req  (hpu_power_req),
    .hpu_power_ok   (hpu_power_ok),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_addr (fetch_req_addr),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_ready(fetch_rsp_ready),
    .fetch_rsp_data (fetch_rsp_data),
    .fetch_rsp_error(fetch_rsp_error),
    .dma_req_valid  (dma_req_valid),
    .dma_req_ready  (dma_req_ready),
    .dma_req_addr   (dma_req_addr),
    .dma_req_id     (dma_req_id),
    .dma_rsp_valid  (dma_rsp_valid),
    .dma_rsp_ready  (dma_rsp_ready),
    .dma_rsp_data   (dma_rsp_data),
    .dma_rsp_id     (dma_rsp_id),
    .dma_rsp_last   (dma_rsp_last),
    .dma_rsp_error  (dma_rsp_error),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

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

  // BENCH STATE
  reference_model model;
  core_model cores[CORES];
  dma_responder dma;
  core_drive_t core_drive;
  dma_drive_t dma_drive;
  bit live;
  logic [133:0] south;
  bit [133:0] known_before;
  bit domain_dropped;
  bit powered_up;

  // Switched domain and regulator
  bit hpu_supply;
  bit outage_requested;
  bit request_seen_low;
  int drops;
  longint supply_off_cycle;
  longint supply_on_cycle;
  longint outage_cycle;
  int reset_edges[CLUSTERS];
  int fewest_reset_edges;
  int clamp_openings;

  // Always-on registers
  bit watch_registers;
  longint register_checks;
  int unknown_reports;

  // rst_n starts high so that its synchronized fall sets the divider phase from an unknown start
  initial begin
    rst_n = 1;
    rst_axi_n = 1;
    #5.1;
    rst_n = 0;
    rst_axi_n = 0;
  end

  initial begin
    fetch_req_valid = 0;
    fetch_req_addr = 0;
    fetch_rsp_ready = 0;
    dma_req_ready = 0;
    dma_rsp_valid = 0;
    dma_rsp_data = 0;
    dma_rsp_id = 0;
    dma_rsp_last = 0;
    dma_rsp_error = 0;
    cycle_now = 0;
    error_count = 0;
    live = 0;
    domain_dropped = 0;
    powered_up = 0;
    hpu_supply = 1;
    outage_requested = 0;
    request_seen_low = 0;
    drops = 0;
    supply_off_cycle = -1;
    supply_on_cycle = -1;
    outage_cycle = -1;
    fewest_reset_edges = 1 << 30;
    clamp_openings = 0;
    watch_registers = 0;
    register_checks = 0;
    unknown_reports = 0;
    random_seed(7);
    model = new();
    dma = new(model);
    for (int c = 0; c < CORES; c++)
      cores[c] = new(c, model);
  end

  // CYCLE PROCESS
  always @(posedge clk) begin
    cycle_now = cycle_now + 1;
    for (int c = 0; c < CORES && live; c++) begin
      core_drive = cores[c].step(fetch_req_ready[c] === 1'b1, fetch_rsp_valid[c] === 1'b1,
                                 fetch_rsp_data[32*c +: 32], fetch_rsp_error[c] === 1'b1);
      if (!hpu_power_req)
        cores[c].forget_pending();
      fetch_req_valid[c] <= core_drive.request_valid;
      fetch_req_addr[30*c +: 30] <= core_drive.request_address;
      fetch_rsp_ready[c] <= core_drive.response_ready;
    end
    dma_drive = dma.step(!rst_n || !live, dma_req_valid === 1'b1, dma_req_addr, dma_req_id, dma_rsp_ready === 1'b1);
    dma_req_ready <= dma_drive.request_ready;
    dma_rsp_valid <= dma_drive.response_valid;
    dma_rsp_data <= dma_drive.response_data;
    dma_rsp_id <= dma_drive.response_id;
    dma_rsp_last <= dma_drive.response_last;
    dma_rsp_error <= dma_drive.response_error;

    // No unknown on a south-edge control output, on a payload while its valid is high, or on any
    // south-edge bit that was known before the domain was first dropped. scan_out is no control output:
    // outside scan shift its value has no meaning, and a chain's last flop may hold no reset value.
    south = {dma_req_valid, dma_rsp_ready, hpu_power_req, axi_clk_out, axi_awready, axi_wready, axi_bvalid, axi_arready,
             axi_rvalid, scan_out, dma_req_addr, dma_req_id, axi_bresp, axi_rdata, axi_rresp};
    if (live && $isunknown(south[133:125]))
      fail($sformatf("unknown south-edge control output: %b", south[133:125]));
    if (live && dma_req_valid === 1'b1 && $isunknown({dma_req_addr, dma_req_id}))
      fail($sformatf("unknown DMA request payload %h %h", dma_req_addr, dma_req_id));
    if (live && axi_bvalid === 1'b1 && $isunknown(axi_bresp))
      fail("unknown axi_bresp");
    if (live && axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_rresp}))
      fail($sformatf("unknown read data %h %b", axi_rdata, axi_rresp));
    if (!domain_dropped)
      for (int i = 0; i < 134; i++)
        known_before[i] = !$isunknown(south[i]);
    else
      for (int i = 0; i < 134; i++)
        if (known_before[i] && $isunknown(south[i]))
          fail($sformatf("south-edge output bit %0d became unknown after the domain was dropped", i));
    if (powered_up && $isunknown({fetch_req_ready, fetch_rsp_valid}))
      fail("unknown value on a fetch port with the domain powered");
    if (cycle_now > CYCLE_LIMIT || error_count >= 40) begin
      $display("ERROR %s", error_count >= 40 ? "run stopped after 40 errors" : "watchdog");
      $error("the power-off simulation did not finish");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ALWAYS-ON REGISTERS
  // From the first drop to the end every register of the top outside the switched domain is tested on
  // its own, in the middle of every cycle.
  always @(negedge clk) begin
    if (watch_registers) begin
      int unknown;
      unknown = dut.u_top_power_view.unknown_registers(0);
      register_checks += dut.u_top_power_view.REGISTERS;
      if (unknown > 0) begin
        fail($sformatf("%0d always-on registers unknown", unknown));
        if (unknown_reports < 3) begin
          void'(dut.u_top_power_view.unknown_registers(1));
          unknown_reports++;
        end
      end
    end
  end

  // A clock gate shows its state only while its clock is high
  always @(posedge clk) begin
    if (watch_registers) begin
      int unknown;
      #0.2;
      unknown = dut.u_top_power_view.unknown_clock_gates(0);
      register_checks += dut.u_top_power_view.CLOCK_GATES;
      if (unknown > 0) begin
        fail($sformatf("%0d always-on clock gates unknown", unknown));
        if (unknown_reports < 3) begin
          void'(dut.u_top_power_view.unknown_clock_gates(1));
          unknown_reports++;
        end
      end
    end
  end

  // CLAMPS
  // Every clamp gate is watched at its own pins: its enable is known, closed whenever VDD_HPU is off,
  // passes no unknown when open, and opens only after its partition has been clocked in reset for the
  // specified cycles since the supply returned, while that reset is still asserted. A scan output has no
  // value outside scan shift, so an unknown one is only counted.
  `COUNT_RESET_EDGES(0)
  `COUNT_RESET_EDGES(1)
  `COUNT_RESET_EDGES(2)
  `COUNT_RESET_EDGES(3)
  `COUNT_RESET_EDGES(4)
  `COUNT_RESET_EDGES(5)

  logic [CLUSTERS-1:0] partition_reset_n;
  logic [CLAMPS-1:0] clamp_enable;
  logic [CLAMPS-1:0] clamp_input;
  logic [CLAMPS-1:0] clamp_was_open;
  logic [CLAMPS-1:0] scan_clamp;
  int clamp_partition[CLAMPS];
  longint unknown_scan_outputs;

  assign partition_reset_n = {dut.u_cluster_5.rst_n, dut.u_cluster_4.rst_n, dut.u_cluster_3.rst_n,
                              dut.u_cluster_2.rst_n, dut.u_cluster_1.rst_n, dut.u_cluster_0.rst_n};

  initial begin
    clamp_was_open = '0;
    unknown_scan_outputs = 0;
    scan_clamp = dut.u_top_power_view.scan_clamps();
    for (int i = 0; i < CLAMPS; i++)
      clamp_partition[i] = dut.u_top_power_view.clamp_partition(i);
  end

  always @(negedge clk) begin
    if (live) begin
      clamp_enable = dut.u_top_power_view.clamp_enables();
      clamp_input = dut.u_top_power_view.clamp_inputs();
      for (int i = 0; i < CLAMPS; i++) begin
        int k;
        k = clamp_partition[i];
        if ($isunknown(clamp_enable[i]))
          fail($sformatf("clamp %s: unknown enable", dut.u_top_power_view.clamp_name(i)));
        else if (clamp_enable[i]) begin
          if (!hpu_supply)
            fail($sformatf("clamp %s open with VDD_HPU off", dut.u_top_power_view.clamp_name(i)));
          else if ($isunknown(clamp_input[i]) && scan_clamp[i])
            unknown_scan_outputs++;
          else if ($isunknown(clamp_input[i]))
            fail($sformatf("clamp %s open with an unknown input", dut.u_top_power_view.clamp_name(i)));
          if (!clamp_was_open[i]) begin
            clamp_openings++;
            if (reset_edges[k] < fewest_reset_edges)
              fewest_reset_edges = reset_edges[k];
            if (reset_edges[k] < PARTITION_RESET_CYCLES)
              fail($sformatf("clamp %s opened after %0d clock edges of partition reset since VDD_HPU returned",
                             dut.u_top_power_view.clamp_name(i), reset_edges[k]));
            if (partition_reset_n[k] !== 1'b0)
              fail($sformatf("clamp %s opened with the reset of u_cluster_%0d released",
                             dut.u_top_power_view.clamp_name(i), k));
          end
        end
      end
      clamp_was_open = clamp_enable;
    end
  end

  // SUPPLY
  // Removing VDD_HPU makes every register, SRAM word and output of the switched domain unknown, and the
  // state stays unknown after the supply returns until the design writes it.
  task automatic remove_supply(bit count_drop);
    logic [CLAMPS-1:0] enables;
    longint known;
    enables = dut.u_top_power_view.clamp_enables();
    if (live && enables !== '0)
      fail($sformatf("VDD_HPU removed with clamps open or unknown: %b", enables));
    hpu_supply = 0;
    supply_off_cycle = cycle_now;
    if (count_drop) begin
      drops++;
      domain_dropped = 1;
      $display("DROP %0d cycle %0d: VDD_HPU removed, %0d DMA requests outstanding", drops, cycle_now,
               dma.outstanding());
    end
    `EACH_PARTITION(remove())
    dut.u_top_power_view.remove();
    #0.05;
    known = `KNOWN_PARTITION_STATE;
    if (known != 0)
      fail($sformatf("%0d register bits of the partitions are known with VDD_HPU off", known));
    if (dut.u_top_power_view.known_switched() != 0)
      fail("outputs of the top's switched cells known with VDD_HPU off");
    if ($countbits(dut.u_top_power_view.clamp_inputs(), '0, '1) != 0)
      fail("a clamp input is known with VDD_HPU off");
  endtask

  task automatic restore_supply();
    longint known;
    `EACH_PARTITION(restore())
    dut.u_top_power_view.restore();
    for (int k = 0; k < CLUSTERS; k++)
      reset_edges[k] = 0;
    hpu_supply = 1;
    supply_on_cycle = cycle_now;
    #0.05;
    known = `KNOWN_PARTITION_STATE;
    if (known != 0)
      fail($sformatf("%0d register bits of the partitions are known as VDD_HPU returns", known));
  endtask

  // REGULATOR
  always @(posedge clk)
    if (hpu_power_req !== 1'b1)
      request_seen_low = 1;

  // It grants the supply RAMP_CYCLES + GRANT_CYCLES after a request and removes it RELEASE_CYCLES after
  // the request falls. An outage lowers hpu_power_ok on the regulator's own account and removes the
  // supply OUTAGE_NOTICE cycles later, the least notice that the specification allows.
  initial begin
    hpu_power_ok = 0;
    wait (live);
    remove_supply(0);
    forever begin
      while (hpu_power_req !== 1'b1)
        @(posedge clk);
      repeat (RAMP_CYCLES)
        @(posedge clk);
      restore_supply();
      repeat (GRANT_CYCLES)
        @(posedge clk);
      hpu_power_ok <= 1;
      while (hpu_power_req === 1'b1 && !outage_requested)
        @(posedge clk);
      if (outage_requested) begin
        hpu_power_ok <= 0;
        outage_cycle = cycle_now;
        outage_requested = 0;
        request_seen_low = 0;
        repeat (OUTAGE_NOTICE)
          @(posedge clk);
        remove_supply(1);
        wait (request_seen_low);
      end
      else begin
        repeat (RELEASE_CYCLES)
          @(posedge clk);
        remove_supply(1);
        repeat (OK_FALL_CYCLES)
          @(posedge clk);
        hpu_power_ok <= 0;
      end
    end
  end

  // REGISTER ACCESS
  task automatic write_register(logic [11:0] address, logic [31:0] data);
    axi_result_t result;
    int changed;
    int old_snapshot;
    void'(model.write_register(address, data, 4'hf, cycle_now, changed, old_snapshot));
    u_axi.write(address, data, 4'hf, result);
    model.write_answered(old_snapshot, result.answered);
    if (result.status != 0 || $isunknown(result.response) || (address != 12'h00c && result.response != 2'b00))
      fail($sformatf("write of %h: response %b", address, result.response));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    axi_result_t result;
    logic [31:0] expected;
    u_axi.read(address, result);
    value = result.data;
    if (result.status != 0 || result.response !== 2'b00)
      fail($sformatf("read of %h: response %b", address, result.response));
    if (address != 12'h008 && (model.read_register(address, expected) != 0 || result.data !== expected))
      fail($sformatf("read of %h: %h, expected %h", address, result.data, expected));
  endtask

  task automatic read_status(output logic [31:0] value, output longint answered);
    axi_result_t result;
    u_axi.read(12'h008, result);
    value = result.data;
    answered = result.answered;
    if ($isunknown(result.data))
      fail($sformatf("STATUS reads %h", result.data));
  endtask

  task automatic wait_status(int bit_index, logic level);
    logic [31:0] value;
    longint answered;
    do
      read_status(value, answered);
    while (value[bit_index] !== level);
  endtask

  // Entry writes in the driver's order. With invalidate the INVALIDATE write follows and its completion
  // is awaited, as the specification asks. Without it the move relies on the partitions coming back with
  // every line invalid.
  task automatic install(int region, longint unsigned base, longint unsigned limit, longint unsigned host,
                         bit invalidate);
    logic [11:0] block;
    logic [31:0] value;
    longint answered;
    longint written;
    block = 12'h100 + 12'(32 * region);
    write_register(block + 12'h010, 0);
    write_register(block + 12'h000, 32'(base << 6));
    write_register(block + 12'h004, 32'(limit << 6));
    write_register(block + 12'h008, 32'(host << 6));
    write_register(block + 12'h00c, 32'(host >> 26));
    write_register(block + 12'h010, 1);
    if (invalidate) begin
      written = cycle_now;
      write_register(12'h00c, 32'(region));
      model.invalidation_written(written);
      do
        read_status(value, answered);
      while (value[2]);
      model.invalidation_done(region, written, answered);
    end
  endtask

  // WORKLOAD
  task automatic wait_idle();
    bit idle;
    do begin
      @(posedge clk);
      idle = 1;
      for (int c = 0; c < CORES; c++)
        if (!cores[c].idle())
          idle = 0;
    end while (!idle);
  endtask

  task automatic clear_streams();
    for (int c = 0; c < CORES; c++)
      cores[c].clear_stream();
  endtask

  // Each core starts at its own line of a region, so that its cluster's banks and the DMA channel all work
  task automatic push_region(longint unsigned base, int lines);
    for (int c = 0; c < CORES; c++)
      cores[c].push_lines(base + 128 * (c / 4) + 24 * (c % 4), lines);
  endtask

  task automatic power_up_and_run(string phase, longint unsigned base_a, int lines_a, longint unsigned base_b,
                                  int lines_b);
    int unsigned checked_before;
    wait_status(0, 1);
    powered_up = 1;
    checked_before = check_count;
    push_region(base_a, lines_a);
    if (lines_b > 0)
      push_region(base_b, lines_b);
    wait_idle();
    $display("RUN %s: %0d fetch responses checked after power-up", phase, check_count - checked_before);
    if (check_count == checked_before)
      fail($sformatf("no fetch response after power-up in %s", phase));
  endtask

  task automatic wait_drop(int count);
    while (drops < count)
      @(posedge clk);
  endtask

  // SEQUENCE
  localparam longint unsigned REGION_0_BASE = 26'h004000;
  localparam longint unsigned REGION_0_LIMIT = 26'h00ffff;
  localparam longint unsigned REGION_0_HOST = 58'h000_0000_0bff_fc00;
  localparam longint unsigned REGION_0_MOVED = 58'h000_0000_7700_0000;
  localparam longint unsigned REGION_9_BASE = 26'h050000;
  localparam longint unsigned REGION_9_LIMIT = 26'h0500ff;
  localparam longint unsigned REGION_9_HOST = 58'h5_5555_0000;

  initial begin
    int outstanding;
    longint answered;
    logic [31:0] value;
    axi_result_t write_result;
    axi_result_t read_result;
    logic [31:0] expected;

    repeat (50)
      @(posedge clk);
    #0.2;
    rst_n = 1;
    rst_axi_n = 1;
    model.reset_registers(cycle_now);
    live = 1;
    repeat (12)
      @(posedge clk);

    install(0, REGION_0_BASE, REGION_0_LIMIT, REGION_0_HOST, 1);
    write_register(12'h004, 1);
    power_up_and_run("first power-up", REGION_0_BASE, 4, 0, 0);
    push_region(REGION_0_BASE + 8, 20);

    // Drop 1: the driver powers down with refills in flight and holds their responses until the domain
    // is requested again, so the power-up must wait for them.
    do
      @(posedge clk);
    while (dma.outstanding() < 6 && cycle_now < CYCLE_LIMIT);
    dma.hold = 1;
    outstanding = dma.outstanding();
    watch_registers = 1;
    powered_up = 0;
    write_register(12'h004, 0);
    $display("DROP 1 refills in flight: %0d DMA requests outstanding at the CTRL write", outstanding);
    wait_drop(1);
    if (dma.outstanding() == 0)
      fail("drop 1: no refill in flight when VDD_HPU was removed");
    clear_streams();
    install(0, REGION_0_BASE, REGION_0_LIMIT, REGION_0_MOVED, 0);
    install(9, REGION_9_BASE, REGION_9_LIMIT, REGION_9_HOST, 1);
    wait_status(1, 0);
    model.powered_off(cycle_now);
    write_register(12'h004, 1);
    repeat (120)
      @(posedge clk);
    read_status(value, answered);
    $display("DROP 1: STATUS %h with the dropped refills held, %0d DMA requests outstanding", value,
             dma.outstanding());
    if (value[0] !== 1'b0)
      fail("drop 1: HPU_ON set while dropped refills were outstanding");
    dma.hold = 0;
    power_up_and_run("drop 1", REGION_0_BASE, 6, REGION_9_BASE, 2);

    // Drop 2: region 0 moves back during handler runs, and the regulator drops the domain in the cycle
    // in which u_cluster_5 takes the INVALIDATE command.
    push_region(REGION_0_BASE + 2, 16);
    repeat (200)
      @(posedge clk);
    fork
      begin
        @(posedge clk iff dut.u_cluster_5.inval_valid === 1'b1);
        outage_requested = 1;
        powered_up = 0;
        $display("DROP 2 during an invalidation: outage at cycle %0d, as u_cluster_5 takes the command",
                 cycle_now);
      end
    join_none
    install(0, REGION_0_BASE, REGION_0_LIMIT, REGION_0_HOST, 1);
    wait_drop(2);
    clear_streams();
    model.powered_off(cycle_now);
    power_up_and_run("drop 2", REGION_0_BASE, 6, REGION_9_BASE, 2);

    // Drop 3: the supply goes while a write waits for its data and a read response waits to be taken
    push_region(REGION_9_BASE, 3);
    push_region(REGION_0_BASE + 40, 10);
    repeat (200)
      @(posedge clk);
    u_axi.hold_data = 1;
    u_axi.ready_percent = 0;
    expected = 32'h0123_4540;
    fork
      begin
        int changed;
        int old_snapshot;
        void'(model.write_register(12'h160, expected, 4'hf, cycle_now, changed, old_snapshot));
        u_axi.write(12'h160, expected, 4'hf, write_result);
        model.write_answered(old_snapshot, write_result.answered);
      end
      u_axi.read(12'h100, read_result);
    join_none
    wait (u_axi.write_active && u_axi.address_done && u_axi.read_answer_phase);
    outage_requested = 1;
    powered_up = 0;
    wait_drop(3);
    repeat (4)
      @(posedge clk);
    u_axi.hold_data = 0;
    u_axi.ready_percent = 80;
    wait fork;
    $display("DROP 3 during AXI4-Lite accesses: write %0d to %0d, read %0d to %0d, VDD_HPU removed at %0d",
             write_result.first_handshake, write_result.answered, read_result.first_handshake,
             read_result.answered, supply_off_cycle);
    if (!(write_result.first_handshake < supply_off_cycle && supply_off_cycle < write_result.answered))
      fail("drop 3: VDD_HPU was not removed during the write");
    if (!(read_result.first_handshake < supply_off_cycle && supply_off_cycle < read_result.answered))
      fail("drop 3: VDD_HPU was not removed during the read");
    if (write_result.response !== 2'b00 || read_result.response !== 2'b00)
      fail($sformatf("drop 3: responses %b and %b", write_result.response, read_result.response));
    if (read_result.data !== 32'(REGION_0_BASE << 6))
      fail($sformatf("drop 3: REGION_BASE[0] read %h", read_result.data));
    read_register(12'h160, value);
    clear_streams();
    model.powered_off(cycle_now);
    power_up_and_run("drop 3", REGION_9_BASE, 2, REGION_0_BASE + 20, 6);

    repeat (100)
      @(posedge clk);
    $display("CHECKS %0d fetch responses checked, %0d domain drops, %0d always-on registers, %0d register checks",
             check_count, drops, dut.u_top_power_view.REGISTERS, register_checks);
    $display("CHECKS %0d clamps, %0d clamp openings, fewest reset edges before an opening %0d", CLAMPS,
             clamp_openings, fewest_reset_edges);
    $display("CHECKS %0d always-on clock gates, %0d cycles of an unknown scan output through an open clamp",
             dut.u_top_power_view.CLOCK_GATES, unknown_scan_outputs);
    $display("CHECKS partition state %0d registers of %0d bits each, %0d SRAMs each, fetch-port buffers %0d, switched spare flops %0d",
             dut.u_cluster_0.u_partition_supply.REGISTERS, dut.u_cluster_0.u_partition_supply.REGISTER_BITS,
             dut.u_cluster_0.u_partition_supply.SRAMS, dut.u_top_power_view.BUFFERS,
             dut.u_top_power_view.SWITCHED_SPARES);
    if (check_count == 0)
      fail("no fetch response was checked");
    if (drops != 3)
      fail($sformatf("%0d domain drops, expected 3", drops));
    if (dut.u_top_power_view.REGISTERS == 0 || register_checks == 0)
      fail("no always-on register was checked");
    if (clamp_openings == 0)
      fail("no clamp opened");
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $error("%0d errors in the power-off simulation", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
