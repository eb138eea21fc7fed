`timescale 1ns/1ps

module yamuna_ic_tb;
  import yamuna_tb_pkg::*;

  // CLOCK
  real period_ns;
  real high_ns;
  real low_ns;
  logic clk;

  initial begin
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 0;
    forever begin
      #(low_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  // DESIGN PORTS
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
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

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

  // BENCH STATE
  reference_model model;
  core_model cores[CORES];
  dma_responder dma;
  string test_name;
  longint unsigned seed;
  longint watchdog_cycles;
  bit started;
  bit live;
  int core_reset_cycles;
  int core_run_cycles;
  int power_req_low_cycles;
  bit previous_power_req;
  longint ctrl_answered;
  bit ctrl_enabled;
  longint power_req_fell;
  longint power_ok_fell;
  longint power_ok_rose;
  bit stale_power_ok;
  int power_ok_low_cycles;
  int power_ok_level_cycles;
  int regulator_up_delay;
  int regulator_down_delay;
  bit regulator_fault;
  int regulator_count;
  bit inval_outstanding;
  int inval_region;
  longint inval_written;
  int axi_in_flight;
  int axi_overlaps;
  int reset_events;
  int beat_buffer_full_cycles;
  longint forget_at;
  longint last_reset_rise;
  longint reset_fell;
  axi_result_t last_write;
  axi_result_t last_read;
  bit write_accepted_at_axi_reset;
  core_drive_t core_drive;
  dma_drive_t dma_drive;

  initial begin
    rst_n = 1;
    rst_axi_n = 1;
    hpu_power_ok = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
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
    check_count = 0;
    started = 0;
    live = 0;
    core_reset_cycles = 0;
    core_run_cycles = 0;
    power_req_low_cycles = 0;
    previous_power_req = 0;
    ctrl_answered = 0;
    ctrl_enabled = 0;
    power_req_fell = 0;
    power_ok_fell = 0;
    power_ok_rose = 0;
    stale_power_ok = 0;
    power_ok_low_cycles = 0;
    power_ok_level_cycles = 0;
    regulator_up_delay = 24;
    regulator_down_delay = 12;
    regulator_fault = 0;
    regulator_count = 0;
    inval_outstanding = 0;
    inval_region = 0;
    inval_written = 0;
    axi_in_flight = 0;
    axi_overlaps = 0;
    reset_events = 0;
    beat_buffer_full_cycles = 0;
    forget_at = 0;
    last_reset_rise = 0;
    reset_fell = 0;
    write_accepted_at_axi_reset = 0;
    watchdog_cycles = 200000;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    model = new();
    dma = new(model);
    for (int c = 0; c < CORES; c++)
      cores[c] = new(c, model);
    started = 1;
  end

  // CYCLE PROCESS
  // Every design input but the resets, hpu_power_ok and AXI4-Lite is driven here after the rising
  // edge, from the values that the design showed before it.
  always @(posedge clk) begin
    if (started) begin
      cycle_now = cycle_now + 1;
      core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
      core_run_cycles = rst_n ? core_run_cycles + 1 : 0;
      power_req_low_cycles = hpu_power_req ? 0 : power_req_low_cycles + 1;

      // Ports in reset and with the domain off
      if (core_reset_cycles >= 8) begin
        if (dma_req_valid || dma_rsp_ready || (hpu_power_req && !test_mode) || fetch_req_ready != 0
            || fetch_rsp_valid != 0)
          fail($sformatf("output high %0d cycles into rst_n: dma_req_valid %b dma_rsp_ready %b hpu_power_req %b fetch_req_ready %h fetch_rsp_valid %h",
                         core_reset_cycles, dma_req_valid, dma_rsp_ready, hpu_power_req, fetch_req_ready, fetch_rsp_valid));
      end
      if (core_run_cycles > 8 && power_req_low_cycles >= 2 && (fetch_req_ready != 0 || fetch_rsp_valid != 0))
        fail($sformatf("fetch port active with hpu_power_req low: fetch_req_ready %h fetch_rsp_valid %h",
                       fetch_req_ready, fetch_rsp_valid));

      // Cores: requests pending when the partitions are reset get no response, but a response may
      // still come up to 8 cycles after rst_n falls and 2 after hpu_power_req falls. Nothing is
      // judged before the first reset has been released, since the design may start in any state.
      if (core_reset_cycles == 1)
        forget_at = cycle_now + 8;
      else if (rst_n && previous_power_req && !hpu_power_req)
        forget_at = cycle_now + 2;
      for (int c = 0; c < CORES && live; c++) begin
        core_drive = cores[c].step(fetch_req_ready[c], fetch_rsp_valid[c], fetch_rsp_data[32*c +: 32],
                                   fetch_rsp_error[c]);
        if (cycle_now >= forget_at && (!rst_n || !hpu_power_req))
          cores[c].forget_pending();
        cores[c].check_withdrawn(!hpu_power_req || !rst_n);
        fetch_req_valid[c] <= core_drive.request_valid;
        fetch_req_addr[30*c +: 30] <= core_drive.request_address;
        fetch_rsp_ready[c] <= core_drive.response_ready;
      end

      // DMA fabric, reset with rst_n
      dma_drive = dma.step(!rst_n || !live, dma_req_valid, dma_req_addr, dma_req_id, dma_rsp_ready);
      dma_req_ready <= dma_drive.request_ready;
      dma_rsp_valid <= dma_drive.response_valid;
      dma_rsp_data <= dma_drive.response_data;
      dma_rsp_id <= dma_drive.response_id;
      dma_rsp_last <= dma_drive.response_last;
      dma_rsp_error <= dma_drive.response_error;

      if (rst_n && dma_rsp_valid && !dma_rsp_ready)
        beat_buffer_full_cycles++;

      regulator_step();

      if (cycle_now >= watchdog_cycles) begin
        $display("ERROR cycle %0d: watchdog, the run did not finish", cycle_now);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // REGULATOR
  // hpu_power_ok follows hpu_power_req after a delay and holds each level at least 3 cycles.
  // regulator_fault removes the supply while it is requested.
  task automatic regulator_step();
    if (!rst_n && hpu_power_ok && !hpu_power_req)
      stale_power_ok = 1;
    if (previous_power_req && !hpu_power_req) begin
      power_req_fell = cycle_now;
      if (hpu_power_ok)
        stale_power_ok = 1;
    end
    if (!previous_power_req && hpu_power_req && live && !test_mode) begin
      if (stale_power_ok)
        fail("hpu_power_req rose before hpu_power_ok was seen low after the last power-down");
      if (!model.ctrl_register[0])
        fail("hpu_power_req rose with HPU_ENABLE = 0");
    end
    previous_power_req = hpu_power_req;

    power_ok_low_cycles = hpu_power_ok ? 0 : power_ok_low_cycles + 1;
    if (power_ok_low_cycles >= 2)
      stale_power_ok = 0;

    // Power sequencing deadlines of the interface specification
    if (live && rst_n && core_run_cycles > 8 && !test_mode) begin
      longint deadline;
      if (ctrl_enabled && model.ctrl_register[0] && !hpu_power_req && !stale_power_ok && hpu_power_ok == 0) begin
        deadline = ctrl_answered;
        if (power_ok_fell + 3 > deadline)
          deadline = power_ok_fell + 3;
        if (power_req_fell > deadline)
          deadline = power_req_fell;
        if (core_run_cycles - 8 > 0 && cycle_now - core_run_cycles + 8 > deadline)
          deadline = cycle_now - core_run_cycles + 8;
        if (cycle_now > deadline + 8)
          fail($sformatf("hpu_power_req still low %0d cycles after HPU_ENABLE and a low hpu_power_ok",
                         cycle_now - deadline));
      end
      if (!ctrl_enabled && !model.ctrl_register[0] && hpu_power_req && cycle_now > ctrl_answered + 16 && ctrl_answered > 0)
        fail("hpu_power_req still high 16 cycles after HPU_ENABLE = 0 was written");
      if (hpu_power_req && !hpu_power_ok && regulator_fault && power_ok_fell > power_ok_rose
          && cycle_now > power_ok_fell + 3 + 16 && power_req_fell < power_ok_fell)
        fail("hpu_power_req still high 16 cycles after hpu_power_ok fell");
    end

    // Supply model
    power_ok_level_cycles++;
    if (power_ok_level_cycles >= 3) begin
      if (!hpu_power_ok && hpu_power_req && !regulator_fault) begin
        regulator_count++;
        if (regulator_count >= regulator_up_delay) begin
          hpu_power_ok <= 1;
          power_ok_rose = cycle_now + 1;
          power_ok_level_cycles = 0;
          regulator_count = 0;
        end
      end
      else if (hpu_power_ok && (!hpu_power_req || regulator_fault)) begin
        regulator_count++;
        if (regulator_count >= (regulator_fault ? 1 : regulator_down_delay)) begin
          hpu_power_ok <= 0;
          power_ok_fell = cycle_now + 1;
          power_ok_level_cycles = 0;
          regulator_count = 0;
        end
      end
      else
        regulator_count = 0;
    end
  endtask

  // WATCHDOG IN TIME
  initial begin
    #(1ms);
    $display("ERROR watchdog in time");
    $display("BENCH FAIL");
    $finish;
  end

  // SMALL HELPERS
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic logic [31:0] line_field(longint unsigned line);
    return 32'(line << 6);
  endfunction

  function automatic bit cores_idle();
    for (int c = 0; c < CORES; c++)
      if (!cores[c].idle())
        return 0;
    return 1;
  endfunction

  task automatic wait_cores_idle(int limit, string where);
    int waited;
    waited = 0;
    while (!cores_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!cores_idle()) begin
      for (int c = 0; c < CORES; c++)
        if (!cores[c].idle())
          fail($sformatf("%s: core %0d still has %0d requests to send and %0d without response", where, c,
                         cores[c].waiting_words(), cores[c].pending_count()));
    end
  endtask

  task automatic wait_dma_idle(int limit, string where);
    int waited;
    waited = 0;
    while ((dma.outstanding() != 0 || dma_req_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (dma.outstanding() != 0 || dma_req_valid)
      fail($sformatf("%s: %0d DMA requests still outstanding", where, dma.outstanding()));
  endtask

  task automatic set_core_style(int ready_percent, int gap_percent);
    for (int c = 0; c < CORES; c++)
      cores[c].set_style(ready_percent, gap_percent);
  endtask

  // Exactly the expected responses, and one a cycle from response first on
  task automatic check_back_to_back(int c, int expected, int first, string what);
    if (cores[c].history_size() != expected) begin
      fail($sformatf("core %0d: %0d responses %s, expected %0d", c, cores[c].history_size(), what, expected));
      return;
    end
    for (int i = first; i < expected; i++)
      if (cores[c].history_entry(i).responded != cores[c].history_entry(i - 1).responded + 1) begin
        fail($sformatf("core %0d: gap of %0d cycles before word address %h %s", c,
                       cores[c].history_entry(i).responded - cores[c].history_entry(i - 1).responded,
                       cores[c].history_entry(i).address, what));
        return;
      end
  endtask

  task automatic clear_histories(bit record);
    for (int c = 0; c < CORES; c++)
      cores[c].start_history(record);
  endtask

  // REGISTER ACCESS
  function automatic string response_name(logic [1:0] response);
    case (response)
      2'b00: return "OKAY";
      2'b10: return "SLVERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  // expect_response: 0 OKAY, 2 SLVERR, -1 as the register map gives, -2 either. A row names the access in
  // the message of a wrong response.
  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int expect_response,
                           output logic [1:0] response, output int status, input string row = "");
    int changed;
    int old_snapshot;
    int expected;
    int my_overlaps;
    int my_resets;
    axi_result_t result;
    expected = model.write_register(address, data, strobe, cycle_now, changed, old_snapshot);
    if (expect_response != -1)
      expected = expect_response;
    my_overlaps = axi_overlaps;
    my_resets = reset_events;
    if (axi_in_flight > 0)
      axi_overlaps++;
    axi_in_flight++;
    u_axi.write(address, data, strobe, result);
    axi_in_flight--;
    if (axi_in_flight > 0)
      axi_overlaps++;
    response = result.response;
    status = result.status;
    last_write = result;
    if (status == 0) begin
      model.write_answered(old_snapshot, result.answered);
      if (address[11:2] == 10'h001 && strobe[0] && my_resets == reset_events) begin
        ctrl_answered = result.answered;
        ctrl_enabled = data[0];
      end
      if (my_resets == reset_events) begin
        if (expected != -2 && response != 2'(expected)) begin
          if (row != "")
            fail($sformatf("%s: response %s, expected %s", row, response_name(response),
                           response_name(2'(expected))));
          else
            fail($sformatf("write of %h with %h strobe %b: response %b, expected %b", address, data, strobe,
                           response, 2'(expected)));
        end
        if (my_overlaps == axi_overlaps && result.latency > 8)
          fail($sformatf("write of %h answered %0d axi_clk_out cycles after its last handshake", address,
                         result.latency));
      end
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int status, output longint accepted_at, output longint answered_at);
    int my_overlaps;
    int my_resets;
    axi_result_t result;
    my_overlaps = axi_overlaps;
    my_resets = reset_events;
    if (axi_in_flight > 0)
      axi_overlaps++;
    axi_in_flight++;
    u_axi.read(address, result);
    axi_in_flight--;
    if (axi_in_flight > 0)
      axi_overlaps++;
    data = result.data;
    response = result.response;
    status = result.status;
    last_read = result;
    accepted_at = result.accepted;
    answered_at = result.answered;
    if (status == 0 && my_resets == reset_events && my_overlaps == axi_overlaps && result.latency > 8)
      fail($sformatf("read of %h answered %0d axi_clk_out cycles after its handshake", address, result.latency));
    if (status == 0 && response == 2'b10 && data != 0)
      fail($sformatf("read of %h: SLVERR with data %h", address, data));
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    int status;
    reg_write(address, data, 4'hf, -1, response, status);
    if (status != 0)
      fail($sformatf("write of %h cancelled", address));
  endtask

  // Read and compare with the register model (STATUS and INVALIDATE compare their fixed fields only). A label
  // names the access in the messages, and busy, where given, is the INVAL_BUSY that STATUS must show with the
  // domain on.
  task automatic read_check(logic [11:0] address, input string what = "", input int busy = -1);
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] response;
    int status;
    int expected_response;
    longint accepted_at;
    longint answered_at;
    if (what == "")
      what = $sformatf("read of %h", address);
    expected_response = model.read_register(address, expected);
    reg_read(address, data, response, status, accepted_at, answered_at);
    if (status != 0) begin
      fail($sformatf("%s: read cancelled", what));
      return;
    end
    if (response != 2'(expected_response))
      fail($sformatf("%s: response %s, expected %s", what, response_name(response),
                     response_name(2'(expected_response))));
    if (address[11:2] == 10'h002) begin
      check_status_fields(data);
      if (busy >= 0 && data[2:0] != {busy[0], 2'b01})
        fail($sformatf("%s: reads %h, expected HPU_ON 1, POWER_BUSY 0, INVAL_BUSY %0d", what, data, busy));
    end
    else if (data != expected)
      fail($sformatf("%s: reads %h, expected %h", what, data, expected));
  endtask

  function automatic void check_status_fields(logic [31:0] data);
    if (data[31:14] != 0 || data[7:3] != 0)
      fail($sformatf("STATUS %h has bits set outside its fields", data));
    if (!data[0] && !data[1] && data[13:8] != 0)
      fail($sformatf("STATUS %h: CLUSTER_IDLE set with the partitions off", data));
    if (data[0] && data[1])
      fail($sformatf("STATUS %h: HPU_ON and POWER_BUSY both set", data));
  endfunction

  task automatic read_status(output logic [31:0] data, output longint answered_at);
    logic [1:0] response;
    int status;
    longint accepted_at;
    reg_read(12'h008, data, response, status, accepted_at, answered_at);
    if (status != 0)
      data = 0;
    else begin
      if (response != 2'b00)
        fail($sformatf("STATUS read: response %b", response));
      check_status_fields(data);
    end
  endtask

  // INVALIDATION
  task automatic invalidate(int region, bit wait_done);
    logic [1:0] response;
    int status;
    longint written;
    written = cycle_now;
    reg_write(12'h00c, 32'(region), 4'h1, inval_outstanding ? -2 : 0, response, status);
    if (status == 0 && response == 2'b00) begin
      if (inval_outstanding)
        fail("INVALIDATE accepted while the previous one was busy");
      inval_outstanding = 1;
      inval_region = region;
      inval_written = written;
      model.invalidation_written(written);
    end
    if (wait_done)
      wait_inval_done(4000);
  endtask

  // Without refill traffic an invalidation completes within 64 cycles of its write's response
  task automatic invalidate_quiet(int region);
    logic [31:0] value;
    longint answered_at;
    invalidate(region, 0);
    while (cycle_now < last_write.answered + 64)
      @(posedge clk);
    read_status(value, answered_at);
    if (value[2])
      fail($sformatf("INVAL_BUSY still set 64 cycles after the INVALIDATE of region %0d without traffic", region));
    wait_inval_done(4000);
  endtask

  task automatic wait_inval_done(int limit);
    logic [31:0] value;
    longint answered_at;
    longint give_up;
    if (!inval_outstanding)
      return;
    give_up = cycle_now + limit;
    forever begin
      read_status(value, answered_at);
      if (!value[2])
        break;
      if (cycle_now > give_up) begin
        fail($sformatf("INVAL_BUSY still set %0d cycles after INVALIDATE of region %0d", limit, inval_region));
        break;
      end
    end
    model.invalidation_done(inval_region, inval_written, answered_at);
    inval_outstanding = 0;
  endtask

  // Driver's way to install or move a region
  task automatic install_region(int region, longint unsigned base, longint unsigned limit,
                                longint unsigned host_line, bit with_invalidate);
    logic [11:0] block;
    block = 12'h100 + 12'(region * 32);
    write_ok(block + 12'h010, 0);
    write_ok(block + 12'h000, line_field(base));
    write_ok(block + 12'h004, line_field(limit));
    write_ok(block + 12'h008, 32'(host_line << 6));
    write_ok(block + 12'h00c, 32'(host_line >> 26));
    write_ok(block + 12'h010, 1);
    if (with_invalidate)
      invalidate(region, 1);
  endtask

  // POWER
  task automatic power_up(bit wait_on, bit strict);
    logic [31:0] value;
    longint answered_at;
    longint give_up;
    write_ok(12'h004, 1);
    if (!wait_on)
      return;
    give_up = cycle_now + 3000;
    forever begin
      read_status(value, answered_at);
      if (value[0])
        break;
      if (cycle_now > give_up) begin
        fail($sformatf("HPU_ON not set 3000 cycles after HPU_ENABLE (STATUS %h)", value));
        break;
      end
    end
    if (strict && answered_at > power_ok_rose + 64 + 40 && power_ok_rose > ctrl_answered)
      fail($sformatf("HPU_ON read 1 only %0d cycles after hpu_power_ok rose", answered_at - power_ok_rose));
  endtask

  task automatic wait_power_off(int limit);
    logic [31:0] value;
    longint answered_at;
    longint give_up;
    give_up = cycle_now + limit;
    forever begin
      read_status(value, answered_at);
      if (!value[0] && !value[1])
        break;
      if (cycle_now > give_up) begin
        fail($sformatf("domain not off %0d cycles after HPU_ENABLE = 0 (STATUS %h)", limit, value));
        break;
      end
    end
    model.powered_off(answered_at);
  endtask

  task automatic power_down(bit wait_off);
    write_ok(12'h004, 0);
    if (wait_off)
      wait_power_off(3000);
  endtask

  // RESETS
  // rst_n falls and rises a quarter period after a rising edge, as an asynchronous input would.
  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    reset_fell = cycle_now;
    reset_events++;
    model.reset_registers(cycle_now);
    inval_outstanding = 0;
    ctrl_answered = 0;
    ctrl_enabled = 0;
    repeat (cycles)
      @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    last_reset_rise = cycle_now;
  endtask

  // 0 read address taken, 1 write data taken, 2 write address taken, 3 write presented,
  // 4 write address and data taken
  task automatic wait_axi_edge(int what);
    int unsigned count;
    case (what)
      0: begin
        count = u_axi.ar_handshakes;
        wait (u_axi.ar_handshakes != count);
      end
      1: begin
        count = u_axi.w_handshakes;
        wait (u_axi.w_handshakes != count);
      end
      2: begin
        count = u_axi.aw_handshakes;
        wait (u_axi.aw_handshakes != count);
      end
      4:
        wait (u_axi.write_answer_phase);
      default:
        wait (u_axi.write_active);
    endcase
  endtask

  task automatic axi_reset(int axi_cycles);
    @(posedge axi_clk_out);
    #(period_ns / 4.0);
    rst_axi_n = 0;
    write_accepted_at_axi_reset = u_axi.write_answer_phase;
    reset_events++;
    repeat (axi_cycles)
      @(posedge axi_clk_out);
    #(period_ns / 4.0);
    rst_axi_n = 1;
  endtask

  task automatic check_reset_values();
    read_check(12'h000);
    read_check(12'h004);
    begin
      logic [31:0] value;
      longint answered_at;
      read_status(value, answered_at);
      if (value != 0)
        fail($sformatf("STATUS %h after rst_n, expected 0", value));
    end
    for (int r = 0; r < REGIONS; r += 5)
      for (int f = 0; f < 5; f++)
        read_check(12'h100 + 12'(32 * r + 4 * f));
  endtask

  // Both resets at the start, longer than their minimum. rst_n is high for the first cycles so that
  // its synchronized fall sets the divider phase also in a four-state simulation.
  task automatic start_bench();
    wait_cycles(6);
    #(period_ns / 4.0);
    rst_n = 0;
    rst_axi_n = 0;
    wait_cycles(40);
    #(period_ns / 4.0);
    rst_axi_n = 1;
    rst_n = 1;
    model.reset_registers(cycle_now);
    live = 1;
    wait_cycles(12);
  endtask

  // ADDRESS MAP OF THE RUNS
  localparam longint unsigned WORK_BASE = 26'h004000;
  localparam longint unsigned WORK_LIMIT = 26'h00ffff;
  localparam longint unsigned WORK_HOST = 58'h000_0000_0bff_fc00;

  function automatic longint unsigned cluster_block(int cluster);
    return WORK_BASE + 128 * cluster;
  endfunction

  function automatic longint unsigned cold_block(int cluster, int block);
    return 26'h008000 + 26'h000800 * cluster + 128 * block;
  endfunction

  // Random handler program over the lines [first, first + span): straight runs, short loops and
  // branches both ways.
  task automatic push_random_program(int core, longint unsigned first, int span, int length);
    logic [29:0] pc;
    int issued;
    pc = word_address(first + random_range(0, span - 1), random_range(0, 15));
    issued = 0;
    while (issued < length) begin
      int kind;
      int run;
      kind = random_range(0, 9);
      if (kind < 4) begin
        run = random_range(4, 40);
        for (int i = 0; i < run; i++) begin
          cores[core].push_word(pc);
          pc++;
        end
        issued += run;
      end
      else if (kind < 7) begin
        logic [29:0] top;
        int passes;
        top = pc + 30'(random_range(3, 40));
        passes = random_range(2, 5);
        for (int p = 0; p < passes; p++)
          cores[core].push_run(pc, top);
        issued += passes * int'(top - pc + 1);
        pc = top + 1;
      end
      else begin
        pc = word_address(first + random_range(0, span - 1), random_range(0, 15));
        cores[core].push_word(pc);
        issued++;
        pc++;
      end
      if (pc[29:4] >= first + span || pc[29:4] < first)
        pc = word_address(first, random_range(0, 15));
    end
  endtask

  // MAIN
  initial begin
    wait (started);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("TEST %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    start_bench();
    case (test_name)
      "workload":   run_workload();
      "latency":    run_latency();
      "loop2":      run_loops(2);
      "loop3":      run_loops(3);
      "inval":      run_inval();
      "errors":     run_errors();
      "replace":    run_replace();
      "reset_core": run_reset_core();
      "reset_axi":  run_reset_axi();
      "reset_both": run_reset_both();
      "power":      run_power();
      "random":     run_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    logic [31:0] value;
    longint answered_at;
    for (int c = 0; c < CORES; c++)
      cores[c].clear_stream();
    wait_cores_idle(4000, "end of run");
    wait_dma_idle(4000, "end of run");
    if (inval_outstanding)
      wait_inval_done(4000);
    wait_cycles(40);
    begin
      longint give_up;
      give_up = cycle_now + 1000;
      do
        read_status(value, answered_at);
      while (value[0] && value[13:8] != 6'h3f && cycle_now < give_up);
    end
    if (value[0] && value[13:8] != 6'h3f)
      fail($sformatf("STATUS %h 1000 cycles after the end of the run: a partition is not idle", value));
    if (value[2])
      fail($sformatf("STATUS %h at the end of the run: INVAL_BUSY", value));
    $display("CHECKS %0d fetch responses checked, %0d DMA requests, %0d errors", check_count,
             dma.request_total, error_count);
    if (check_count == 0 && test_name != "reset_both")
      fail("no fetch response was checked");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // COMMON SET-UP
  task automatic setup_work_region();
    install_region(0, WORK_BASE, WORK_LIMIT, WORK_HOST, 0);
    power_up(1, 1);
  endtask

  // WORKLOAD
  // Per cluster and phase, three units run resident code (two straight-line streams and a three-line
  // loop) in lockstep from one cycle, while the fourth streams cold code and keeps refills coming.
  // Every unit takes every role once over the four phases.
  task automatic run_workload();
    int role[CORES];
    real lowest;
    int lowest_core;
    int lowest_phase;
    longint window_cycle;
    realtime window_time;
    longint peak_from;
    longint peak_to;
    lowest = 2.0;
    lowest_core = -1;
    lowest_phase = -1;
    watchdog_cycles = 60000;
    setup_work_region();
    dma.latency_min = 10;
    dma.latency_max = 30;
    dma.gap_percent = 5;
    dma.beat_gap_percent = 5;
    dma.ready_percent = 90;
    set_core_style(100, 0);

    // Cold pass over the resident lines
    for (int c = 0; c < CORES; c++) begin
      longint unsigned block;
      block = cluster_block(c / 4);
      case (c % 4)
        0: cores[c].push_lines(block, 40);
        1: cores[c].push_lines(block + 41, 40);
        2: cores[c].push_lines(block + 82, 3);
        default: ;
      endcase
    end
    wait_cores_idle(8000, "workload warm-up");

    for (int phase = 0; phase < 4; phase++) begin
      // Lead-in: each unit enters its role's code so that the window starts on line-buffer hits
      for (int c = 0; c < CORES; c++) begin
        longint unsigned block;
        role[c] = (c % 4 + c / 4 + phase) % 4;
        block = cluster_block(c / 4);
        case (role[c])
          0: cores[c].push_lines(block, 2);
          1: cores[c].push_lines(block + 41, 2);
          2: for (int p = 0; p < 3; p++)
               cores[c].push_lines(block + 82, 3);
          default: ;
        endcase
      end
      wait_cores_idle(4000, "workload lead-in");
      wait_cycles(64);

      // Window
      clear_histories(1);
      window_cycle = cycle_now;
      window_time = $realtime;
      for (int c = 0; c < CORES; c++) begin
        longint unsigned block;
        block = cluster_block(c / 4);
        case (role[c])
          0: cores[c].push_lines(block + 2, 38);
          1: cores[c].push_lines(block + 43, 38);
          2: for (int p = 0; p < 13; p++)
               cores[c].push_lines(block + 82, 3);
          default: begin
            cores[c].push_lines(cold_block(c / 4, 2 * phase) + 86, 40);
            cores[c].push_lines(cold_block(c / 4, 2 * phase + 1) + 86, 40);
          end
        endcase
      end
      wait_cycles(700);
      peak_from = 0;
      peak_to = cycle_now;
      for (int c = 0; c < CORES; c++) begin
        int count;
        real ipc;
        if (role[c] == 3)
          continue;
        count = 0;
        if (cores[c].history_size() > 0) begin
          longint first;
          first = cores[c].history_entry(0).responded + 16;
          for (int i = 0; i < cores[c].history_size(); i++)
            if (cores[c].history_entry(i).responded >= first && cores[c].history_entry(i).responded < first + 560)
              count++;
          peak_from = first > peak_from ? first : peak_from;
          peak_to = first + 560 < peak_to ? first + 560 : peak_to;
        end
        ipc = count / 560.0;
        if (ipc < lowest) begin
          lowest = ipc;
          lowest_core = c;
          lowest_phase = phase;
        end
      end
      // Power is taken over the first phase's counted cycles, in which all 24 cores run while the cold
      // streams keep refills coming.
      if (phase == 0) begin
        if (peak_to <= peak_from)
          fail("workload: no counted cycles in the first phase");
        $display("FIGURE peak_from_ns %0.3f", window_time + (peak_from - window_cycle) * period_ns);
        $display("FIGURE peak_to_ns %0.3f", window_time + (peak_to - window_cycle) * period_ns);
      end
      for (int c = 0; c < CORES; c++)
        if (role[c] == 3)
          cores[c].clear_stream();
      wait_cores_idle(4000, "workload phase end");
      clear_histories(0);
    end
    $display("FIGURE sustained_ipc %0.3f", lowest);
    if (lowest < 1.0)
      fail($sformatf("sustained_ipc %0.3f below 1.0 (core %0d in phase %0d)", lowest, lowest_core, lowest_phase));
  endtask

  // LATENCY
  task automatic measure_single(int core, logic [29:0] address, output int latency);
    fetch_record_t entry;
    cores[core].start_history(1);
    cores[core].push_word(address);
    wait_cores_idle(2000, "latency sample");
    if (cores[core].history_size() != 1) begin
      latency = 99;
      fail("latency sample lost");
    end
    else begin
      entry = cores[core].history_entry(0);
      latency = int'(entry.responded - entry.accepted) + 1;
    end
    cores[core].start_history(0);
  endtask

  task automatic run_latency();
    int core;
    int sample;
    int lb_worst;
    int bank_worst;
    longint unsigned x;
    longint unsigned y;
    watchdog_cycles = 40000;
    setup_work_region();
    dma.latency_min = 10;
    dma.latency_max = 20;
    set_core_style(100, 0);
    core = 5;
    lb_worst = 0;
    bank_worst = 0;
    x = cluster_block(1);
    y = cluster_block(1) + 64;

    // Lines X..X+7 into the banks, then Y..Y+3 so that X leaves the line buffers
    cores[core].push_lines(x, 8);
    cores[core].push_lines(y, 4);
    wait_cores_idle(4000, "latency warm-up");
    wait_cycles(60);

    for (int i = 0; i < 4; i++) begin
      measure_single(core, word_address(y + 3, 2 + 3 * i), sample);
      if (sample > lb_worst)
        lb_worst = sample;
      wait_cycles(20);
    end
    for (int i = 0; i < 4; i++) begin
      measure_single(core, word_address(x + 2 * i, 5), sample);
      if (sample > bank_worst)
        bank_worst = sample;
      wait_cycles(60);
      measure_single(core, word_address(y + 3, 0), sample);
      wait_cycles(60);
    end

    // The same on each unit of partition 0, one after the other, with the bank hit on each row
    for (int unit = 0; unit < 4; unit++) begin
      longint unsigned unit_x;
      longint unsigned unit_y;
      unit_x = cluster_block(0) + 16 * unit;
      unit_y = cluster_block(0) + 64 + 8 * unit;
      cores[unit].push_lines(unit_x, 8);
      cores[unit].push_lines(unit_y, 4);
      wait_cores_idle(4000, "latency warm-up");
      wait_cycles(60);
      for (int i = 0; i < 4; i++) begin
        measure_single(unit, word_address(unit_y + 3, 1 + 4 * i), sample);
        if (sample > lb_worst)
          lb_worst = sample;
        wait_cycles(20);
      end
      for (int i = 0; i < 4; i++) begin
        measure_single(unit, word_address(unit_x + 2 * i, 4 * i + (unit + i) % 4), sample);
        if (sample > bank_worst)
          bank_worst = sample;
        wait_cycles(60);
        measure_single(unit, word_address(unit_y + 3, 0), sample);
        wait_cycles(60);
      end
    end
    $display("FIGURE lb_hit_cycles %0d", lb_worst);
    $display("FIGURE bank_hit_cycles %0d", bank_worst);
    if (lb_worst > 3)
      fail($sformatf("line-buffer hit took %0d cycles, specified 3", lb_worst));
    if (bank_worst > 7)
      fail($sformatf("bank hit took %0d cycles, specified 7", bank_worst));

    // A branch just after a prefetch starts: the unit enters line P+1, which starts the prefetch of
    // P+3, and a few words later branches to a resident line in another bank.
    for (int delay = 0; delay < 4; delay++)
      for (int cold = 0; cold < 2; cold++) begin
        longint unsigned p;
        longint unsigned q;
        logic [29:0] target;
        int latency;
        int index;
        if (!cold) begin
          // P..P+3 resident, the unit elsewhere; the target's bank is not the prefetch's
          p = x;
          q = y + 1;
          cores[core].push_lines(p, 4);
          cores[core].push_lines(y + 2, 2);
        end
        else begin
          // P cold, so the prefetch of P+3 is a refill; the target shares a bank with P only
          p = cold_block(1, 1 + delay) + 8;
          q = y;
        end
        wait_cores_idle(4000, "branch set-up");
        wait_cycles(60);
        // P, then a pause so that P+1 and P+2 are in the line buffers before the unit enters P+1
        cores[core].start_history(1);
        cores[core].push_line(p, 0, 15);
        wait_cores_idle(4000, "branch set-up");
        wait_cycles(60);
        cores[core].push_line(p + 1, 0, delay);
        target = word_address(q, 7);
        cores[core].push_word(target);
        cores[core].push_run(target + 1, target + 4);
        wait_cores_idle(4000, "branch after prefetch");
        index = 17 + delay;
        if (cores[core].history_size() > index && cores[core].history_entry(index).address == target) begin
          fetch_record_t entry;
          fetch_record_t previous;
          longint start;
          // Responses come in order, so the branch cannot be answered before the word ahead of it
          entry = cores[core].history_entry(index);
          previous = cores[core].history_entry(index - 1);
          start = entry.accepted;
          if (previous.responded - 2 > start)
            start = previous.responded - 2;
          latency = int'(entry.responded - start) + 1;
          if (latency > 7)
            fail($sformatf("branch %0d words after a %s prefetch started took %0d cycles, a bank hit takes 7 (branch to %h accepted %0d answered %0d, word ahead answered %0d)",
                           delay, cold ? "refill" : "bank", latency, target, entry.accepted, entry.responded,
                           previous.responded));
        end
        else
          fail("branch after prefetch: responses missing");
        cores[core].start_history(0);
        wait_cycles(100);
      end

    // Branch into the bank of a prefetch that has just started, with all line buffers in use. The
    // unit holds P, P+1 and P+2, enters P+1, which starts the bank-hit prefetch of P+3, and after
    // 1 to 10 words branches to Q in the bank of P+3. The sweep puts the branch's demand from
    // before the prefetch's tag compare to after its first row, with 1 and 2 cycles after the
    // prefetch start among them. Q is read whole, so a row of P+3 in Q's line buffer shows.
    begin
      longint unsigned q;
      int checks_before;
      q = y + 3;
      checks_before = check_count;
      for (int words = 0; words < 10; words++) begin
        cores[core].push_line(x, 0, 15);
        wait_cores_idle(4000, "branch into a prefetch's bank set-up");
        wait_cycles(40);
        cores[core].push_line(x + 1, 0, words);
        cores[core].push_line(q, 0, 15);
        wait_cores_idle(4000, "branch into a prefetch's bank");
        wait_cycles(40);
      end
      $display("NOTE latency: branch to a line in the bank of a starting prefetch, 1 to 10 words into the line, %0d responses checked",
               check_count - checks_before);
    end

    // A backward branch to a line that the unit has not just left marks no loop. A unit reads the
    // resident lines A+3 to A+5, branches back to A and runs straight on to A+7, which comes at one
    // instruction a cycle from A+1 on, with A+6 and A+7 prefetched. One unit of each partition at
    // a time, so that the banks see no other unit.
    for (int unit = 0; unit < 4; unit++) begin
      for (int c = unit; c < CORES; c += 4)
        for (int l = 0; l < 10; l++)
          cores[c].push_word(word_address(26'h00a000 + 16 * c + l, 0));
      wait_cores_idle(4000, "branch back set-up");
      wait_cycles(40);
      clear_histories(1);
      for (int c = unit; c < CORES; c += 4) begin
        cores[c].push_lines(26'h00a000 + 16 * c + 3, 3);
        cores[c].push_lines(26'h00a000 + 16 * c, 8);
      end
      wait_cores_idle(4000, "branch back to an older line");
      for (int c = unit; c < CORES; c += 4)
        check_back_to_back(c, 176, 64, "after a backward branch to a line not recently left");
      clear_histories(0);
    end
  endtask

  // LOOPS
  // Every core runs its own loop on cold code, with response ready held high, and must return one
  // instruction a cycle from the third pass on.
  task automatic run_loops(int lines);
    int third_pass[CORES];
    watchdog_cycles = 40000;
    setup_work_region();
    dma.latency_min = 8;
    dma.latency_max = 40;
    set_core_style(100, 0);
    clear_histories(1);
    for (int c = 0; c < CORES; c++) begin
      longint unsigned base;
      logic [29:0] first;
      logic [29:0] last;
      int kind;
      base = cold_block(c / 4, 0) + 8 * (c % 4);
      kind = c % 6;
      if (lines == 2) begin
        // Two-line loops, aligned and not
        first = word_address(base, kind == 0 ? 0 : 2 * kind + 1);
        last = word_address(base + 1, kind == 0 ? 15 : 15 - kind);
        for (int p = 0; p < 7; p++) begin
          if (p == 2)
            third_pass[c] = cores[c].waiting_words();
          cores[c].push_run(first, last);
        end
      end
      else if (kind < 3) begin
        // Three-line loops, aligned and not
        first = word_address(base, kind == 0 ? 0 : 4 * kind);
        last = word_address(base + 2, kind == 0 ? 15 : 15 - 3 * kind);
        for (int p = 0; p < 7; p++) begin
          if (p == 2)
            third_pass[c] = cores[c].waiting_words();
          cores[c].push_run(first, last);
        end
      end
      else begin
        // Three-line loop with an inner loop in its middle or last line
        longint unsigned inner;
        inner = kind == 5 ? base + 2 : base + 1;
        for (int p = 0; p < 7; p++) begin
          if (p == 2)
            third_pass[c] = cores[c].waiting_words();
          cores[c].push_line(base, 0, 15);
          if (inner == base + 1) begin
            cores[c].push_line(base + 1, 0, 11);
            for (int i = 0; i < 2; i++)
              cores[c].push_line(base + 1, 3, 11);
            cores[c].push_line(base + 1, 12, 15);
            cores[c].push_line(base + 2, 0, 15);
          end
          else begin
            cores[c].push_line(base + 1, 0, 15);
            cores[c].push_line(base + 2, 0, 9);
            for (int i = 0; i < 3; i++)
              cores[c].push_line(base + 2, 1, 9);
            cores[c].push_line(base + 2, 10, 15);
          end
        end
      end
      // Leave the loop forward, so that the range is dropped and prefetch resumes
      cores[c].push_lines(base + 3, 2);
    end
    wait_cores_idle(20000, "loops");
    for (int c = 0; c < CORES; c++) begin
      int end_index;
      end_index = cores[c].history_size() - 32;
      for (int i = third_pass[c] + 1; i < end_index; i++) begin
        fetch_record_t now_entry;
        fetch_record_t last_entry;
        now_entry = cores[c].history_entry(i);
        last_entry = cores[c].history_entry(i - 1);
        if (now_entry.responded != last_entry.responded + 1) begin
          fail($sformatf("core %0d: %0d-line loop gap of %0d cycles before word address %h (response %0d, third pass from %0d)",
                         c, lines, now_entry.responded - last_entry.responded, now_entry.address, i, third_pass[c]));
          break;
        end
      end
    end
    clear_histories(0);
    run_loop_entries(lines);
  endtask

  // LOOPS ENTERED FROM ABOVE
  // One core in each partition, the others idle. Before the loop the stream either calls a two-line
  // helper far above the loop and returns to its head, or jumps from the head over four lines and
  // back, so the branch back to the head comes from a line above it.
  localparam longint unsigned HELPER_BASE = 26'h068000;
  localparam longint unsigned HELPER_HOST = 58'h2_8000_0000;
  localparam int LOOP_ENTRY_PASSES = 60;

  task automatic run_loop_entries(int lines);
    int third_pass[CORES];
    int active[$];
    install_region(1, HELPER_BASE, HELPER_BASE + 255, HELPER_HOST, 0);
    for (int entry = 0; entry < 2; entry++) begin
      active = {};
      clear_histories(1);
      for (int k = 0; k < 6; k++) begin
        int c;
        longint unsigned head;
        longint unsigned helper;
        c = 4 * k + (k + entry) % 4;
        active.push_back(c);
        head = cold_block(k, 2 + entry);
        helper = HELPER_BASE + 16 * k;
        if (entry == 0) begin
          cores[c].push_line(head, 0, 15);
          for (int p = 0; p < 8; p++)
            cores[c].push_run(word_address(helper, 2), word_address(helper + 1, 11));
        end
        else begin
          cores[c].push_line(head, 0, 9);
          cores[c].push_line(head + 5, 2, 6);
        end
        for (int p = 0; p < LOOP_ENTRY_PASSES; p++) begin
          if (p == 2)
            third_pass[c] = cores[c].waiting_words();
          cores[c].push_run(word_address(head, 0), word_address(head + lines - 1, 15));
        end
        cores[c].push_lines(head + 8, 2);
      end
      wait_cores_idle(20000, "loops entered from above");
      foreach (active[n]) begin
        int c;
        int first_index;
        int last_index;
        longint cycles;
        int gaps;
        c = active[n];
        first_index = third_pass[c];
        last_index = cores[c].history_size() - 33;
        cycles = cores[c].history_entry(last_index).responded - cores[c].history_entry(first_index).responded + 1;
        gaps = 0;
        for (int i = first_index + 1; i <= last_index; i++)
          if (cores[c].history_entry(i).responded != cores[c].history_entry(i - 1).responded + 1)
            gaps++;
        $display("LOOP ENTRY core %0d %s, %0d-line loop: %0d instructions in %0d cycles from the third pass",
                 c, entry == 0 ? "call from the head" : "jump over code", lines,
                 last_index - first_index + 1, cycles);
        if (gaps != 0)
          fail($sformatf("core %0d: %0d-line loop entered by a %s runs %0d instructions in %0d cycles from the third pass",
                         c, lines, entry == 0 ? "call from the head" : "jump over code",
                         last_index - first_index + 1, cycles));
      end
      clear_histories(0);
    end
  endtask

  // INVALIDATION
  localparam longint unsigned INVAL_BASE = 26'h020000;

  function automatic longint unsigned inval_host(int version);
    return 58'h1_0000_0000 + 58'h10_0000 * version;
  endfunction

  localparam longint unsigned HIT_BASE = 26'h024000;

  function automatic longint unsigned hit_host(int version);
    return 58'h1_8000_0000 + 58'h10_0000 * version;
  endfunction

  task automatic run_inval();
    logic [1:0] response;
    int status;
    watchdog_cycles = 60000;
    install_region(3, INVAL_BASE, INVAL_BASE + 255, inval_host(0), 0);
    power_up(1, 1);
    dma.latency_min = 10;
    dma.latency_max = 60;
    dma.gap_percent = 0;
    dma.beat_gap_percent = 0;
    dma.ready_percent = 100;
    set_core_style(60, 5);

    // INVALIDATE with lines held in the beat buffer: responses are held back, then released in a burst
    // at a different offset from the write in each round.
    for (int round = 0; round < 8; round++) begin
      for (int c = 0; c < CORES; c++) begin
        cores[c].clear_stream();
        for (int p = 0; p < 3; p++)
          cores[c].push_lines(INVAL_BASE + 8 * c, 4);
      end
      dma.hold = 1;
      wait_cycles(80);
      write_ok(12'h100 + 12'(3 * 32) + 12'h008, 32'(inval_host(round + 1) << 6));
      fork
        invalidate(3, 1);
        begin
          wait_cycles(2 * round);
          dma.hold = 0;
        end
      join
      wait_cycles(200);
    end
    for (int c = 0; c < CORES; c++)
      cores[c].clear_stream();
    wait_cores_idle(4000, "inval rounds");
    dma.hold = 0;
    $display("INFO beat buffer full with a beat waiting in %0d cycles", beat_buffer_full_cycles);
    if (beat_buffer_full_cycles == 0)
      fail("the beat buffer never filled, so no INVALIDATE met lines held in it");

    // Two units on one line, the second after the refill's first row has gone to the partition: it
    // waits for the line and looks up the tag again, with no second DMA request.
    set_core_style(100, 0);
    dma.latency_min = 30;
    dma.latency_max = 30;
    for (int offset = 0; offset < 16; offset++) begin
      longint unsigned line;
      longint unsigned host;
      int first_core;
      int second_core;
      int earlier;
      line = INVAL_BASE + 192 + 4 * offset;
      host = model.current_host(line);
      first_core = 8 + offset % 4;
      second_core = 8 + (offset + 1) % 4;
      earlier = dma.requests_for(host, 2);
      cores[first_core].push_line(line, 0, 0);
      while (dma.requests_for(host, 2) == earlier)
        @(posedge clk);
      while (!dma.first_beat_taken.exists(host))
        @(posedge clk);
      wait_cycles(offset / 2);
      cores[second_core].push_line(line, 5, 7);
      wait_cores_idle(2000, "second unit on a line in refill");
      if (dma.requests_for(host, 2) != earlier + 1)
        fail($sformatf("line %h: %0d DMA requests from one partition for two units, expected 1", line,
                       dma.requests_for(host, 2) - earlier));
    end

    // A second INVALIDATE right behind the first, with refills ahead of it, gets SLVERR while the
    // first is busy.
    begin
      int refused;
      longint second_written;
      refused = 0;
      dma.latency_min = 5;
      dma.latency_max = 20;
      for (int round = 0; round < 6; round++) begin
        for (int c = 0; c < CORES; c++)
          cores[c].push_lines(INVAL_BASE + 8 * c, 4);
        wait_cycles(40);
        invalidate(3, 0);
        second_written = cycle_now;
        reg_write(12'h00c, 32'd3, 4'h1, -2, response, status);
        if (status == 0 && response == 2'b10)
          refused++;
        else if (status == 0 && response == 2'b00) begin
          inval_outstanding = 1;
          inval_written = second_written;
          model.invalidation_written(second_written);
        end
        wait_inval_done(4000);
      end
      if (refused == 0)
        fail("no INVALIDATE written while INVAL_BUSY was refused with SLVERR");
    end

    // INVALIDATE against bank hits. Every unit streams lines of region 13 that are in the banks
    // but not in its line buffers, so that it makes a bank transfer for each line and prefetch.
    // The stream starts 0 to 39 cycles after the INVALIDATE write, which moves the command's
    // arrival over the tag compare, the first rows and the region capture of these transfers in
    // every partition. The region is moved to new host data before each write, so a line that
    // outlives the command returns wrong data when the unit fetches it again afterwards.
    begin
      int checks_before;
      set_core_style(100, 0);
      dma.latency_min = 8;
      dma.latency_max = 16;
      u_axi.order_random = 0;
      u_axi.ready_percent = 100;
      install_region(13, HIT_BASE, HIT_BASE + 511, hit_host(0), 1);
      checks_before = check_count;
      for (int start = 0; start < 40; start++) begin
        // Lines into the banks, then other lines into the line buffers
        for (int c = 0; c < CORES; c++) begin
          cores[c].push_lines(HIT_BASE + 16 * c, 4);
          for (int l = 0; l < 3; l++)
            cores[c].push_word(word_address(INVAL_BASE + 8 * c + l, 0));
        end
        wait_cores_idle(4000, "bank hit set-up");
        wait_cycles(40);
        write_ok(12'h100 + 12'(13 * 32) + 12'h008, 32'(hit_host(start + 1) << 6));
        fork
          invalidate(13, 0);
          begin
            wait_cycles(start);
            for (int c = 0; c < CORES; c++) begin
              cores[c].push_line(HIT_BASE + 16 * c, 0, 15);
              cores[c].push_line(HIT_BASE + 16 * c + 1, 0, 7);
            end
          end
        join
        wait_inval_done(4000);
        wait_cores_idle(4000, "bank hits against INVALIDATE");

        // Fetched after INVAL_BUSY cleared, the prefetched lines first
        for (int c = 0; c < CORES; c++) begin
          cores[c].push_line(HIT_BASE + 16 * c + 2, 0, 15);
          cores[c].push_line(HIT_BASE + 16 * c + 3, 0, 15);
          cores[c].push_line(HIT_BASE + 16 * c + 1, 0, 3);
          cores[c].push_line(HIT_BASE + 16 * c, 0, 3);
        end
        wait_cores_idle(4000, "after INVALIDATE against bank hits");
      end
      u_axi.order_random = 1;
      u_axi.ready_percent = 80;
      $display("NOTE inval: 40 stream starts, 0 to 39 cycles after the INVALIDATE write, 24 units streaming bank hits, %0d responses checked",
               check_count - checks_before);
    end

    sweep_partitions();
  endtask

  // FULL PARTITION SWEEP
  // Region 14 holds 256 lines, two for every set of every bank, so it fills a partition exactly.
  // Their line addresses have every bit from 9 up set. With exactly two lines to a set, none of
  // them may leave the banks, and each is refilled once after each INVALIDATE of region 14 and
  // never after one of another region. The last two lines are only prefetched, never demanded,
  // so that no prefetch leaves the region.
  localparam longint unsigned SWEEP_BASE = 26'h3fffe00;

  function automatic longint unsigned sweep_host(int version);
    return 58'h2f0_0000_0000 + 58'h100_0000 * version;
  endfunction

  // Sweep order: sets 0 to 15 of every bank with both their lines first, so that each of these
  // sets is full while the set 16 above it is still empty.
  function automatic longint unsigned sweep_line(int index);
    int offset;
    if (index < 64)
      offset = index;
    else if (index < 128)
      offset = index + 64;
    else if (index < 192)
      offset = index - 64;
    else
      offset = index;
    return SWEEP_BASE + longint'(offset);
  endfunction

  // One word of each line of sweep indices [first, last], split into four runs, one a unit, in every
  // partition. With together set, every unit reads the whole range, unit u starting u lines later.
  task automatic sweep_read(int first, int last, int word, bit together);
    int share;
    share = (last - first + 1) / 4;
    for (int c = 0; c < CORES; c++) begin
      int unit;
      unit = c % 4;
      if (together) begin
        for (int i = first; i <= last; i++)
          sweep_push(c, first + (i - first + unit) % (last - first + 1), word);
      end
      else
        for (int i = first + unit * share; i < first + (unit + 1) * share; i++)
          sweep_push(c, i, word);
    end
  endtask

  task automatic sweep_push(int core, int index, int word);
    if (sweep_line(index) < SWEEP_BASE + 254)
      cores[core].push_word(word_address(sweep_line(index), word));
  endtask

  // Every sweep line must have had exactly 'expected' DMA requests from each partition since
  // request index 'from'.
  task automatic sweep_check_requests(string phase, int from, int expected, longint unsigned host);
    int count[longint unsigned];
    int wrong;
    for (int i = from; i < dma.requests.size(); i++) begin
      longint unsigned key;
      key = (dma.requests[i].host << 3) | longint'(dma.requests[i].id / 4);
      if (count.exists(key))
        count[key]++;
      else
        count[key] = 1;
    end
    wrong = 0;
    for (int c = 0; c < CLUSTERS; c++)
      for (int l = 0; l < 256; l++) begin
        longint unsigned key;
        int seen;
        key = ((host + longint'(l)) << 3) | longint'(c);
        seen = count.exists(key) ? count[key] : 0;
        if (seen != expected) begin
          if (wrong < 4) begin
            string cycles;
            cycles = "";
            for (int i = from; i < dma.requests.size(); i++)
              if (dma.requests[i].host == host + longint'(l) && dma.requests[i].id / 4 == c)
                cycles = {cycles, $sformatf(" %0d", dma.requests[i].cycle)};
            fail($sformatf("%s: line %h had %0d DMA requests from partition %0d, expected %0d (cycles%s)", phase,
                           SWEEP_BASE + longint'(l), seen, c, expected, cycles));
          end
          wrong++;
        end
      end
    if (wrong > 0)
      fail($sformatf("%s: %0d lines of region 14 with a wrong DMA request count", phase, wrong));
  endtask

  task automatic sweep_partitions();
    int from;
    int checks_before;
    checks_before = check_count;
    set_core_style(100, 0);
    dma.latency_min = 8;
    dma.latency_max = 24;

    // Empty banks, then region 14 over the sweep lines
    invalidate_quiet(3);
    invalidate_quiet(13);
    install_region(14, SWEEP_BASE, SWEEP_BASE + 255, sweep_host(0), 0);

    // Fill: sets 0 to 15 first, then 16 to 31
    from = dma.requests.size();
    sweep_read(0, 127, 0, 0);
    wait_cores_idle(8000, "sweep fill");
    sweep_read(128, 255, 0, 0);
    wait_cores_idle(8000, "sweep fill");
    wait_dma_idle(4000, "sweep fill");
    wait_cycles(40);
    sweep_check_requests("sweep fill", from, 1, sweep_host(0));

    // Everything resident: read again, and straight-line code at one instruction a cycle
    from = dma.requests.size();
    sweep_read(0, 255, 9, 0);
    wait_cores_idle(8000, "sweep reread");
    clear_histories(1);
    for (int c = 0; c < CORES; c++)
      cores[c].push_lines(SWEEP_BASE + 64 * (c % 4) + 8 * (c / 4), 5);
    wait_cores_idle(4000, "sweep straight-line code");
    for (int c = 0; c < CORES; c++)
      check_back_to_back(c, 80, 17, "of resident straight-line sweep code");
    clear_histories(0);
    wait_cycles(40);
    sweep_check_requests("sweep reread", from, 0, sweep_host(0));

    // INVALIDATE of another region keeps every line
    invalidate_quiet(5);
    from = dma.requests.size();
    sweep_read(0, 255, 3, 0);
    wait_cores_idle(8000, "sweep after another region's INVALIDATE");
    wait_cycles(40);
    sweep_check_requests("sweep after INVALIDATE of region 5", from, 0, sweep_host(0));

    // Region 14 moved and invalidated: every line comes again, once, from the new host data, with
    // the four units of a partition on the same lines. The units start to prefetch again as soon as
    // the command has cleared their line buffers.
    write_ok(12'h100 + 12'(14 * 32) + 12'h008, 32'(sweep_host(1) << 6));
    write_ok(12'h100 + 12'(14 * 32) + 12'h00c, 32'(sweep_host(1) >> 26));
    from = dma.requests.size();
    invalidate_quiet(14);
    sweep_read(0, 255, 12, 1);
    wait_cores_idle(20000, "sweep after INVALIDATE of region 14");
    wait_dma_idle(4000, "sweep after INVALIDATE of region 14");
    wait_cycles(40);
    sweep_check_requests("sweep after INVALIDATE of region 14", from, 1, sweep_host(1));
    $display("NOTE inval: full partition sweep of region 14, %0d responses checked", check_count - checks_before);
  endtask

  // ERRORS
  task automatic run_errors();
    logic [1:0] response;
    int status;
    watchdog_cycles = 60000;
    dma.latency_min = 8;
    dma.latency_max = 30;
    set_core_style(100, 0);
    install_region(1, 26'h030000, 26'h030007, 58'h2_0000_0000, 0);
    install_region(4, 26'h031000, 26'h031003, 58'h2_0010_0000, 0);
    install_region(6, 26'h033000, 26'h033001, 58'h2_0030_0000, 0);
    install_region(7, 26'h034000, 26'h0340ff, 58'h3_ffff_ff80, 0);
    power_up(1, 1);

    // Fetch to a region's end, with prefetch past it
    cores[0].push_lines(26'h030000, 8);
    cores[1].push_lines(26'h031000, 4);
    wait_cores_idle(4000, "region end");
    wait_cycles(200);

    // Next region installed and invalidated, and next region installed alone
    install_region(2, 26'h030008, 26'h03000f, 58'h2_0001_0000, 1);
    install_region(5, 26'h031004, 26'h03100f, 58'h2_0011_0000, 0);
    wait_cycles(200);
    cores[0].push_lines(26'h030008, 4);
    cores[1].push_lines(26'h031004, 4);
    wait_cores_idle(4000, "after install");

    // Demand fetch in no region, then across a region's end
    cores[2].push_line(26'h032000, 0, 3);
    cores[3].push_lines(26'h033000, 3);
    cores[3].push_line(26'h033000, 0, 3);
    wait_cores_idle(4000, "demand in no region");
    if (cores[2].error_responses != 4)
      fail($sformatf("demand fetches in no region: %0d errors, expected 4", cores[2].error_responses));
    if (cores[3].error_responses != 16)
      fail($sformatf("fetch across a region's end: %0d errors, expected 16", cores[3].error_responses));
    wait_dma_idle(4000, "before a quiet INVALIDATE");
    wait_cycles(100);
    install_region(8, 26'h032000, 26'h032003, 58'h2_0020_0000, 0);
    invalidate_quiet(8);
    cores[2].push_line(26'h032000, 0, 3);
    wait_cores_idle(4000, "demand after install");

    // DMA errors on beat 0, beat 1 and both, reached by demand and by prefetch
    dma.inject_error(model.current_host(26'h034010), 1);
    dma.inject_error(model.current_host(26'h034011), 2);
    dma.inject_error(model.current_host(26'h034012), 3);
    cores[4].push_lines(26'h03400e, 6);
    cores[12].push_line(26'h034011, 0, 15);
    cores[20].push_line(26'h034012, 4, 9);
    wait_cores_idle(4000, "DMA errors");
    if (cores[4].error_responses != 48 || cores[12].error_responses != 16 || cores[20].error_responses != 6)
      fail($sformatf("DMA error lines: %0d, %0d and %0d errors, expected 48, 16 and 6",
                     cores[4].error_responses, cores[12].error_responses, cores[20].error_responses));
    dma.inject_error(model.current_host(26'h034021), 3);
    dma.inject_error(model.current_host(26'h034022), 1);
    cores[5].push_lines(26'h03401f, 2);
    wait_cores_idle(4000, "prefetch of DMA error lines");
    for (int l = 'h10; l <= 'h12; l++)
      dma.inject_error(model.current_host(26'h034000 + l), 0);
    dma.inject_error(model.current_host(26'h034021), 0);
    dma.inject_error(model.current_host(26'h034022), 0);
    wait_cycles(200);
    begin
      int errors_before;
      errors_before = cores[4].error_responses + cores[5].error_responses;
      cores[4].push_lines(26'h034010, 3);
      cores[5].push_lines(26'h034021, 2);
      wait_cores_idle(4000, "after DMA errors");
      if (cores[4].error_responses + cores[5].error_responses != errors_before)
        fail("error reported for a line whose DMA error was cleared");
    end

    // Register error responses and strobes
    begin
      logic [11:0] unmapped[8];
      unmapped = '{12'h010, 12'h0fc, 12'h114, 12'h118, 12'h11c, 12'h2f4, 12'h300, 12'hffc};
      for (int i = 0; i < 8; i++) begin
        read_check(unmapped[i]);
        reg_write(unmapped[i], 32'hffff_ffff, 4'hf, 2, response, status);
      end
    end
    reg_write(12'h000, 32'h1234_5678, 4'hf, 2, response, status);
    reg_write(12'h008, 32'hffff_ffff, 4'hf, 2, response, status);
    read_check(12'h000);
    read_check(12'h00c);
    reg_write(12'h004, 32'h0, 4'he, 0, response, status);
    read_check(12'h004);
    reg_write(12'h00c, 32'h1, 4'he, 0, response, status);
    begin
      logic [31:0] value;
      longint answered_at;
      read_status(value, answered_at);
      if (value[2])
        fail("INVALIDATE with wstrb[0] = 0 started an invalidation");
    end
    reg_write(12'h280, 32'hdead_beef, 4'b0101, 0, response, status);
    read_check(12'h280);
    reg_write(12'h281, 32'h0102_0304, 4'b1000, 0, response, status);
    read_check(12'h280);
    reg_write(12'h290, 32'hffff_ffff, 4'hf, 0, response, status);
    read_check(12'h290);
    reg_write(12'h288, 32'hffff_ffff, 4'hf, 0, response, status);
    read_check(12'h28a);
    reg_write(12'h28c, 32'h8765_4321, 4'b0110, 0, response, status);
    read_check(12'h28c);
    reg_write(12'h290, 32'h0, 4'hf, 0, response, status);
    write_rules();

    // Second INVALIDATE while the first is busy
    begin
      int refused;
      longint second_written;
      refused = 0;
      for (int round = 0; round < 4; round++) begin
        cores[6].push_lines(26'h034040 + 8 * round, 4);
        cores[14].push_lines(26'h034080 + 8 * round, 4);
        wait_cycles(10 + 5 * round);
        invalidate(7, 0);
        second_written = cycle_now;
        reg_write(12'h00c, 32'd7, 4'h1, -2, response, status);
        if (status == 0 && response == 2'b10)
          refused++;
        else if (status == 0 && response == 2'b00) begin
          inval_outstanding = 1;
          inval_written = second_written;
          model.invalidation_written(second_written);
        end
        wait_inval_done(4000);
        wait_cores_idle(4000, "double INVALIDATE");
      end
      if (refused == 0)
        fail("no INVALIDATE written while INVAL_BUSY was refused with SLVERR");
    end

    // No-region error refills behind a busy spine. Core 8 starts a refill whose beat 1 the DMA
    // fabric holds back, so the west spine stops in the middle of that line. Eleven units of
    // clusters 0 to 2 then miss in lines of no region, whose error refills wait behind it. The
    // driver installs region 12 over those lines and writes INVALIDATE, and beat 1 is released 0
    // to 11 cycles after the write's response. The sweep moves the spine's next line boundary from
    // inside the drop window to after the command waits for it. The error refills were not sent
    // when the write was accepted, so they are dropped and every unit gets its instructions.
    begin
      int errors_before;
      int checks_before;
      longint give_up;
      dma.latency_min = 8;
      dma.latency_max = 8;
      dma.gap_percent = 0;
      dma.beat_gap_percent = 0;
      dma.ready_percent = 100;
      checks_before = check_count;
      for (int release_at = 0; release_at < 12; release_at++) begin
        longint unsigned blocker;
        longint unsigned target;
        longint unsigned blocker_host;
        blocker = 26'h0340c0 + 4 * release_at;
        target = 26'h038000 + 32 * release_at;
        blocker_host = model.current_host(blocker);
        errors_before = 0;
        for (int c = 0; c < 12; c++)
          errors_before += cores[c].error_responses;

        dma.hold_beat_host = longint'(blocker_host);
        cores[8].push_word(word_address(blocker, 0));
        give_up = cycle_now + 2000;
        while (!dma.first_beat_taken.exists(blocker_host) && cycle_now < give_up)
          @(posedge clk);
        if (!dma.first_beat_taken.exists(blocker_host))
          fail($sformatf("no DMA response for line %h, so the spine was not held", blocker));
        wait_cycles(16);
        for (int c = 0; c < 12; c++)
          if (c != 8)
            cores[c].push_line(target + c, 0, 3);
        wait_cycles(40);

        install_region(12, target, target + 31, 58'h4_0000_0000 + 58'h1000 * release_at, 0);
        invalidate(12, 0);
        wait_cycles(release_at);
        dma.hold_beat_host = -1;
        wait_inval_done(4000);
        wait_cores_idle(4000, "error refills behind a held spine");
        for (int c = 0; c < 12; c++)
          errors_before -= cores[c].error_responses;
        if (errors_before != 0)
          fail($sformatf("%0d error responses for no-region misses whose error refills were held over INVALIDATE (release %0d cycles after the write)",
                         -errors_before, release_at));

        // Fetched after INVAL_BUSY cleared, by the same and by other units
        for (int c = 0; c < 12; c++) begin
          cores[c].push_line(target + c, 0, 15);
          cores[c].push_line(target + (c + 5) % 12, 8, 11);
        end
        wait_cores_idle(4000, "after error refills behind a held spine");
      end
      $display("NOTE errors: 12 releases of a held spine, 0 to 11 cycles after the INVALIDATE response, 11 no-region misses behind each, %0d responses checked",
               check_count - checks_before);
    end

    // Demand fetches of lines that a prefetch found in no region. Every unit reads up to the last
    // line E of region 10, so that E+1 and E+2 are prefetched and end in error, and then demands
    // them. Runs of 1 to 6 lines before E put the error entries into every line buffer.
    install_region(10, 26'h03b000, 26'h03b03f, 58'h6_0000_0000, 0);
    for (int lines = 1; lines <= 6; lines++) begin
      int errors_before[CORES];
      for (int c = 0; c < CORES; c++) begin
        errors_before[c] = cores[c].error_responses;
        cores[c].push_lines(26'h03b040 - lines, lines);
      end
      wait_cores_idle(4000, "reading up to a region's end");
      wait_cycles(60);
      for (int c = 0; c < CORES; c++) begin
        cores[c].push_line(26'h03b040, 0, 3);
        cores[c].push_line(26'h03b041, 0, 0);
      end
      wait_cores_idle(4000, "demand after a prefetch in no region");
      for (int c = 0; c < CORES; c++)
        if (cores[c].error_responses - errors_before[c] != 5)
          fail($sformatf("core %0d: %0d errors for 5 demand fetches past a region's end after a run of %0d lines",
                         c, cores[c].error_responses - errors_before[c], lines));
    end

    // Prefetched lines in DMA error, fetched once the error is gone, with a demand refill between:
    // X and X+1 are prefetched and fail, X+1 is then demanded and refilled, and the backward branch
    // to X must fetch X again rather than report the old error. Runs of 1 to 3 lines before X move
    // the entries.
    dma.latency_min = 8;
    dma.latency_max = 20;
    install_region(11, 26'h03c000, 26'h03c0ff, 58'h6_1000_0000, 0);
    for (int lines = 1; lines <= 3; lines++) begin
      int errors_before;
      errors_before = 0;
      for (int unit = 0; unit < 4; unit++)
        for (int l = 0; l < 2; l++)
          dma.inject_error(model.current_host(26'h03c004 + 64 * (lines - 1) + 8 * unit + l), 3);
      for (int c = 0; c < CORES; c++) begin
        errors_before += cores[c].error_responses;
        cores[c].push_lines(26'h03c004 + 64 * (lines - 1) + 8 * (c % 4) - lines, lines);
      end
      wait_cores_idle(4000, "prefetch of DMA error lines");
      wait_dma_idle(4000, "prefetch of DMA error lines");
      wait_cycles(200);
      for (int unit = 0; unit < 4; unit++)
        for (int l = 0; l < 2; l++)
          dma.inject_error(model.current_host(26'h03c004 + 64 * (lines - 1) + 8 * unit + l), 0);
      for (int c = 0; c < CORES; c++) begin
        cores[c].push_line(26'h03c004 + 64 * (lines - 1) + 8 * (c % 4) + 1, 0, 0);
        cores[c].push_line(26'h03c004 + 64 * (lines - 1) + 8 * (c % 4), 0, 3);
      end
      wait_cores_idle(4000, "demand after a prefetch in DMA error");
      for (int c = 0; c < CORES; c++)
        errors_before -= cores[c].error_responses;
      if (errors_before != 0)
        fail($sformatf("%0d error responses for prefetched lines whose DMA error was gone (run of %0d lines)",
                       -errors_before, lines));
    end

    // Beat 0 in DMA error on a line of every unit at once, so that the error lines pass through
    // every miss slot of every partition. Each word is a demand fetch of its own and answers with
    // an error, rows 2 and 3 included.
    begin
      int errors_before[CORES];
      for (int c = 0; c < CORES; c++) begin
        dma.inject_error(model.current_host(26'h03c0a0 + c), 1);
        errors_before[c] = cores[c].error_responses;
        cores[c].push_word(word_address(26'h03c0a0 + c, 0));
        cores[c].push_word(word_address(26'h03c0a0 + c, 1));
        cores[c].push_word(word_address(26'h03c0a0 + c, 8));
        cores[c].push_word(word_address(26'h03c0a0 + c, 13));
      end
      wait_cores_idle(4000, "beat 0 in error in every slot");
      for (int c = 0; c < CORES; c++) begin
        dma.inject_error(model.current_host(26'h03c0a0 + c), 0);
        if (cores[c].error_responses - errors_before[c] != 4)
          fail($sformatf("core %0d: %0d errors for 4 demand fetches of a line with beat 0 in error", c,
                         cores[c].error_responses - errors_before[c]));
      end
    end

    // Straight-line code up to the last word of the address space
    end_of_address_space();
    merged_demand_errors();
    merged_demand_errors_slot_3();

    // An entry with REGION_VALID clear maps nothing. Each entry in turn gets a range of its own with
    // VALID clear, and a demand fetch there answers with an error and makes no DMA request.
    for (int r = 0; r < REGIONS; r++) begin
      logic [11:0] block;
      longint unsigned target;
      int errors_before;
      int requests_before;
      block = 12'h100 + 12'(r * 32);
      target = 26'h03d000 + 4 * r;
      write_ok(block + 12'h010, 0);
      write_ok(block + 12'h000, line_field(target));
      write_ok(block + 12'h004, line_field(target));
      write_ok(block + 12'h008, 32'(58'h7_0000_0000 << 6));
      errors_before = cores[(5 * r) % CORES].error_responses;
      requests_before = dma.requests.size();
      cores[(5 * r) % CORES].push_word(word_address(target, 0));
      wait_cores_idle(2000, "fetch in a region with VALID clear");
      if (cores[(5 * r) % CORES].error_responses != errors_before + 1)
        fail($sformatf("fetch in region %0d with REGION_VALID clear did not answer with an error", r));
      if (dma.requests_for(58'h7_0000_0000, -1, requests_before) != 0)
        fail($sformatf("fetch in region %0d with REGION_VALID clear made a DMA request", r));
    end
  endtask

  // WRITE RULES
  // Every row of the table of write rules and error responses, with INVAL_BUSY clear and then held set.
  // Core 8 misses in region 7 and the DMA fabric holds back beat 1 of that line, so the west spine stops
  // in the middle of a line and the invalidation of region 14 cannot complete until the beat is released.
  // Region 15 takes the writes of the RW rows, and its base stays above its limit, so it maps nothing.
  // Each INVALIDATE that must be ignored names a region with a line resident in u_cluster_4, and that
  // line must still hit once INVAL_BUSY has cleared.
  localparam logic [11:0] RULE_BLOCK = 12'h100 + 12'(15 * 32);
  localparam longint unsigned RULE_BLOCKER = 26'h0340f4;
  localparam int RULE_CORE = 16;
  localparam int RULE_REGION = 14;
  localparam longint unsigned RULE_LINE = 26'h036008;

  function automatic string register_name(logic [11:0] address);
    string field;
    address[1:0] = 2'b00;
    case (address)
      12'h000: return "ID";
      12'h004: return "CTRL";
      12'h008: return "STATUS";
      12'h00c: return "INVALIDATE";
      default: ;
    endcase
    if (address < 12'h100 || address >= 12'h300 || address[4:2] > 4)
      return $sformatf("0x%03h outside the table", address);
    case (address[4:2])
      0: field = "REGION_BASE";
      1: field = "REGION_LIMIT";
      2: field = "REGION_HOST_LO";
      3: field = "REGION_HOST_HI";
      default: field = "REGION_VALID";
    endcase
    return $sformatf("%s[%0d]", field, (address - 12'h100) >> 5);
  endfunction

  function automatic bit is_region_register(logic [11:0] address);
    return address >= 12'h100 && address < 12'h300 && address[4:2] <= 4;
  endfunction

  // One write row, then the written register, CTRL, STATUS and fields of regions 0 and 15 read back
  task automatic rule_write(string row, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            bit busy_after);
    logic [1:0] response;
    int status;
    longint written;
    logic [11:0] read_back[$];
    written = cycle_now;
    reg_write(address, data, strobe, -1, response, status, row);
    if (status != 0) begin
      fail($sformatf("%s: write cancelled", row));
      return;
    end

    // An accepted invalidation is followed as invalidate() does
    if (address[11:2] == 10'h003 && strobe[0] && response == 2'b00) begin
      inval_outstanding = 1;
      inval_region = data[3:0];
      inval_written = written;
      model.invalidation_written(written);
    end

    read_back = {12'h004, 12'h008, 12'h100, RULE_BLOCK, RULE_BLOCK + 12'h010};
    if (is_region_register(address) && address != RULE_BLOCK && address != RULE_BLOCK + 12'h010)
      read_back.push_front(address);
    foreach (read_back[i])
      read_check(read_back[i], $sformatf("%s: %s afterwards", row, register_name(read_back[i])), busy_after);
  endtask

  // Rows of one INVAL_BUSY state, all but the INVALIDATE that starts an invalidation
  task automatic rule_rows(bit busy, int ignored_region[3]);
    string held;
    logic [11:0] outside[5];
    held = $sformatf("INVAL_BUSY=%0d", busy);
    outside = '{12'h010, 12'h0fc, RULE_BLOCK + 12'h014, 12'h300, 12'hffc};

    // Reads
    for (int a = 0; a < 16; a += 4)
      read_check(12'(a), $sformatf("write rules: read of %s, %s", register_name(12'(a)), held), busy);
    for (int f = 0; f < 5; f++)
      read_check(RULE_BLOCK + 12'(4 * f),
                 $sformatf("write rules: read of %s, %s", register_name(RULE_BLOCK + 12'(4 * f)), held), busy);
    foreach (outside[i])
      read_check(outside[i], $sformatf("write rules: read of %s, %s", register_name(outside[i]), held), busy);

    // RW registers, lane by lane
    rule_write($sformatf("write rules: %s, wstrb=%b, %s", register_name(RULE_BLOCK), busy ? 4'b1010 : 4'b0101,
                         held), RULE_BLOCK, busy ? 32'h1234_5678 : 32'hdead_beef, busy ? 4'b1010 : 4'b0101, busy);
    rule_write($sformatf("write rules: %s, wstrb=%b, %s", register_name(RULE_BLOCK + 12'h00c),
                         busy ? 4'b1001 : 4'b0110, held),
               RULE_BLOCK + 12'h00c, busy ? 32'hffff_ffff : 32'h8765_4321, busy ? 4'b1001 : 4'b0110, busy);
    rule_write($sformatf("write rules: %s, wstrb=1110, %s", register_name(RULE_BLOCK + 12'h010), held),
               RULE_BLOCK + 12'h010, busy ? 32'h0 : 32'hffff_ffff, 4'b1110, busy);
    rule_write($sformatf("write rules: %s, wstrb=0001, %s", register_name(RULE_BLOCK + 12'h010), held),
               RULE_BLOCK + 12'h010, busy ? 32'h0 : 32'hffff_ffff, 4'b0001, busy);
    rule_write($sformatf("write rules: CTRL, wstrb=1111, %s", held), 12'h004, 32'hffff_ffff, 4'hf, busy);

    // CTRL and INVALIDATE without lane 0
    rule_write($sformatf("write rules: CTRL, wstrb[0]=0, %s", held), 12'h004, 32'h0, 4'b1110, busy);
    rule_write($sformatf("write rules: INVALIDATE, wstrb[0]=0, %s", held), 12'h00c, 32'(ignored_region[busy]),
               4'b1110, busy);
    if (busy)
      rule_write("write rules: INVALIDATE, wstrb[0]=1, INVAL_BUSY=1", 12'h00c, 32'(ignored_region[2]), 4'hf, 1);

    // Read-only registers and offsets outside the table
    rule_write($sformatf("write rules: write of ID, %s", held), 12'h000, 32'h1234_5678, 4'hf, busy);
    rule_write($sformatf("write rules: write of STATUS, %s", held), 12'h008, busy ? 32'h0 : 32'hffff_ffff, 4'hf,
               busy);
    foreach (outside[i])
      rule_write($sformatf("write rules: write of %s, %s", register_name(outside[i]), held), outside[i],
                 32'hffff_ffff, 4'hf, busy);
  endtask

  task automatic write_rules();
    int ignored_region[3];
    longint unsigned ignored_line[3];
    string ignored_row[3];
    int requests_from;
    longint unsigned blocker_host;
    longint give_up;
    longint held_from;
    longint held_cycles;
    logic [31:0] value;
    longint answered_at;
    ignored_region = '{4, 1, 2};
    ignored_line = '{26'h031000, 26'h030004, 26'h03000c};
    ignored_row = '{"write rules: INVALIDATE, wstrb[0]=0, INVAL_BUSY=0",
                    "write rules: INVALIDATE, wstrb[0]=0, INVAL_BUSY=1",
                    "write rules: INVALIDATE, wstrb[0]=1, INVAL_BUSY=1"};

    // Resident lines in four sets of u_cluster_4
    install_region(RULE_REGION, 26'h036000, 26'h03600f, 58'h7_4000_0000, 0);
    for (int i = 0; i < 3; i++)
      cores[RULE_CORE].push_word(word_address(ignored_line[i], 0));
    cores[RULE_CORE].push_word(word_address(RULE_LINE, 0));
    wait_cores_idle(2000, "write rules: resident lines");
    wait_dma_idle(2000, "write rules: resident lines");
    wait_cycles(40);
    requests_from = dma.requests.size();

    // West spine held in the middle of a line
    blocker_host = model.current_host(RULE_BLOCKER);
    dma.hold_beat_host = longint'(blocker_host);
    cores[8].push_word(word_address(RULE_BLOCKER, 0));
    give_up = cycle_now + 2000;
    while (!dma.first_beat_taken.exists(blocker_host) && cycle_now < give_up)
      @(posedge clk);
    if (!dma.first_beat_taken.exists(blocker_host))
      fail($sformatf("write rules: no DMA response for line %h, so the spine was not held", RULE_BLOCKER));
    wait_cycles(16);

    rule_rows(0, ignored_region);
    rule_write("write rules: INVALIDATE, wstrb[0]=1, INVAL_BUSY=0", 12'h00c, 32'(RULE_REGION), 4'b0001, 1);
    held_from = cycle_now;
    read_status(value, answered_at);
    if (!value[2])
      fail("write rules: INVAL_BUSY not held set after the INVALIDATE, so the rows with INVAL_BUSY=1 were not run");
    else begin
      model.invalidation_held(1);
      rule_rows(1, ignored_region);
      model.invalidation_held(0);
    end
    held_cycles = cycle_now - held_from;
    dma.hold_beat_host = -1;
    wait_inval_done(4000);
    wait_cores_idle(4000, "write rules: spine released");

    // Only region 14 lost its lines
    for (int i = 0; i < 3; i++)
      cores[RULE_CORE].push_word(word_address(ignored_line[i], 1));
    cores[RULE_CORE].push_word(word_address(RULE_LINE, 1));
    wait_cores_idle(2000, "write rules: lines fetched again");
    for (int i = 0; i < 3; i++)
      if (dma.requests_for(model.current_host(ignored_line[i]), RULE_CORE / 4, requests_from) != 0)
        fail($sformatf("%s: line %h of region %0d missed again in u_cluster_4, so the write started an invalidation",
                       ignored_row[i], ignored_line[i], ignored_region[i]));
    if (dma.requests_for(model.current_host(RULE_LINE), RULE_CORE / 4, requests_from) == 0)
      fail($sformatf("write rules: INVALIDATE, wstrb[0]=1, INVAL_BUSY=0: line %h of region %0d still hit in u_cluster_4 after INVAL_BUSY cleared",
                     RULE_LINE, RULE_REGION));
    write_ok(RULE_BLOCK + 12'h010, 0);
    $display("NOTE errors: write rules walked with INVAL_BUSY clear and with INVAL_BUSY held set for %0d cycles",
             held_cycles);
  endtask

  // END OF THE ADDRESS SPACE
  // Region 3 holds the last 256 lines and region 9 maps lines 0 and 1, so a prefetch that wrapped
  // past line 3ffffff would show as a DMA request for region 9. Lines 0 and 1 belong to set 0 of
  // banks 0 and 1, which hold two lines of region 3 each, so a way taken for a wrapped prefetch
  // shows when those lines are read again. Partitions 3 to 5 run with region 9 cleared, where a
  // wrapped prefetch would take its way for an error refill and make no DMA request.
  localparam longint unsigned LAST_BASE = 26'h3ffff00;
  localparam longint unsigned LAST_LINE = 26'h3ffffff;
  localparam longint unsigned LAST_HOST = 58'h5_2000_0000;
  localparam longint unsigned LOW_HOST = 58'h5_3000_0000;

  task automatic end_of_address_space();
    longint unsigned resident[4];
    int from[CLUSTERS];
    int low_from;
    int errors_before[CORES];
    resident = '{LAST_BASE, LAST_BASE + 128, LAST_BASE + 1, LAST_BASE + 129};
    dma.latency_min = 8;
    dma.latency_max = 30;
    install_region(3, LAST_BASE, LAST_LINE, LAST_HOST, 0);
    install_region(9, 26'h0000000, 26'h0000001, LOW_HOST, 0);
    for (int half = 0; half < 2; half++) begin
      int first;
      first = 3 * half;
      if (half == 1)
        write_ok(12'h100 + 12'(9 * 32) + 12'h010, 0);
      low_from = dma.requests.size();

      // Both ways of set 0 in banks 0 and 1
      for (int i = 0; i < 4; i++) begin
        for (int p = first; p < first + 3; p++)
          cores[4 * p + (p + 1) % 4].push_word(word_address(resident[i], 0));
        wait_cores_idle(2000, "lines of set 0 below the end of the address space");
        wait_dma_idle(2000, "lines of set 0 below the end of the address space");
        wait_cycles(20);
      end
      for (int p = first; p < first + 3; p++) begin
        from[p] = dma.requests.size();
        for (int i = 0; i < 4; i++)
          cores[4 * p + (p + 2) % 4].push_word(word_address(resident[i], 3));
      end
      wait_cores_idle(2000, "lines of set 0 read again");
      wait_cycles(40);
      for (int p = first; p < first + 3; p++)
        for (int i = 0; i < 4; i++)
          if (dma.requests_for(LAST_HOST + (resident[i] - LAST_BASE), p, from[p]) != 0)
            fail($sformatf("partition %0d: line %h left set 0 before the end of the address space was read",
                           p, resident[i]));

      // Straight to the last word, into a loop over the last two lines, or to the end of the line
      // before the last with responses held back
      for (int p = first; p < first + 3; p++) begin
        int c;
        c = 4 * p + p % 4;
        errors_before[c] = cores[c].error_responses;
        case (p % 3)
          0: cores[c].push_lines(LAST_LINE - 3, 4);
          1: begin
            cores[c].push_line(LAST_LINE - 4, 5, 15);
            cores[c].push_lines(LAST_LINE - 3, 4);
            for (int pass = 0; pass < 2; pass++)
              cores[c].push_lines(LAST_LINE - 1, 2);
          end
          default: begin
            cores[c].set_style(50, 20);
            cores[c].push_lines(LAST_LINE - 3, 3);
          end
        endcase
      end
      wait_cores_idle(2000, "end of the address space");
      wait_cycles(100);
      wait_dma_idle(2000, "end of the address space");
      set_core_style(100, 0);
      for (int p = first; p < first + 3; p++) begin
        int c;
        c = 4 * p + p % 4;
        if (cores[c].error_responses != errors_before[c])
          fail($sformatf("core %0d: %0d error responses up to the end of the address space", c,
                         cores[c].error_responses - errors_before[c]));
      end
      for (int l = 0; l < 2; l++)
        if (dma.requests_for(LOW_HOST + longint'(l), -1, low_from) != 0)
          fail($sformatf("line %0d fetched after straight-line code at the end of the address space", l));

      // Set 0 still holds its four lines
      for (int p = first; p < first + 3; p++)
        for (int i = 0; i < 4; i++)
          cores[4 * p + (p + 3) % 4].push_word(word_address(resident[i], 7));
      wait_cores_idle(2000, "lines of set 0 after the end of the address space");
      wait_cycles(40);
      for (int p = first; p < first + 3; p++)
        for (int i = 0; i < 4; i++)
          if (dma.requests_for(LAST_HOST + (resident[i] - LAST_BASE), p, from[p]) != 0)
            fail($sformatf("partition %0d: line %h left set 0 after straight-line code at the end of the address space",
                           p, resident[i]));
    end
  endtask

  // TWO DEMANDS OF ONE LINE IN DMA ERROR
  // The last line of the address space has no line to prefetch after it, so each partition makes
  // only the misses below. Unit A demands the line, and unit B of the same partition demands it 0
  // to 5 cycles later, long before a row of it can arrive. B joins A's miss slot, so the partition
  // makes one DMA request and both demands answer with an error. Round 0 has A alone, so that the
  // last transfer on each refill port before a merge is of the slot that the merge joins.
  task automatic merged_demand_errors();
    longint unsigned host;
    int latency_min;
    int latency_max;
    latency_min = dma.latency_min;
    latency_max = dma.latency_max;
    dma.latency_min = 12;
    dma.latency_max = 30;

    // Every unit leaves the last lines first, so that no prefetch fetches them again after the
    // INVALIDATE
    for (int c = 0; c < CORES; c++)
      cores[c].push_word(word_address(26'h03c0c0 + c, 0));
    wait_cores_idle(2000, "before two demands of a line in DMA error");
    wait_dma_idle(2000, "before two demands of a line in DMA error");
    wait_cycles(40);
    invalidate_quiet(3);
    host = model.current_host(LAST_LINE);
    dma.inject_error(host, 3);
    for (int round = 0; round < 4; round++) begin
      int from;
      int errors_before[CORES];
      wait_dma_idle(2000, "before two demands of a line in DMA error");
      wait_cycles(40);
      from = dma.requests.size();
      for (int c = 0; c < CORES; c++)
        errors_before[c] = cores[c].error_responses;

      // A in every partition, then B after its delay
      for (int p = 0; p < CLUSTERS; p++)
        cores[4 * p + round % 4].push_word(word_address(LAST_LINE, 2 + round));
      if (round > 0)
        for (int delay = 0; delay < 6; delay++) begin
          for (int p = 0; p < CLUSTERS; p++)
            if ((p + round) % 6 == delay)
              cores[4 * p + (round + 2) % 4].push_word(word_address(LAST_LINE, 9 + round));
          wait_cycles(1);
        end
      wait_cores_idle(2000, "two demands of a line in DMA error");
      wait_dma_idle(2000, "two demands of a line in DMA error");

      // One DMA request and one error response a demand
      for (int p = 0; p < CLUSTERS; p++) begin
        int first;
        int second;
        first = 4 * p + round % 4;
        second = 4 * p + (round + 2) % 4;
        if (dma.requests_for(host, p, from) != 1)
          fail($sformatf("partition %0d: %0d DMA requests for two demands of line %h in DMA error (round %0d), expected 1",
                         p, dma.requests_for(host, p, from), LAST_LINE, round));
        if (cores[first].error_responses - errors_before[first] != 1)
          fail($sformatf("core %0d: %0d errors for its demand of line %h in DMA error, expected 1", first,
                         cores[first].error_responses - errors_before[first], LAST_LINE));
        if (round > 0 && cores[second].error_responses - errors_before[second] != 1)
          fail($sformatf("core %0d: %0d errors for its demand joining line %h in DMA error, expected 1", second,
                         cores[second].error_responses - errors_before[second], LAST_LINE));
      end
    end
    dma.inject_error(host, 0);
    dma.latency_min = latency_min;
    dma.latency_max = latency_max;
  endtask

  // TWO DEMANDS OF ONE LINE IN DMA ERROR, IN MISS SLOT 3
  // Slots 0 to 2 of every partition are held by refills whose DMA responses are kept back. Unit 2
  // reads line G, whose refill ends before the prefetch of G+1 takes a slot, and units 0 and 1 then
  // demand a line each. Unit 2 leaves the prefetch for a demand in no region, which ends in an error
  // refill through slot 3 like the prefetches behind it. So the last transfer on the refill port is of
  // slot 3 when unit 3 demands line L in DMA error, which takes slot 3, and unit 2 demands L 0 to 5
  // cycles later. Unit 2 joins the slot, so the partition makes one DMA request for L and both demands
  // answer with an error.
  localparam longint unsigned SLOT_BASE = 26'h03e000;
  localparam longint unsigned SLOT_HOST = 58'h7_1000_0000;
  localparam longint unsigned SLOT_FREE_LINE = 26'h03f000;

  task automatic wait_requests(longint unsigned line, int from, string what);
    longint unsigned host;
    longint give_up;
    bit missing;
    host = model.current_host(line);
    give_up = cycle_now + 2000;
    do begin
      @(posedge clk);
      missing = 0;
      for (int p = 0; p < CLUSTERS; p++)
        if (dma.requests_for(host, p, from) == 0)
          missing = 1;
    end while (missing && cycle_now < give_up);
    if (missing)
      fail($sformatf("%s: no DMA request for line %h from every partition", what, line));
  endtask

  task automatic merged_demand_errors_slot_3();
    int latency_min;
    int latency_max;
    int gap_percent;
    int ready_percent;
    latency_min = dma.latency_min;
    latency_max = dma.latency_max;
    gap_percent = dma.gap_percent;
    ready_percent = dma.ready_percent;
    dma.latency_min = 16;
    dma.latency_max = 16;
    dma.gap_percent = 0;
    dma.ready_percent = 100;
    install_region(13, SLOT_BASE, SLOT_BASE + 255, SLOT_HOST, 0);
    for (int round = 0; round < 2; round++) begin
      longint unsigned block;
      longint unsigned held[3];
      longint unsigned target;
      longint unsigned host;
      int from;
      int errors_before[CORES];
      block = SLOT_BASE + 64 * round;
      held = '{block + 1, block + 8, block + 16};
      target = block + 32;
      host = model.current_host(target);
      wait_cores_idle(2000, "before two demands of a line in DMA error in slot 3");
      wait_dma_idle(2000, "before two demands of a line in DMA error in slot 3");
      wait_cycles(40);
      from = dma.requests.size();
      for (int i = 0; i < 3; i++)
        dma.hold_host(model.current_host(held[i]), 1);
      dma.inject_error(host, 3);

      // Slots 0 to 2
      for (int p = 0; p < CLUSTERS; p++)
        cores[4 * p + 2].push_word(word_address(block, 0));
      wait_requests(held[0], from, "prefetch into a held slot");
      for (int p = 0; p < CLUSTERS; p++) begin
        cores[4 * p].push_word(word_address(held[1], 0));
        cores[4 * p + 1].push_word(word_address(held[2], 0));
      end
      wait_requests(held[1], from, "demand into a held slot");
      wait_requests(held[2], from, "demand into a held slot");

      // Error refills through slot 3
      for (int p = 0; p < CLUSTERS; p++) begin
        errors_before[4 * p + 2] = cores[4 * p + 2].error_responses;
        cores[4 * p + 2].push_word(word_address(SLOT_FREE_LINE + 8 * round, 0));
      end
      wait_cycles(100);
      for (int p = 0; p < CLUSTERS; p++)
        if (cores[4 * p + 2].error_responses - errors_before[4 * p + 2] != 1)
          fail($sformatf("core %0d: %0d errors for a demand in no region, expected 1", 4 * p + 2,
                         cores[4 * p + 2].error_responses - errors_before[4 * p + 2]));

      // Unit 3 demands L, unit 2 after its delay
      for (int c = 0; c < CORES; c++)
        errors_before[c] = cores[c].error_responses;
      for (int p = 0; p < CLUSTERS; p++)
        cores[4 * p + 3].push_word(word_address(target, 1 + round));
      for (int delay = 0; delay < 6; delay++) begin
        for (int p = 0; p < CLUSTERS; p++)
          if ((p + 3 * round) % 6 == delay)
            cores[4 * p + 2].push_word(word_address(target, 6 + round));
        wait_cycles(1);
      end
      wait_cycles(200);
      for (int p = 0; p < CLUSTERS; p++) begin
        if (dma.requests_for(host, p, from) != 1)
          fail($sformatf("partition %0d: %0d DMA requests for two demands of line %h in DMA error in slot 3 (round %0d), expected 1",
                         p, dma.requests_for(host, p, from), target, round));
        for (int unit = 2; unit < 4; unit++)
          if (cores[4 * p + unit].error_responses - errors_before[4 * p + unit] != 1)
            fail($sformatf("core %0d: %0d errors for its demand of line %h in DMA error in slot 3, expected 1",
                           4 * p + unit, cores[4 * p + unit].error_responses - errors_before[4 * p + unit], target));
      end

      for (int i = 0; i < 3; i++)
        dma.hold_host(model.current_host(held[i]), 0);
      dma.inject_error(host, 0);
      wait_cores_idle(2000, "after two demands of a line in DMA error in slot 3");
    end
    wait_dma_idle(2000, "after two demands of a line in DMA error in slot 3");
    dma.latency_min = latency_min;
    dma.latency_max = latency_max;
    dma.gap_percent = gap_percent;
    dma.ready_percent = ready_percent;
  endtask

  // REPLACEMENT
  // Bank 1, set 5 of partitions 0 and 3: unit 0 reads one way again and again while units 1 and 2
  // miss to the same set together and unit 3 goes back to older lines.
  task automatic run_replace();
    longint unsigned base;
    watchdog_cycles = 60000;
    base = 26'h040000;
    install_region(8, base, base + 26'h00ffff, 58'h0_7000_0000, 0);
    power_up(1, 1);
    dma.latency_min = 6;
    dma.latency_max = 30;
    set_core_style(90, 0);
    for (int cluster = 0; cluster < 6; cluster += 3) begin
      int first;
      first = 4 * cluster;
      cores[first].push_line(base + 21, 0, 15);
      cores[first + 1].push_line(base + 128 + 21, 0, 15);
      wait_cores_idle(4000, "replace set-up");
      for (int round = 0; round < 12; round++) begin
        for (int k = 0; k < 3; k++) begin
          cores[first].push_line(base + 21, 0, 15);
          cores[first].push_lines(base + 64 + 4 * k, 3);
        end
        cores[first + 1].push_line(base + 128 * (2 * round + 2) + 21, 0, 15);
        cores[first + 2].push_line(base + 128 * (2 * round + 3) + 21, 0, 15);
        cores[first + 3].push_line(base + 128 * random_range(0, 2 * round + 3) + 21, 0, 15);
        wait_cycles(random_range(0, 20));
        cores[first + 3].push_line(base + 128 * random_range(0, 2 * round + 3) + 21, 4, 9);
        wait_cores_idle(4000, "replace round");
      end
    end

    // Every line again, in random order from every unit
    for (int i = 0; i < 40; i++)
      cores[random_range(0, 23)].push_line(base + 128 * random_range(0, 25) + 21, 0, 15);
    wait_cores_idle(8000, "replace reread");

    // Two units of one partition miss on one line. With a fixed DMA latency, the second unit's
    // request is swept from 16 to 4 cycles before the first unit's first instruction, which moves
    // its miss across the cycle in which row 0 of the refill reaches the miss unit. It must get the
    // whole line, from the refill or from the bank, with one DMA request, and it must join the slot
    // when it comes 15 or 16 cycles early, long before any row. Every partition is swept against
    // its own latency, since the spine stages differ.
    begin
      int first_latency;
      longint pushed;
      int checks_before;
      int joined;
      dma.latency_min = 24;
      dma.latency_max = 24;
      dma.gap_percent = 0;
      dma.beat_gap_percent = 0;
      dma.ready_percent = 100;
      set_core_style(100, 0);
      checks_before = check_count;
      joined = 0;
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        wait_cores_idle(4000, "merge sweep set-up");
        wait_dma_idle(4000, "merge sweep set-up");
        wait_cycles(40);

        // Latency of a miss in this partition
        cores[4 * cluster].start_history(1);
        pushed = cycle_now;
        cores[4 * cluster].push_word(word_address(base + 26'h008000 + 26'h000400 * cluster, 0));
        wait_cores_idle(2000, "merge sweep calibration");
        first_latency = int'(cores[4 * cluster].history_entry(0).responded - pushed);
        cores[4 * cluster].start_history(0);
        wait_cycles(60);

        // A second unit that joined the slot gets its first instruction with the first unit's,
        // from row 0; one that came too late gets it later, from the bank.
        for (int step = 0; step < 13; step++) begin
          longint unsigned line;
          longint unsigned host;
          int first;
          int second;
          int earlier;
          line = base + 26'h008100 + 26'h000400 * cluster + 8 * step;
          host = model.current_host(line);
          first = 4 * cluster + step % 4;
          second = 4 * cluster + (step + 1 + (step / 4) % 3) % 4;
          earlier = dma.requests_for(host, cluster);
          cores[first].start_history(1);
          cores[second].start_history(1);
          cores[first].push_word(word_address(line, 0));
          wait_cycles(first_latency - 16 + step);
          cores[second].push_line(line, 0, 15);
          wait_cores_idle(2000, "second unit on a line in refill");
          if (dma.requests_for(host, cluster) != earlier + 1)
            fail($sformatf("line %h: %0d DMA requests from one partition for two units, expected 1", line,
                           dma.requests_for(host, cluster) - earlier));
          if (cores[first].history_size() == 1 && cores[second].history_size() == 16) begin
            if (cores[second].history_entry(0).responded == cores[first].history_entry(0).responded)
              joined++;
            else if (step < 2)
              fail($sformatf("partition %0d: second unit on line %h, %0d cycles before the first instruction, did not join the slot",
                             cluster, line, 16 - step));
          end
          cores[first].start_history(0);
          cores[second].start_history(0);
          wait_cycles(40);
        end
      end
      $display("NOTE replace: second unit swept from 16 to 4 cycles before the first instruction in every partition, joined the slot in %0d of 78 steps, %0d responses checked",
               joined, check_count - checks_before);
      if (joined == 0 || joined == 78)
        fail($sformatf("second unit joined the slot in %0d of 78 steps, so the sweep missed the first refill row", joined));
    end
  endtask

  // RESETS
  task automatic start_traffic(int length);
    for (int c = 0; c < CORES; c++)
      push_random_program(c, cluster_block(c / 4), 48, length);
  endtask

  task automatic run_reset_core();
    logic [1:0] response;
    int status;
    logic [31:0] data;
    longint accepted_at;
    longint answered_at;
    longint last_seen;
    watchdog_cycles = 60000;
    setup_work_region();
    set_core_style(80, 10);

    // rst_n in mid-traffic during a read and during a write
    for (int round = 0; round < 4; round++) begin
      start_traffic(600);
      wait_cycles(random_range(100, 300));
      fork
        begin
          if (round % 2 == 0) begin
            reg_read(12'h104, data, response, status, accepted_at, answered_at);
            last_seen = last_read.response_seen;
          end
          else begin
            reg_write(12'h1a0, 32'h0000_1240 + 32'(round), 4'hf, -2, response, status);
            answered_at = last_write.answered;
            last_seen = last_write.response_seen;
          end
        end
        begin
          if (round % 2 == 0)
            wait_axi_edge(0);
          else
            wait_axi_edge(4);
          repeat (round / 2)
            @(posedge clk);
          core_reset(32 + 8 * round);
        end
      join
      if (status != 0)
        fail("access cancelled by rst_n alone");
      else if (last_seen > reset_fell + 10 && response != 2'b10)
        fail($sformatf("access interrupted by rst_n answered %b, expected SLVERR", response));
      if (status == 0 && answered_at >= last_reset_rise)
        fail("access interrupted by rst_n waited for the reset to end");
      // Access in the first cycle after the reset ends
      begin
        logic [31:0] id;
        longint first_edge;
        @(posedge axi_clk_out);
        first_edge = cycle_now;
        reg_read(12'h000, id, response, status, accepted_at, answered_at);
        if (status != 0 || response != 2'b00 || id != 32'h5943_0100)
          fail($sformatf("read of ID after rst_n: %h, response %b", id, response));
        if (accepted_at > first_edge + 8 + 6)
          fail($sformatf("read after rst_n accepted %0d cycles after the reset ended", accepted_at - first_edge));
      end
      check_reset_values();
      for (int c = 0; c < CORES; c++)
        cores[c].clear_stream();
      wait_cycles(20);
      setup_work_region();
    end

    // Write with only its address accepted when rst_n falls: the data is taken after the reset, SLVERR
    u_axi.hold_data = 1;
    fork
      reg_write(12'h1c0, 32'h0000_5540, 4'hf, 2, response, status);
      begin
        wait_axi_edge(2);
        core_reset(40);
        wait_cycles(12);
        u_axi.hold_data = 0;
      end
    join
    model.reset_registers(cycle_now);
    read_check(12'h1c0);
    setup_work_region();
    start_traffic(400);
    wait_cores_idle(8000, "traffic after rst_n");
    test_mode_reset();
  endtask

  // TEST MODE
  // With HPU_ENABLE at 0 the partitions are clamped and held in reset in functional operation. With
  // test_mode set they follow rst_n alone, so a pulse of its minimum length resets every partition and
  // its end releases them all.
  task automatic test_mode_reset();
    for (int c = 0; c < CORES; c++)
      cores[c].clear_stream();
    wait_cores_idle(4000, "before test mode");
    wait_dma_idle(4000, "before test mode");
    power_down(1);
    wait_cycles(20);

    @(posedge clk);
    #(period_ns / 4.0);
    test_mode = 1;
    wait_cycles(8);
    if (!hpu_power_req)
      fail("hpu_power_req low with test_mode set");
    if (fetch_req_ready != '1)
      fail($sformatf("fetch_req_ready %h with test_mode set and rst_n high, expected every partition out of reset",
                     fetch_req_ready));

    // Minimum rst_n pulse
    fork
      core_reset(32);
      begin
        bit reported;
        reported = 0;
        wait_cycles(9);
        while (!rst_n) begin
          if (!reported && (fetch_req_ready != 0 || fetch_rsp_valid != 0 || !hpu_power_req)) begin
            fail($sformatf("test mode, %0d cycles into rst_n: fetch_req_ready %h fetch_rsp_valid %h hpu_power_req %b",
                           core_reset_cycles, fetch_req_ready, fetch_rsp_valid, hpu_power_req));
            reported = 1;
          end
          @(posedge clk);
        end
      end
    join
    wait_cycles(8);
    for (int i = 0; i < 16; i++) begin
      if (fetch_req_ready != '1 || !hpu_power_req) begin
        fail($sformatf("test mode, %0d cycles after rst_n: fetch_req_ready %h hpu_power_req %b", 8 + i,
                       fetch_req_ready, hpu_power_req));
        break;
      end
      @(posedge clk);
    end

    // Back to functional mode inside a reset, so that the partitions stay in reset when their clocks stop
    fork
      core_reset(48);
      begin
        wait_cycles(12);
        #(period_ns / 4.0);
        test_mode = 0;
      end
    join
    wait_cycles(12);
    setup_work_region();
    start_traffic(200);
    wait_cores_idle(4000, "traffic after test mode");
  endtask

  task automatic run_reset_axi();
    logic [1:0] response;
    int status;
    logic [31:0] data;
    longint accepted_at;
    longint answered_at;
    int requests_before;
    logic [31:0] old_base;
    logic [31:0] new_base;
    watchdog_cycles = 60000;
    setup_work_region();
    set_core_style(100, 0);

    // Resident code in every unit
    for (int c = 0; c < CORES; c++)
      cores[c].push_lines(cluster_block(c / 4) + 8 * (c % 4), 6);
    wait_cores_idle(8000, "reset_axi warm-up");

    for (int round = 0; round < 4; round++) begin
      requests_before = dma.requests.size();
      old_base = model.base_register[7];
      new_base = 32'h0012_3440 + 32'(round << 8);
      write_accepted_at_axi_reset = 0;
      for (int c = 0; c < CORES; c++)
        for (int p = 0; p < 3; p++)
          cores[c].push_lines(cluster_block(c / 4) + 8 * (c % 4), 6);
      wait_cycles(50);
      fork
        reg_write(12'h1e0, new_base, 4'hf, -2, response, status);
        reg_read(12'h108, data, response, status, accepted_at, answered_at);
        begin
          wait_cycles(random_range(0, 12));
          axi_reset(8);
        end
      join
      // Access in the first cycle after the reset ends
      reg_read(12'h000, data, response, status, accepted_at, answered_at);
      if (status != 0 || response != 2'b00 || data != 32'h5943_0100)
        fail($sformatf("read of ID after rst_axi_n: %h, response %b", data, response));
      // The cancelled write may or may not have taken effect
      reg_read(12'h1e0, data, response, status, accepted_at, answered_at);
      if (data != old_base && !(data == new_base && (write_accepted_at_axi_reset || last_write.status == 0)))
        fail($sformatf("REGION_BASE[7] reads %h after rst_axi_n, expected %h%s", data, old_base,
                       write_accepted_at_axi_reset ? " or the new value" : ""));
      model.base_register[7] = data;
      read_check(12'h004);
      read_check(12'h100);
      read_check(12'h104);
      read_check(12'h108);
      read_check(12'h10c);
      read_check(12'h110);
      wait_cores_idle(8000, "reset_axi round");
      // Nothing is evicted or invalidated here, so a line fetched again means the cache was lost
      if (dma.repeated_requests(requests_before) != 0)
        fail($sformatf("%0d lines fetched again over DMA around rst_axi_n", dma.repeated_requests(requests_before)));
      begin
        logic [31:0] value;
        read_status(value, answered_at);
        if (!value[0])
          fail($sformatf("STATUS %h after rst_axi_n: the domain is no longer on", value));
      end
    end
  endtask

  task automatic run_reset_both();
    logic [1:0] response;
    int status;
    logic [31:0] data;
    longint accepted_at;
    longint answered_at;
    watchdog_cycles = 80000;

    // From a random state: random traffic and accesses, then both resets at their minimum lengths
    for (int round = 0; round < 3; round++) begin
      setup_work_region();
      set_core_style(random_range(50, 100), random_range(0, 20));
      start_traffic(2000);
      for (int i = random_range(0, 6); i > 0; i--)
        reg_read(12'h100 + 12'(4 * random_range(0, 4)), data, response, status, accepted_at, answered_at);
      wait_cycles(random_range(50, 800));
      fork
        core_reset(32);
        begin
          wait_cycles(random_range(0, 16));
          axi_reset(8);
        end
      join
      for (int c = 0; c < CORES; c++)
        cores[c].clear_stream();
      wait_cycles(12);
      check_reset_values();
    end

    // A reset in each cycle of a register transfer into the core clock
    for (int kind = 0; kind < 3; kind++)
      for (int at = 0; at < 12; at++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        old_value = model.base_register[9];
        new_value = 32'h0003_0000 + 32'((kind * 16 + at) << 6);
        fork
          reg_write(12'h220, new_value, 4'hf, -2, response, status);
          begin
            wait_axi_edge(3);
            repeat (at)
              @(posedge clk);
            if (kind == 0)
              core_reset(32);
            else if (kind == 1)
              axi_reset(8);
            else
              fork
                core_reset(32);
                axi_reset(8);
              join
          end
        join
        wait_cycles(4);
        begin
          logic [1:0] write_response;
          int write_status;
          logic [31:0] expected;
          write_response = response;
          write_status = status;
          reg_read(12'h220, data, response, status, accepted_at, answered_at);
          // rst_n: an access in progress during the reset ends with SLVERR and no effect, unless it was
          // answered in the first 8 cycles (then cleared by the reset); one first taken after the reset
          // is a normal write.
          if (kind == 0) begin
            expected = 0;
            if (write_status != 0)
              fail($sformatf("write cancelled by rst_n alone in transfer cycle %0d", at));
            else if (last_write.first_handshake > last_reset_rise && write_response == 2'b00)
              expected = new_value;
            else if (last_write.response_seen > reset_fell + 10 && write_response != 2'b10)
              fail($sformatf("write in progress during rst_n (transfer cycle %0d, first handshake %0d, rst_n fell %0d) answered %b at %0d",
                             at, last_write.first_handshake, reset_fell, write_response, last_write.response_seen));
          end
          else if (kind == 2) begin
            expected = 0;
            if (write_status == 0 && last_write.response_seen > reset_fell + 10)
              fail($sformatf("write answered after both resets in transfer cycle %0d", at));
          end
          else if (write_status == 0 && write_response == 2'b00)
            expected = new_value;
          else
            expected = old_value;
          if (status != 0 || response != 2'b00)
            fail($sformatf("read after a reset in transfer cycle %0d: response %b", at, response));
          else if (data != expected && !(kind == 1 && data == new_value && write_accepted_at_axi_reset))
            fail($sformatf("REGION_BASE[9] reads %h after reset kind %0d in transfer cycle %0d, expected %h", data,
                           kind, at, expected));
          model.base_register[9] = data;
        end
      end
    // The same for a read: a normal answer carries the register's value at that time
    for (int kind = 0; kind < 3; kind++)
      for (int at = 0; at < 12; at++) begin
        logic [31:0] old_value;
        logic [31:0] expected;
        write_ok(12'h220, 32'h0004_0000 + 32'((kind * 16 + at) << 6));
        old_value = model.base_register[9];
        fork
          reg_read(12'h220, data, response, status, accepted_at, answered_at);
          begin
            wait (u_axi.read_active);
            repeat (at)
              @(posedge clk);
            if (kind == 0)
              core_reset(32);
            else if (kind == 1)
              axi_reset(8);
            else
              fork
                core_reset(32);
                axi_reset(8);
              join
          end
        join
        if (kind == 0) begin
          if (status != 0)
            fail($sformatf("read cancelled by rst_n alone in transfer cycle %0d", at));
          else if (response == 2'b00) begin
            expected = last_read.first_handshake > last_reset_rise ? 32'h0 : old_value;
            if (last_read.first_handshake <= last_reset_rise && last_read.response_seen > reset_fell + 10)
              fail($sformatf("read in progress during rst_n (transfer cycle %0d) answered OKAY", at));
            else if (data != expected)
              fail($sformatf("read answered %h around rst_n in transfer cycle %0d, expected %h", data, at, expected));
          end
        end
        else if (status == 0 && response != 2'b00)
          fail($sformatf("read answered %b around reset kind %0d in transfer cycle %0d", response, kind, at));
        else if (status == 0 && data != old_value)
          fail($sformatf("read answered %h around reset kind %0d in transfer cycle %0d, expected %h", data, kind, at,
                         old_value));
        wait_cycles(4);
        if (kind != 1)
          model.base_register[9] = 0;
        read_check(12'h220);
      end
    setup_work_region();
    start_traffic(300);
    wait_cores_idle(8000, "traffic after resets");
  endtask

  // POWER
  task automatic run_power();
    int requests_before;
    watchdog_cycles = 80000;
    install_region(0, WORK_BASE, WORK_LIMIT, WORK_HOST, 0);
    power_up(1, 1);
    set_core_style(100, 0);
    dma.latency_min = 10;
    dma.latency_max = 40;

    // HPU_ENABLE off mid-workload, a region installed while off, back on
    start_traffic(3000);
    for (int c = 0; c < CORES; c++)
      cores[c].push_lines(cluster_block(c / 4), 2);
    wait_cycles(600);
    power_down(1);
    if (hpu_power_req)
      fail("hpu_power_req high with the domain off");
    install_region(9, 26'h050000, 26'h0500ff, 58'h5_5555_0000, 0);
    invalidate_quiet(9);
    for (int c = 0; c < CORES; c++)
      cores[c].clear_stream();
    wait_cycles(50);
    requests_before = dma.requests.size();
    power_up(1, 1);
    for (int c = 0; c < CORES; c++) begin
      cores[c].push_lines(cluster_block(c / 4), 2);
      cores[c].push_lines(26'h050000 + 8 * c, 2);
    end
    wait_cores_idle(8000, "handlers after power-up");
    begin
      int again;
      again = 0;
      for (int c = 0; c < CLUSTERS; c++)
        for (int l = 0; l < 2; l++)
          again += dma.requests_for(WORK_HOST + (cluster_block(c) - WORK_BASE) + l, c, requests_before) > 0 ? 1 : 0;
      if (again < 2 * CLUSTERS)
        fail($sformatf("only %0d of %0d lines refilled after power-up: lines came back valid", again, 2 * CLUSTERS));
    end

    // INVALIDATE during power-up
    power_down(1);
    write_ok(12'h100 + 12'(9 * 32) + 12'h008, 32'(58'h5_6666_0000 << 6));
    power_up(0, 0);
    wait_cycles(random_range(2, 30));
    invalidate(9, 1);
    power_up(1, 0);
    for (int c = 0; c < CORES; c++)
      cores[c].push_lines(26'h050000 + 8 * c, 2);
    wait_cores_idle(8000, "after INVALIDATE during power-up");

    // INVALIDATE during power-down with refills in flight
    start_traffic(2000);
    for (int c = 0; c < CORES; c++)
      cores[c].push_lines(26'h050000 + 8 * c, 4);
    wait_cycles(300);
    write_ok(12'h100 + 12'(9 * 32) + 12'h008, 32'(58'h5_7777_0000 << 6));
    fork
      power_down(1);
      begin
        wait_cycles(random_range(0, 10));
        invalidate(9, 1);
      end
    join
    for (int c = 0; c < CORES; c++)
      cores[c].clear_stream();
    power_up(1, 0);
    for (int c = 0; c < CORES; c++)
      cores[c].push_lines(26'h050000 + 8 * c, 2);
    wait_cores_idle(8000, "after INVALIDATE during power-down");

    // Quick off and on before hpu_power_ok has fallen
    regulator_down_delay = 40;
    start_traffic(800);
    wait_cycles(200);
    write_ok(12'h004, 0);
    write_ok(12'h004, 1);
    power_up(1, 0);
    wait_cores_idle(8000, "after quick off and on");
    regulator_down_delay = 12;

    // The regulator removes the supply while on; the block powers up again by itself
    start_traffic(1500);
    wait_cycles(300);
    regulator_fault = 1;
    wait_cycles(60);
    regulator_fault = 0;
    wait_cycles(20);
    power_up(1, 0);
    wait_cores_idle(8000, "after a supply drop");

    // Stream history across a power-down. A unit leaves line Y for Y+1, the domain goes off and on,
    // and the unit reads Y+1 and branches back to Y. Y is not one of the lines that it left since
    // the power-up, so this is no loop, and straight-line code from Y on runs at one instruction a
    // cycle with Y+2 prefetched. Two units of each partition take the case while the other two bring
    // its lines into the banks after the power-up.
    set_core_style(100, 0);
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < CORES; c++)
        if ((c % 4) / 2 == round)
          cores[c].push_lines(history_line(c), 2);
      wait_cores_idle(4000, "history set-up");
      power_down(1);
      power_up(1, 0);
      for (int c = 0; c < CORES; c++)
        if ((c % 4) / 2 != round)
          cores[c].push_lines(history_line(c ^ 2), 6);
      wait_cores_idle(4000, "history warm-up");
      wait_cycles(40);
      clear_histories(1);
      for (int c = 0; c < CORES; c++)
        if ((c % 4) / 2 == round) begin
          cores[c].push_line(history_line(c) + 1, 0, 3);
          cores[c].push_lines(history_line(c), 5);
        end
      wait_cores_idle(4000, "history after power-up");
      for (int c = 0; c < CORES; c++) begin
        if ((c % 4) / 2 != round)
          continue;
        check_back_to_back(c, 84, 20, "after a branch back to a line left before the power-down");
      end
      clear_histories(0);
    end
  endtask

  function automatic longint unsigned history_line(int core);
    return 26'h00c000 + 16 * core;
  endfunction

  // RANDOM
  task automatic run_random();
    int rounds;
    watchdog_cycles = 80000;
    dma.latency_min = random_range(2, 12);
    dma.latency_max = dma.latency_min + random_range(0, 60);
    dma.gap_percent = random_range(0, 40);
    dma.beat_gap_percent = random_range(0, 40);
    dma.ready_percent = random_range(40, 100);
    u_axi.ready_percent = random_range(30, 100);
    regulator_up_delay = random_range(4, 40);
    regulator_down_delay = random_range(3, 30);
    install_region(0, WORK_BASE, WORK_LIMIT, WORK_HOST, 0);
    install_region(10, 26'h060000, 26'h0600ff, 58'h0ff_ffff_ff00 + random_range(0, 255), 0);
    power_up(1, 1);
    rounds = 6;
    for (int round = 0; round < rounds; round++) begin
      int event_kind;
      for (int c = 0; c < CORES; c++) begin
        cores[c].set_style(random_range(40, 100), random_range(0, 30));
        if (random_range(0, 1))
          push_random_program(c, cluster_block(c / 4), random_range(8, 64), random_range(100, 500));
        else
          push_random_program(c, 26'h060000 + 32 * random_range(0, 7), 32, random_range(100, 400));
      end
      if (random_range(0, 3) == 0)
        for (int i = 0; i < 3; i++)
          dma.inject_error(model.current_host(26'h060000 + random_range(0, 255)), random_range(1, 3));
      wait_cycles(random_range(50, 300));
      event_kind = random_range(0, 4);
      case (event_kind)
        0: begin
          // Move region 10 and invalidate it mid-traffic
          install_region(10, 26'h060000, 26'h0600ff, 58'h0ff_ffff_ff00 + random_range(0, 255) + 58'h100 * round, 1);
        end
        1: invalidate(random_range(0, 15), 1);
        2: begin
          power_down(1);
          wait_cycles(random_range(0, 100));
          power_up(1, 0);
        end
        default: begin
          read_check(12'h100 + 12'(random_range(0, 4) * 4));
          read_check(12'h140 + 12'(random_range(0, 4) * 4));
        end
      endcase
      wait_cores_idle(20000, "random round");
      for (int i = 0; i < 256; i++)
        dma.inject_error(model.current_host(26'h060000 + i), 0);
    end
  endtask

endmodule
