// Resets of either clock domain in each cycle of an AXI4-Lite transfer into the core clock domain.
`timescale 1ps/1ps
module reset_crossing_tb;

  localparam int HALF_PERIOD = 417;
  localparam int PERIOD = 2 * HALF_PERIOD;
  localparam int QUARTER = PERIOD / 4;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 8;

  // Entry and exit windows of the resets, in clk and axi_clk_out cycles
  localparam int CORE_ENTRY_CYCLES = 8;
  localparam int CORE_EXIT_CYCLES = 8;
  localparam int AXI_ENTRY_CYCLES = 4;
  localparam int AXI_EXIT_CYCLES = 4;

  // Response and invalidation bounds
  localparam int RESPONSE_AXI_CYCLES = 8;
  localparam int INVAL_CYCLES = 64;

  // Power sequencer bounds, in clk cycles
  localparam int POWER_REQUEST_CYCLES = 8;
  localparam int POWER_DOWN_CYCLES = 16;

  localparam int REGULATOR_DELAY = 20;
  localparam int POWER_UP_TIMEOUT = 400;
  localparam int ACCESS_TIMEOUT = 200;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] INVALIDATE = 12'h00C;
  localparam int REGION = 5;
  localparam logic [11:0] REGION_BASE = 12'h100 + 12'(32 * REGION);

  localparam logic [31:0] ID_VALUE = 32'h5943_0100;
  localparam logic [31:0] STATUS_ON = 32'h0000_3f01;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic clk = 1'b0;

  always #HALF_PERIOD clk = ~clk;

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
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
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
  logic [REGULATOR_DELAY-1:0] regulator_delay = '0;

  always @(posedge clk) begin
    regulator_delay <= {regulator_delay[REGULATOR_DELAY-2:0], hpu_power_req === 1'b1};
    hpu_power_ok <= regulator_delay[REGULATOR_DELAY-1];
  end

  // ERRORS
  int errors = 0;
  string case_name = "start";

  function automatic void error(string message);
    errors++;
    if (errors <= 50) begin
      $display("CROSSING ERROR %0t %s: %s", $time, case_name, message);
    end
  endfunction

  // RESET EVENTS
  // Times in ps; -1 while the reset has not been applied in the current case.
  longint core_fall = -1;
  longint core_rise = -1;
  longint axi_fall = -1;
  longint axi_rise = -1;
  int     axi_edges_in_reset = 0;
  bit     checking = 1'b0;

  always @(posedge axi_clk_out) begin
    if (!rst_axi_n) begin
      axi_edges_in_reset++;
    end
  end

  // AXI4-LITE MASTER
  // The master drives 100 ps after a rising edge of axi_clk_out and samples in its low phase. Its write side (aw, w,
  // b) and read side (ar, r) run one access each, independently. It is reset with rst_axi_n, which drops its valid
  // and ready outputs at once and abandons both accesses.
  localparam int W = 0;
  localparam int R = 1;

  logic master_awvalid = 1'b0;
  logic master_wvalid = 1'b0;
  logic master_bready = 1'b0;
  logic master_arvalid = 1'b0;
  logic master_rready = 1'b0;

  assign axi_awvalid = master_awvalid && rst_axi_n;
  assign axi_wvalid = master_wvalid && rst_axi_n;
  assign axi_bready = master_bready && rst_axi_n;
  assign axi_arvalid = master_arvalid && rst_axi_n;
  assign axi_rready = master_rready && rst_axi_n;

  // Timing of the next access on each side, in axi_clk_out cycles
  int address_delay[2] = '{0, 0};    // presentation to awvalid or arvalid
  int data_delay = 0;                // presentation to wvalid
  int response_hold[2] = '{1, 1};    // edges with the response valid and ready low

  bit          request[2] = '{1'b0, 1'b0};
  logic [11:0] request_address[2];
  logic [31:0] request_data;

  // The access in progress on each side and its outcome. Edges are the times of rising edges of axi_clk_out, -1
  // for never.
  bit          busy[2] = '{1'b0, 1'b0};
  bit          address_open[2];
  bit          data_open[2];
  longint      presented_at[2];
  longint      handshake_at[2];
  longint      accepted_at[2];
  longint      response_at[2];
  longint      taken_at[2];
  logic [1:0]  response[2];
  logic [31:0] read_data;
  bit          cancelled[2];
  int          address_wait[2];
  int          data_wait;
  int          hold[2];
  int          held_edges[2];
  int unsigned finished[2] = '{0, 0};

  longint      last_edge = -1;
  logic [1:0]  held_response[2];
  logic [31:0] held_data;

  function automatic void set_address_valid(int side, bit value);
    if (side == W) begin
      master_awvalid = value;
    end else begin
      master_arvalid = value;
    end
  endfunction

  function automatic void set_ready(int side, bit value);
    if (side == W) begin
      master_bready = value;
    end else begin
      master_rready = value;
    end
  endfunction

  // One edge of an access: its handshakes, delayed valids and response
  function automatic void advance(int side, bit address_hit, bit data_hit, bit valid, bit hit, logic [1:0] sampled,
                                  logic [31:0] sampled_data, longint rose_at);
    if ((address_hit || data_hit) && handshake_at[side] < 0) begin
      handshake_at[side] = last_edge;
    end
    if (address_hit) begin
      address_open[side] = 1'b0;
      set_address_valid(side, 1'b0);
    end
    if (data_hit) begin
      data_open[side] = 1'b0;
      master_wvalid = 1'b0;
    end
    if (!address_open[side] && !data_open[side] && accepted_at[side] < 0) begin
      accepted_at[side] = last_edge;
    end
    if (address_wait[side] > 0) begin
      address_wait[side]--;
      set_address_valid(side, address_wait[side] == 0);
    end
    if (side == W && data_wait > 0) begin
      data_wait--;
      master_wvalid = data_wait == 0;
    end

    if (hit) begin
      taken_at[side] = last_edge;
      set_ready(side, 1'b0);
      busy[side] = 1'b0;
      finished[side]++;
    end else if (valid) begin
      if (response_at[side] < 0) begin
        response_at[side] = rose_at;
        response[side] = sampled;
        held_response[side] = sampled;
        if (side == R) begin
          read_data = sampled_data;
          held_data = sampled_data;
        end
      end else if (sampled !== held_response[side] || side == R && sampled_data !== held_data) begin
        error("response changed before it was taken");
      end
      held_edges[side]++;
      if (held_edges[side] >= hold[side]) begin
        set_ready(side, 1'b1);
      end
    end else if (response_at[side] >= 0) begin
      error("response withdrawn before it was taken");
    end
  endfunction

  function automatic void present(int side);
    request[side] = 1'b0;
    busy[side] = 1'b1;
    cancelled[side] = 1'b0;
    presented_at[side] = last_edge;
    handshake_at[side] = -1;
    accepted_at[side] = -1;
    response_at[side] = -1;
    taken_at[side] = -1;
    response[side] = 2'bxx;
    address_open[side] = 1'b1;
    data_open[side] = side == W;
    address_wait[side] = address_delay[side];
    hold[side] = response_hold[side];
    held_edges[side] = 0;
    set_address_valid(side, address_delay[side] == 0);
    if (side == W) begin
      axi_awaddr = request_address[W];
      axi_wdata = request_data;
      axi_wstrb = 4'hf;
      data_wait = data_delay;
      master_wvalid = data_delay == 0;
    end else begin
      axi_araddr = request_address[R];
      read_data = 'x;
    end
  endfunction

  always begin
    bit         aw_hit;
    bit         w_hit;
    bit         ar_hit;
    bit         b_valid;
    bit         r_valid;
    bit         b_hit;
    bit         r_hit;
    longint     rose_at;
    logic [1:0] b_response;
    logic [1:0] r_response;
    logic [31:0] r_data;

    @(negedge axi_clk_out);
    aw_hit = axi_awvalid && axi_awready === 1'b1;
    w_hit = axi_wvalid && axi_wready === 1'b1;
    ar_hit = axi_arvalid && axi_arready === 1'b1;
    b_valid = axi_bvalid === 1'b1;
    r_valid = axi_rvalid === 1'b1;
    b_hit = b_valid && axi_bready;
    r_hit = r_valid && axi_rready;
    b_response = axi_bresp;
    r_response = axi_rresp;
    r_data = axi_rdata;
    rose_at = last_edge;
    if (checking) begin
      check_outputs(b_valid, r_valid);
    end

    @(posedge axi_clk_out);
    last_edge = $time;
    #100;

    if (!rst_axi_n) begin
      for (int side = 0; side < 2; side++) begin
        if (busy[side]) begin
          cancelled[side] = 1'b1;
          busy[side] = 1'b0;
          finished[side]++;
        end
      end
      master_awvalid = 1'b0;
      master_wvalid = 1'b0;
      master_bready = 1'b0;
      master_arvalid = 1'b0;
      master_rready = 1'b0;
    end else begin
      if (busy[W]) begin
        advance(W, aw_hit, w_hit, b_valid, b_hit, b_response, 32'h0, rose_at);
      end
      if (busy[R]) begin
        advance(R, ar_hit, 1'b0, r_valid, r_hit, r_response, r_data, rose_at);
      end
    end

    for (int side = 0; side < 2; side++) begin
      if (request[side] && !busy[side] && rst_axi_n) begin
        present(side);
      end
    end
  end

  // Ready and valid outputs in every sample: known, low in reset, and no response without an access
  function automatic void check_outputs(bit b_valid, bit r_valid);
    bit axi_entered;
    bit core_entered;
    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
      error($sformatf("AXI4-Lite ready or valid unknown: %b", {axi_awready, axi_wready, axi_arready, axi_bvalid,
                                                                axi_rvalid}));
    end
    axi_entered = !rst_axi_n && axi_edges_in_reset >= AXI_ENTRY_CYCLES
                  && $time >= axi_fall + longint'(2 * AXI_ENTRY_CYCLES) * PERIOD;
    core_entered = !rst_n && core_fall >= 0 && $time > core_fall + CORE_ENTRY_CYCLES * PERIOD;
    if (axi_entered && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
      error($sformatf("%0d axi_clk_out cycles into rst_axi_n: awready %b wready %b arready %b bvalid %b rvalid %b",
                      axi_edges_in_reset, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
    if (core_entered && {axi_awready, axi_wready, axi_arready} !== 3'b0) begin
      error($sformatf("%0d clk cycles into rst_n: awready %b wready %b arready %b", ($time - core_fall) / PERIOD,
                      axi_awready, axi_wready, axi_arready));
    end
    if (b_valid && $isunknown(axi_bresp) || r_valid && $isunknown({axi_rresp, axi_rdata})) begin
      error("AXI4-Lite response with unknown bits");
    end
    if (rst_axi_n && b_valid && !(busy[W] && !address_open[W] && !data_open[W])) begin
      error("axi_bvalid without a write waiting for its response");
    end
    if (rst_axi_n && r_valid && !(busy[R] && !address_open[R])) begin
      error("axi_rvalid without a read waiting for its response");
    end
  endfunction

  // ACCESS TASKS
  function automatic void default_timing();
    address_delay = '{0, 0};
    data_delay = 0;
    response_hold = '{1, 1};
  endfunction

  function automatic int side_of(bit write);
    return write ? W : R;
  endfunction

  task automatic start_access(bit write, logic [11:0] address, logic [31:0] data);
    request_address[side_of(write)] = address;
    if (write) begin
      request_data = data;
    end
    request[side_of(write)] = 1'b1;
    wait (busy[side_of(write)]);
  endtask

  // Waits for the access on one side to end, with a response or cancelled; 0 on a time-out
  task automatic finish_access(int side, output bit ended);
    int unsigned ticket;
    int cycles;
    ticket = finished[side];
    ended = 1'b1;
    if (!busy[side]) begin
      return;
    end
    cycles = 0;
    while (finished[side] == ticket && cycles < ACCESS_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (finished[side] == ticket) begin
      ended = 1'b0;
    end
  endtask

  // The response and the handshake timing of an access that ran alone
  function automatic void check_alone(int side, logic [11:0] address);
    int skew;
    skew = side == W ? address_delay[W] - data_delay : 0;
    if (skew < 0) begin
      skew = -skew;
    end
    if (accepted_at[side] - handshake_at[side] != longint'(2 * skew) * PERIOD) begin
      error($sformatf("%s of %h: last channel accepted %0d clk cycles after the first", side == W ? "write" : "read",
                      address, (accepted_at[side] - handshake_at[side]) / PERIOD));
    end
    if (response_at[side] > accepted_at[side] + RESPONSE_AXI_CYCLES * 2 * PERIOD) begin
      error($sformatf("%s of %h answered %0d clk cycles after its handshake", side == W ? "write" : "read", address,
                      (response_at[side] - accepted_at[side]) / PERIOD));
    end
  endfunction

  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [1:0] result,
                        output logic [31:0] value);
    bit ended;
    int side;
    side = side_of(write);
    start_access(write, address, data);
    finish_access(side, ended);
    if (!ended || cancelled[side]) begin
      error($sformatf("%s of %h got no response", write ? "write" : "read", address));
      result = 2'bxx;
      value = 'x;
      return;
    end
    result = response[side];
    value = write ? 32'h0 : read_data;
    check_alone(side, address);
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic [1:0] expected);
    logic [1:0]  result;
    logic [31:0] value;
    access(1'b1, address, data, result, value);
    if (result !== expected) begin
      error($sformatf("write of %h with %h answered %b, expected %b", address, data, result, expected));
    end
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected);
    logic [1:0]  result;
    logic [31:0] value;
    access(1'b0, address, 32'h0, result, value);
    if (result !== OKAY || value !== expected) begin
      error($sformatf("read of %h answered %h with %b, expected %h", address, value, result, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    logic [1:0] result;
    access(1'b0, STATUS, 32'h0, result, value);
    if (result !== OKAY) begin
      error($sformatf("STATUS read answered %b", result));
    end
  endtask

  // Polls STATUS until INVAL_BUSY is clear, for at most the given number of clk cycles
  task automatic wait_inval_idle(int cycles, output logic [31:0] value);
    longint limit;
    limit = $time + longint'(cycles) * PERIOD;
    read_status(value);
    while (value[2] !== 1'b0 && $time < limit) begin
      read_status(value);
    end
    if (value[2] !== 1'b0) begin
      error($sformatf("INVAL_BUSY still set %0d clk cycles on, STATUS %h", cycles, value));
    end
  endtask

  // Polls STATUS until it reads the given value, for at most the given number of clk cycles
  task automatic wait_status(logic [31:0] expected, int cycles, output logic [31:0] value);
    longint limit;
    limit = $time + longint'(cycles) * PERIOD;
    read_status(value);
    while (value !== expected && $time < limit) begin
      repeat (8) @(posedge clk);
      read_status(value);
    end
    if (value !== expected) begin
      error($sformatf("STATUS %h %0d clk cycles on, expected %h", value, cycles, expected));
    end
  endtask

  // Powers the partitions up, unless they are on
  task automatic power_on();
    logic [31:0] value;
    read_status(value);
    if (value[0] === 1'b1) begin
      return;
    end
    write_expect(CTRL, 32'h1, OKAY);
    wait_status(STATUS_ON, POWER_UP_TIMEOUT, value);
  endtask

  // Powers the partitions down, and waits for the regulator to drop hpu_power_ok so that HPU_ENABLE acts at once
  task automatic power_off();
    logic [31:0] value;
    read_status(value);
    if (value !== 32'h0) begin
      write_expect(CTRL, 32'h0, OKAY);
      wait_status(32'h0, POWER_UP_TIMEOUT, value);
    end
    while (hpu_power_ok !== 1'b0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  // RESET PULSES
  // Each reset falls a quarter period after a rising edge of clk. rst_n is low for exactly its minimum length.
  // rst_axi_n is low for at least its minimum length and over at least as many rising edges of axi_clk_out,
  // since rst_n can lengthen a low phase of that clock.
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    core_fall = $time;
    #(longint'(CORE_RESET_CYCLES) * PERIOD);
    rst_n = 1'b1;
    core_rise = $time;
  endtask

  task automatic axi_reset_pulse();
    rst_axi_n = 1'b0;
    axi_fall = $time;
    axi_edges_in_reset = 0;
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk_out);
    #QUARTER;
    if ($time - axi_fall < longint'(2 * AXI_RESET_CYCLES) * PERIOD) begin
      #(longint'(2 * AXI_RESET_CYCLES) * PERIOD - ($time - axi_fall));
    end
    rst_axi_n = 1'b1;
    axi_rise = $time;
  endtask

  // TRANSFERS AND CASES
  typedef enum int {
    WRITE_INVALIDATE,
    WRITE_REGION,
    WRITE_REGION_LATE_DATA,
    READ_REGION,
    READ_STATUS,
    WRITE_REGION_EARLY_DATA,
    WRITE_REGION_SLOW_READY,
    READ_REGION_SLOW_READY,
    WRITE_AND_READ_REGION,
    WRITE_AND_LATE_READ_REGION,
    WRITE_CTRL_OFF,
    WRITE_CTRL_ON
  } transfer_t;

  typedef enum int {
    CORE,
    AXI,
    BOTH
  } reset_t;

  localparam int TRANSFERS = 12;
  localparam int SKEW_CYCLES = 2;
  localparam int SLOW_READY_CYCLES = 4;
  localparam int RESETS = 3;

  // Transfers first presented during a reset
  localparam int HELD_TRANSFERS = 3;
  localparam transfer_t HELD_TRANSFER[HELD_TRANSFERS] = '{WRITE_REGION, READ_REGION, WRITE_CTRL_ON};

  function automatic string transfer_name(transfer_t transfer);
    case (transfer)
      WRITE_INVALIDATE: return "write INVALIDATE";
      WRITE_REGION: return "write REGION_BASE";
      WRITE_REGION_LATE_DATA: return "write REGION_BASE, data late";
      READ_REGION: return "read REGION_BASE";
      READ_STATUS: return "read STATUS";
      WRITE_REGION_EARLY_DATA: return "write REGION_BASE, data early";
      WRITE_REGION_SLOW_READY: return "write REGION_BASE, bready late";
      READ_REGION_SLOW_READY: return "read REGION_BASE, rready late";
      WRITE_AND_READ_REGION: return "write and read REGION_BASE";
      WRITE_AND_LATE_READ_REGION: return "write and read REGION_BASE, read late";
      WRITE_CTRL_OFF: return "write CTRL 0";
      default: return "write CTRL 1";
    endcase
  endfunction

  function automatic string reset_name(reset_t which);
    case (which)
      CORE: return "rst_n";
      AXI: return "rst_axi_n";
      default: return "both";
    endcase
  endfunction

  function automatic bit transfer_write(transfer_t transfer);
    return !(transfer inside {READ_REGION, READ_STATUS, READ_REGION_SLOW_READY});
  endfunction

  function automatic bit transfer_pair(transfer_t transfer);
    return transfer inside {WRITE_AND_READ_REGION, WRITE_AND_LATE_READ_REGION};
  endfunction

  function automatic bit transfer_ctrl(transfer_t transfer);
    return transfer inside {WRITE_CTRL_OFF, WRITE_CTRL_ON};
  endfunction

  function automatic logic [11:0] transfer_address(transfer_t transfer);
    case (transfer)
      WRITE_INVALIDATE: return INVALIDATE;
      READ_STATUS: return STATUS;
      WRITE_CTRL_OFF, WRITE_CTRL_ON: return CTRL;
      default: return REGION_BASE;
    endcase
  endfunction

  // Value of the register under test before the transfer, and the value that the transfer writes
  function automatic logic [31:0] old_value_of(transfer_t transfer, int number);
    case (transfer)
      READ_STATUS: return STATUS_ON;
      WRITE_CTRL_OFF: return 32'h1;
      WRITE_CTRL_ON: return 32'h0;
      default: return 32'h0100_0000 | 32'(number << 6);
    endcase
  endfunction

  function automatic logic [31:0] new_value_of(transfer_t transfer, int number);
    case (transfer)
      WRITE_INVALIDATE: return 32'(REGION);
      WRITE_CTRL_OFF: return 32'h0;
      WRITE_CTRL_ON: return 32'h1;
      default: return 32'h0200_0000 | 32'(number << 6);
    endcase
  endfunction

  function automatic void set_timing(transfer_t transfer);
    default_timing();
    case (transfer)
      WRITE_REGION_LATE_DATA: data_delay = SKEW_CYCLES;
      WRITE_REGION_EARLY_DATA: address_delay[W] = SKEW_CYCLES;
      WRITE_REGION_SLOW_READY: response_hold[W] = SLOW_READY_CYCLES;
      READ_REGION_SLOW_READY: response_hold[R] = SLOW_READY_CYCLES;
      WRITE_AND_LATE_READ_REGION: address_delay[R] = 1;
      default: ;
    endcase
  endfunction

  // Presents the transfer's access, or its write and its read in the same cycle
  task automatic start_transfer(transfer_t transfer, logic [31:0] data);
    set_timing(transfer);
    if (transfer_pair(transfer)) begin
      request_address[W] = REGION_BASE;
      request_address[R] = REGION_BASE;
      request_data = data;
      request[W] = 1'b1;
      request[R] = 1'b1;
      wait (busy[W] && busy[R]);
    end else begin
      start_access(transfer_write(transfer), transfer_address(transfer), data);
    end
    default_timing();
  endtask

  int transfer_cycles[TRANSFERS];
  int cases = 0;
  int held_cases = 0;
  int outcomes[string];

  // Domain on (off before a write of CTRL 1), sequencer idle, and the register under test at its old value
  task automatic prepare(transfer_t transfer, logic [31:0] old_value);
    logic [31:0] expected;
    logic [31:0] value;
    default_timing();
    expected = transfer == WRITE_CTRL_ON ? 32'h0 : STATUS_ON;
    read_status(value);
    if (value !== expected) begin
      if (transfer == WRITE_CTRL_ON) begin
        power_off();
      end else begin
        power_on();
      end
      wait_inval_idle(INVAL_CYCLES, value);
    end
    if (value !== expected) begin
      error($sformatf("STATUS %h before the transfer, expected %h", value, expected));
    end
    if (!(transfer inside {WRITE_INVALIDATE, READ_STATUS}) && !transfer_ctrl(transfer)) begin
      write_expect(REGION_BASE, old_value, OKAY);
    end
    repeat (4) @(posedge clk);
  endtask

  // The power state that a CTRL write leaves, without a reset: hpu_power_req within its bound, then STATUS
  task automatic check_power_follows(bit enabled);
    logic [31:0] value;
    longint      deadline;
    deadline = response_at[W] + longint'(enabled ? POWER_REQUEST_CYCLES : POWER_DOWN_CYCLES) * PERIOD;
    if ($time < deadline) begin
      #(deadline - $time);
    end
    if (hpu_power_req !== enabled) begin
      error($sformatf("hpu_power_req is %b %0d clk cycles after the CTRL write's response", hpu_power_req,
                      enabled ? POWER_REQUEST_CYCLES : POWER_DOWN_CYCLES));
    end
    wait_status(enabled ? STATUS_ON : 32'h0, POWER_UP_TIMEOUT, value);
  endtask

  // The transfer alone, from its request's first cycle to its response's last
  task automatic measure(transfer_t transfer);
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] value;
    bit          ended;
    longint      last_taken;
    case_name = {transfer_name(transfer), " without reset"};
    old_value = transfer == READ_STATUS ? STATUS_ON : transfer_ctrl(transfer) ? old_value_of(transfer, 0)
                : 32'h0765_4300;
    data = transfer == WRITE_INVALIDATE ? 32'(REGION) : transfer_ctrl(transfer) ? new_value_of(transfer, 0)
           : 32'h0123_4540;
    prepare(transfer, old_value);
    start_transfer(transfer, data);
    last_taken = -1;
    for (int side = 0; side < 2; side++) begin
      if (busy[side]) begin
        finish_access(side, ended);
        if (!ended || cancelled[side]) begin
          error($sformatf("%s got no response", side == W ? "write" : "read"));
        end else begin
          if (response[side] !== OKAY) begin
            error($sformatf("%s answered %b", side == W ? "write" : "read", response[side]));
          end
          // With the other access waiting the response bound does not apply
          if (!transfer_pair(transfer)) begin
            set_timing(transfer);
            check_alone(side, transfer_address(transfer));
            default_timing();
          end
          if (taken_at[side] > last_taken) begin
            last_taken = taken_at[side];
          end
        end
      end
    end
    transfer_cycles[transfer] = last_taken < 0 ? 0 : (last_taken - presented_at[transfer_write(transfer) ? W : R])
                                / PERIOD;

    case (transfer)
      WRITE_INVALIDATE: begin
        read_status(value);
        if (value[2] !== 1'b1) begin
          error($sformatf("STATUS %h after the write, INVAL_BUSY not set", value));
        end
        wait_inval_idle(INVAL_CYCLES, value);
      end
      READ_REGION, READ_REGION_SLOW_READY: begin
        if (read_data !== old_value) begin
          error($sformatf("read %h, expected %h", read_data, old_value));
        end
      end
      READ_STATUS: begin
        if (read_data !== STATUS_ON) begin
          error($sformatf("read %h, expected %h", read_data, STATUS_ON));
        end
      end
      WRITE_CTRL_OFF, WRITE_CTRL_ON: begin
        check_power_follows(data[0]);
        read_expect(CTRL, data);
      end
      default: begin
        // The read of the pair may see the write or not
        if (transfer_pair(transfer) && read_data !== old_value && read_data !== data) begin
          error($sformatf("read beside the write answered %h, expected %h or %h", read_data, old_value, data));
        end
        read_expect(REGION_BASE, data);
      end
    endcase
    $display("CROSSING NOTE %s: %0d clk cycles from request to response taken, response %b%s", transfer_name(transfer),
             transfer_cycles[transfer], response[transfer_write(transfer) ? W : R], transfer_pair(transfer)
             ? $sformatf(", read %h", read_data) : "");
  endtask

  function automatic longint clk_cycles(longint from, longint to);
    return (to - from + QUARTER) / PERIOD;
  endfunction

  // hpu_power_req levels seen while rst_axi_n alone runs
  bit watch_power = 1'b0;
  bit power_low_seen;
  bit power_high_seen;

  always @(negedge clk) begin
    if (watch_power && hpu_power_req !== 1'b1) begin
      power_low_seen = 1'b1;
    end
    if (watch_power && hpu_power_req !== 1'b0) begin
      power_high_seen = 1'b1;
    end
  end

  // An access that the reset left alone ends OKAY, and a read returns the value after the reset
  function automatic void expect_normal(int side, string label, string when, logic [31:0] after_value);
    if (response[side] !== OKAY) begin
      error($sformatf("%s %s answered %b", label, when, response[side]));
    end else if (side != W && read_data !== after_value) begin
      error($sformatf("read %s answered %h, expected %h", when, read_data, after_value));
    end
  endfunction

  // Outcome of one access of the case. before_value and other_value are the read data allowed for a read that ends
  // before the reset, after_value the data of a read that the reset held off. normal is set where the access must
  // act as without a reset.
  function automatic string judge(int side, reset_t which, string label, logic [31:0] before_value,
                                  logic [31:0] other_value, logic [31:0] after_value, output bit normal);
    string outcome;
    bit    write;
    write = side == W;
    normal = 1'b0;
    outcome = "no outcome";
    if (which == CORE) begin
      if (cancelled[side]) begin
        error($sformatf("the %s was cancelled by rst_n alone", label));
      end else if (taken_at[side] < 0) begin
        error($sformatf("the %s got no response", label));
      end else if (handshake_at[side] > core_rise) begin
        normal = 1'b1;
        outcome = "accepted after the reset";
        expect_normal(side, label, "accepted after rst_n", after_value);
      end else if (accepted_at[side] > core_rise) begin
        // Address before the reset, data after it
        outcome = "SLVERR once its data was taken after the reset";
        if (response[side] !== SLVERR) begin
          error($sformatf("write with its data taken after rst_n answered %b", response[side]));
        end
      end else begin
        if (response_at[side] > core_rise) begin
          error($sformatf("the response waited for the end of rst_n (presented %0d clk cycles after it rose)",
                          clk_cycles(core_rise, response_at[side])));
        end
        // Within the entry window the normal response is still allowed
        if (response[side] === OKAY && response_at[side] <= core_fall + longint'(CORE_ENTRY_CYCLES) * PERIOD) begin
          outcome = "OKAY before the core domain entered reset";
          if (!write && read_data !== before_value && read_data !== other_value) begin
            error($sformatf("read answered OKAY before the reset with %h, expected %h", read_data, before_value));
          end
        end else if (response[side] === SLVERR) begin
          outcome = "SLVERR";
          if (!write && read_data !== 32'h0) begin
            error($sformatf("read answered SLVERR with data %h", read_data));
          end
        end else begin
          error($sformatf("%s in progress answered %b %0d clk cycles after rst_n fell", label, response[side],
                          clk_cycles(core_fall, response_at[side])));
        end
      end
    end else if (presented_at[side] > axi_rise) begin
      // Presented after rst_axi_n rose, so it must be served as without a reset once the interface leaves it
      if (cancelled[side] || taken_at[side] < 0) begin
        error($sformatf("the %s presented after rst_axi_n rose got no response", label));
      end else begin
        normal = 1'b1;
        outcome = "accepted after the reset";
        expect_normal(side, label, "presented after rst_axi_n rose", after_value);
      end
    end else begin
      // The master is reset with the interface and takes no response after rst_axi_n falls
      if (!cancelled[side] && taken_at[side] >= 0 && taken_at[side] < axi_fall) begin
        outcome = $sformatf("%s before the reset", response[side] === OKAY ? "OKAY" : "SLVERR");
        if (response[side] !== OKAY) begin
          error($sformatf("%s completed before rst_axi_n answered %b", label, response[side]));
        end else if (!write && read_data !== before_value && read_data !== other_value) begin
          error($sformatf("read completed before rst_axi_n answered %h, expected %h", read_data, before_value));
        end
        normal = which == AXI;
      end else if (cancelled[side]) begin
        outcome = accepted_at[side] >= 0 ? "cancelled after its handshakes" : handshake_at[side] >= 0
                  ? "cancelled between its handshakes" : "cancelled before its handshake";
      end else begin
        error($sformatf("the %s neither ended before rst_axi_n nor was cancelled by it", label));
      end
    end
    return outcome;
  endfunction

  // Applies a reset during the transfer, or presents the transfer during the reset when held is set. cycle counts
  // clk cycles from the transfer's first cycle, or axi_clk_out cycles from the fall of rst_n (rst_n alone) or the
  // rise of rst_axi_n (the other two).
  task automatic run_case(transfer_t transfer, reset_t which, int cycle, bit held);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] after_value;
    logic [1:0]  result;
    longint      reset_at;
    longint      window_end;
    longint      fall;
    bit          ended;
    bit          normal;
    bit          read_normal;
    bit          written_before_reset;
    bit          waited;
    bit          enabled;
    bit          pair;
    int          side;
    longint      transfer_start;
    longint      case_handshake;
    longint      case_response;
    logic [1:0]  case_result;
    logic [1:0]  case_after;
    string       outcome;

    if (held) begin
      case_name = $sformatf("%s presented %0d axi_clk_out cycles after %s", transfer_name(transfer), cycle,
                            which == CORE ? "rst_n fell" : which == AXI ? "rst_axi_n rose"
                            : "rst_axi_n rose, rst_n low");
    end else begin
      case_name = $sformatf("%s, %s in cycle %0d", transfer_name(transfer), reset_name(which), cycle);
    end
    side = transfer_write(transfer) ? W : R;
    pair = transfer_pair(transfer);
    old_value = old_value_of(transfer, cases + held_cases);
    new_value = new_value_of(transfer, cases + held_cases);
    data = new_value;
    prepare(transfer, old_value);

    core_fall = -1;
    core_rise = -1;
    axi_fall = -1;
    axi_rise = -1;
    power_low_seen = 1'b0;
    power_high_seen = 1'b0;
    watch_power = which == AXI;
    if (!held) begin
      // Transfer with a reset starting in the given cycle
      start_transfer(transfer, data);
      transfer_start = presented_at[side];
      reset_at = presented_at[side] + longint'(cycle) * PERIOD + QUARTER;
      #(reset_at - $time);
      fork
        if (which != AXI) begin
          core_reset_pulse();
        end
        if (which != CORE) begin
          axi_reset_pulse();
        end
      join
    end else begin
      // Reset with the transfer first presented during it
      @(posedge clk);
      #QUARTER;
      fork
        if (which != AXI) begin
          core_reset_pulse();
        end
        if (which != CORE) begin
          axi_reset_pulse();
        end
        begin
          if (which == CORE) begin
            wait (core_fall >= 0);
          end else begin
            wait (axi_rise >= 0);
          end
          repeat (cycle) @(posedge axi_clk_out);
          start_transfer(transfer, data);
        end
      join
      transfer_start = presented_at[side];
    end
    if (which != AXI && hpu_power_req !== 1'b0) begin
      error($sformatf("hpu_power_req is %b at the end of rst_n", hpu_power_req));
    end
    fall = which == AXI ? axi_fall : core_fall;

    // First cycle after the reset's window
    window_end = 0;
    if (which != AXI) begin
      window_end = core_rise + longint'(CORE_EXIT_CYCLES) * PERIOD;
    end
    if (which != CORE && axi_rise + longint'(2 * AXI_EXIT_CYCLES) * PERIOD > window_end) begin
      window_end = axi_rise + longint'(2 * AXI_EXIT_CYCLES) * PERIOD;
    end
    if (window_end > $time) begin
      #(window_end - $time);
    end

    // An access that the reset held off is still presented, and must be taken in the first cycle too
    waited = busy[W] || busy[R];
    for (int held_side = 0; held_side < 2; held_side++) begin
      if (busy[held_side]) begin
        finish_access(held_side, ended);
        if (!ended) begin
          error($sformatf("the %s held over the reset got no response", held_side == W ? "write" : "read"));
        end else if (accepted_at[held_side] > (presented_at[held_side] > window_end ? presented_at[held_side]
                                                : window_end) + 2 * PERIOD + QUARTER) begin
          error($sformatf("the %s held over the reset was accepted %0d clk cycles after the reset ended",
                          held_side == W ? "write" : "read", clk_cycles(which == AXI ? axi_rise : core_rise,
                                                                        accepted_at[held_side])));
        end
      end
    end

    // OUTCOME OF THE INTERRUPTED TRANSFER
    after_value = which == AXI ? old_value : 32'h0;
    outcome = judge(side, which, transfer_write(transfer) ? "write" : "read", old_value, old_value, after_value,
                    normal);
    written_before_reset = accepted_at[W] >= 0 && accepted_at[W] < fall;
    case_handshake = handshake_at[side] < 0 ? -1 : clk_cycles(transfer_start, handshake_at[side]);
    case_response = response_at[side] < 0 ? -1 : clk_cycles(transfer_start, response_at[side]);
    case_result = response[side];
    if (pair) begin
      // The read beside the write returns the old or the new value
      outcome = {"write ", outcome, ", read ", judge(R, which, "read", old_value, new_value, after_value,
                                                     read_normal)};
    end

    // ACCESS IN THE FIRST CYCLE AFTER THE RESET
    // INVALIDATE is followed by another write, the other transfers by a read of their register.
    if (transfer == WRITE_INVALIDATE) begin
      start_access(1'b1, INVALIDATE, 32'(REGION));
    end else begin
      start_access(1'b0, transfer_address(transfer), 32'h0);
    end
    side = transfer == WRITE_INVALIDATE ? W : R;
    if (!waited && presented_at[side] > window_end + 2 * PERIOD) begin
      error($sformatf("the master presented its first access late (%0d clk cycles after the window)",
                      clk_cycles(window_end, presented_at[side])));
    end
    finish_access(side, ended);
    value = 'x;
    if (!ended || cancelled[side] || taken_at[side] < 0) begin
      error("the access in the first cycle after the reset got no response");
    end else begin
      if (handshake_at[side] < 0 || handshake_at[side] > presented_at[side] + 2 * PERIOD + QUARTER
          || accepted_at[side] != handshake_at[side]) begin
        error($sformatf("the access in the first cycle after the reset was accepted %0d clk cycles after it was presented",
                        clk_cycles(presented_at[side], accepted_at[side])));
      end
      value = read_data;
      case_after = response[side];
      case (transfer)
        WRITE_INVALIDATE: begin
          // SLVERR only if the cancelled write could have started an invalidation that is still running
          if (response[side] !== OKAY && !(which == AXI && written_before_reset && response[side] === SLVERR)) begin
            error($sformatf("INVALIDATE in the first cycle after the reset answered %b", response[side]));
          end
        end
        READ_REGION, READ_REGION_SLOW_READY: begin
          expected = which == AXI ? old_value : 32'h0;
          if (response[side] !== OKAY || value !== expected) begin
            error($sformatf("REGION_BASE[%0d] reads %h with %b after the reset, expected %h", REGION, value,
                            response[side], expected));
          end
        end
        READ_STATUS: begin
          expected = which == AXI ? STATUS_ON : 32'h0;
          if (response[side] !== OKAY || value !== expected) begin
            error($sformatf("STATUS reads %h with %b after the reset, expected %h", value, response[side], expected));
          end
        end
        default: begin
          // A write that rst_axi_n cancelled after both handshakes may or may not have acted
          if (which == AXI) begin
            expected = normal || (written_before_reset && value === new_value) ? new_value : old_value;
          end else begin
            expected = normal ? new_value : 32'h0;
          end
          if (response[side] !== OKAY || value !== expected) begin
            error($sformatf("%s reads %h with %b after the reset, expected %h", transfer_ctrl(transfer) ? "CTRL"
                            : $sformatf("REGION_BASE[%0d]", REGION), value, response[side], expected));
          end
        end
      endcase
    end

    // SEQUENCER AND CONFIGURATION
    // The power state follows HPU_ENABLE as read after the reset. Where rst_axi_n alone left it as it was,
    // hpu_power_req must have kept its level throughout.
    watch_power = 1'b0;
    enabled = which == AXI;
    if (transfer_ctrl(transfer)) begin
      enabled = value === 32'h1;
    end
    if (which == AXI && (!transfer_ctrl(transfer) || enabled == old_value[0])) begin
      if (enabled ? power_low_seen : power_high_seen) begin
        error($sformatf("hpu_power_req %s during rst_axi_n alone with HPU_ENABLE unchanged", enabled ? "fell"
                        : "rose"));
      end
    end
    wait_inval_idle(INVAL_CYCLES + 2 * CORE_RESET_CYCLES, status);
    if (transfer_ctrl(transfer) && (which == AXI ? enabled != old_value[0] : enabled)) begin
      wait_status(enabled ? STATUS_ON : 32'h0, POWER_UP_TIMEOUT, status);
    end else if (status !== (enabled ? STATUS_ON : 32'h0)) begin
      error($sformatf("STATUS %h once INVAL_BUSY is clear, expected %h", status, enabled ? STATUS_ON : 32'h0));
    end
    read_expect(CTRL, 32'(enabled));
    if (which != AXI) begin
      read_expect(ID, ID_VALUE);
      if (transfer == WRITE_INVALIDATE || transfer == READ_STATUS || transfer_ctrl(transfer)) begin
        read_expect(REGION_BASE, 32'h0);
      end
    end

    if (held) begin
      held_cases++;
    end else begin
      cases++;
    end
    $display("CROSSING CASE %s: %s (handshake in cycle %0d, response %b in cycle %0d), then %s", case_name, outcome,
             case_handshake, case_result, case_response, transfer == WRITE_INVALIDATE
             ? $sformatf("INVALIDATE answered %b", case_after) : $sformatf("read %h", value));
    outcome = $sformatf("%s%s, %s", transfer_name(transfer), held ? $sformatf(" presented in %s", reset_name(which))
                        : "", outcome);
    outcomes[outcome] = outcomes.exists(outcome) ? outcomes[outcome] + 1 : 1;
  endtask

  // Cycles of axi_clk_out in which a transfer is first presented during each reset, up to the first cycle after
  // its window
  function automatic int held_cycles(reset_t which);
    case (which)
      CORE: return (CORE_RESET_CYCLES + CORE_EXIT_CYCLES) / 2 + 1;
      AXI: return AXI_EXIT_CYCLES + 1;
      default: return (CORE_RESET_CYCLES + CORE_EXIT_CYCLES) / 2 - AXI_RESET_CYCLES + 1;
    endcase
  endfunction

  // SEQUENCE
  initial begin
    int held_total;

    // rst_n is high at the first edges, so that its synchronized fall sets the divider's phase
    repeat (8) @(posedge clk);
    #QUARTER;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (40) @(posedge clk);
    #QUARTER;
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (16) @(posedge clk);
    checking = 1'b1;

    read_expect(ID, ID_VALUE);
    for (int t = 0; t < TRANSFERS; t++) begin
      measure(transfer_t'(t));
    end

    for (int t = 0; t < TRANSFERS; t++) begin
      for (int r = 0; r < RESETS; r++) begin
        for (int c = 0; c < transfer_cycles[t]; c++) begin
          run_case(transfer_t'(t), reset_t'(r), c, 1'b0);
        end
      end
    end

    held_total = 0;
    for (int t = 0; t < HELD_TRANSFERS; t++) begin
      for (int r = 0; r < RESETS; r++) begin
        for (int c = 0; c < held_cycles(reset_t'(r)); c++) begin
          run_case(HELD_TRANSFER[t], reset_t'(r), c, 1'b1);
        end
        if (t == 0) begin
          held_total += held_cycles(reset_t'(r));
        end
      end
    end

    foreach (outcomes[name]) begin
      $display("CROSSING OUTCOME %s: %0d cases", name, outcomes[name]);
    end
    if (errors == 0 && cases > 0 && held_cases > 0) begin
      $display("CROSSING PASS %0d cases: %0d during %0d transfers (%0d cycles in all, each reset), %0d with %0d transfers first presented in %0d reset cycles",
               cases + held_cases, cases, TRANSFERS, transfer_cycles.sum(), held_cases, HELD_TRANSFERS, held_total);
    end else begin
      $display("CROSSING FAIL %0d errors in %0d cases", errors, cases + held_cases);
      $error("reset crossing run failed");
    end
    $finish;
  end

  initial begin
    #(longint'(PERIOD) * 1000000);
    $display("CROSSING FAIL timeout");
    $error("reset crossing run timed out");
    $finish;
  end

endmodule
