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
  // The master drives 100 ps after a rising edge of axi_clk_out and samples in its low phase. It is reset with
  // rst_axi_n, which drops its valid and ready outputs at once and abandons its access.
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

  bit          request = 1'b0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  int          request_data_delay = 0;    // axi_clk_out cycles from the write address to its data

  // The access in progress and its outcome. Edges are the times of rising edges of axi_clk_out, -1 for never.
  bit          busy = 1'b0;
  bit          access_write;
  bit          address_open;
  bit          data_open;
  longint      presented_at;
  longint      handshake_at;
  longint      accepted_at;
  longint      response_at;
  longint      taken_at;
  logic [1:0]  response;
  logic [31:0] read_data;
  bit          cancelled;
  int          data_wait;
  int unsigned finished = 0;

  longint      last_edge = -1;
  logic [1:0]  held_response;
  logic [31:0] held_data;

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
      if (busy) begin
        cancelled = 1'b1;
        busy = 1'b0;
        finished++;
      end
      master_awvalid = 1'b0;
      master_wvalid = 1'b0;
      master_bready = 1'b0;
      master_arvalid = 1'b0;
      master_rready = 1'b0;
    end else if (busy) begin
      if ((aw_hit || w_hit || ar_hit) && handshake_at < 0) begin
        handshake_at = last_edge;
      end
      if (aw_hit) begin
        address_open = 1'b0;
        master_awvalid = 1'b0;
      end
      if (w_hit) begin
        data_open = 1'b0;
        master_wvalid = 1'b0;
      end
      if (ar_hit) begin
        address_open = 1'b0;
        master_arvalid = 1'b0;
      end
      if (!address_open && !data_open && accepted_at < 0) begin
        accepted_at = last_edge;
      end
      if (data_wait > 0) begin
        data_wait--;
        master_wvalid = data_wait == 0;
      end

      // Each response is held for one cycle before it is taken
      if (access_write ? b_hit : r_hit) begin
        taken_at = last_edge;
        master_bready = 1'b0;
        master_rready = 1'b0;
        busy = 1'b0;
        finished++;
      end else if (access_write ? b_valid : r_valid) begin
        if (response_at < 0) begin
          response_at = rose_at;
          response = access_write ? b_response : r_response;
          read_data = r_data;
          held_response = response;
          held_data = r_data;
        end else if (access_write ? b_response !== held_response
                                   : (r_response !== held_response || r_data !== held_data)) begin
          error("response changed before it was taken");
        end
        master_bready = access_write;
        master_rready = !access_write;
      end else if (response_at >= 0) begin
        error("response withdrawn before it was taken");
      end
    end

    if (request && !busy && rst_axi_n) begin
      request = 1'b0;
      busy = 1'b1;
      cancelled = 1'b0;
      access_write = request_write;
      presented_at = last_edge;
      handshake_at = -1;
      accepted_at = -1;
      response_at = -1;
      taken_at = -1;
      response = 2'bxx;
      read_data = 'x;
      address_open = 1'b1;
      data_open = request_write;
      data_wait = request_write ? request_data_delay : 0;
      if (request_write) begin
        axi_awaddr = request_address;
        axi_wdata = request_data;
        axi_wstrb = 4'hf;
        master_awvalid = 1'b1;
        master_wvalid = data_wait == 0;
      end else begin
        axi_araddr = request_address;
        master_arvalid = 1'b1;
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
    if (rst_axi_n && b_valid && !(busy && access_write && !address_open && !data_open)) begin
      error("axi_bvalid without a write waiting for its response");
    end
    if (rst_axi_n && r_valid && !(busy && !access_write && !address_open)) begin
      error("axi_rvalid without a read waiting for its response");
    end
  endfunction

  // ACCESS TASKS
  task automatic start_access(bit write, logic [11:0] address, logic [31:0] data);
    request_write = write;
    request_address = address;
    request_data = data;
    request = 1'b1;
    wait (busy);
  endtask

  // Waits for the access to end, with a response or cancelled; 0 on a time-out
  task automatic finish_access(output bit ended);
    int unsigned ticket;
    int cycles;
    ticket = finished;
    ended = 1'b1;
    if (!busy) begin
      return;
    end
    cycles = 0;
    while (finished == ticket && cycles < ACCESS_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (finished == ticket) begin
      ended = 1'b0;
    end
  endtask

  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [1:0] result,
                        output logic [31:0] value);
    bit ended;
    start_access(write, address, data);
    finish_access(ended);
    if (!ended || cancelled) begin
      error($sformatf("%s of %h got no response", write ? "write" : "read", address));
      result = 2'bxx;
      value = 'x;
      return;
    end
    result = response;
    value = read_data;
    if (write && accepted_at - handshake_at != longint'(2 * request_data_delay) * PERIOD) begin
      error($sformatf("write of %h: data accepted %0d clk cycles after the address", address,
                      (accepted_at - handshake_at) / PERIOD));
    end
    if (response_at > accepted_at + RESPONSE_AXI_CYCLES * 2 * PERIOD) begin
      error($sformatf("%s of %h answered %0d clk cycles after its handshake", write ? "write" : "read", address,
                      (response_at - accepted_at) / PERIOD));
    end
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

  // Powers the partitions up, unless they are on
  task automatic power_on();
    logic [31:0] value;
    longint limit;
    read_status(value);
    if (value[0] === 1'b1) begin
      return;
    end
    write_expect(CTRL, 32'h1, OKAY);
    limit = $time + longint'(POWER_UP_TIMEOUT) * PERIOD;
    while (value[0] !== 1'b1 && $time < limit) begin
      repeat (8) @(posedge clk);
      read_status(value);
    end
    if (value[0] !== 1'b1) begin
      error($sformatf("domain not on %0d cycles after HPU_ENABLE, STATUS %h", POWER_UP_TIMEOUT, value));
    end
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
    READ_STATUS
  } transfer_t;

  typedef enum int {
    CORE,
    AXI,
    BOTH
  } reset_t;

  localparam int TRANSFERS = 5;
  localparam int LATE_DATA_CYCLES = 2;
  localparam int RESETS = 3;

  function automatic string transfer_name(transfer_t transfer);
    case (transfer)
      WRITE_INVALIDATE: return "write INVALIDATE";
      WRITE_REGION: return "write REGION_BASE";
      WRITE_REGION_LATE_DATA: return "write REGION_BASE, data late";
      READ_REGION: return "read REGION_BASE";
      default: return "read STATUS";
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
    return transfer == WRITE_INVALIDATE || transfer == WRITE_REGION || transfer == WRITE_REGION_LATE_DATA;
  endfunction

  function automatic logic [11:0] transfer_address(transfer_t transfer);
    case (transfer)
      WRITE_INVALIDATE: return INVALIDATE;
      READ_STATUS: return STATUS;
      default: return REGION_BASE;
    endcase
  endfunction

  int transfer_cycles[TRANSFERS];
  int cases = 0;
  int outcomes[string];

  // Domain on, sequencer idle, and the region register at a known value
  task automatic prepare(transfer_t transfer, logic [31:0] old_value);
    logic [31:0] value;
    power_on();
    wait_inval_idle(INVAL_CYCLES, value);
    request_data_delay = 0;
    if (transfer != WRITE_INVALIDATE && transfer != READ_STATUS) begin
      write_expect(REGION_BASE, old_value, OKAY);
    end
    read_status(value);
    if (value !== STATUS_ON) begin
      error($sformatf("STATUS %h before the transfer, expected %h", value, STATUS_ON));
    end
    repeat (4) @(posedge clk);
  endtask

  // The transfer alone, from its request's first cycle to its response's last
  task automatic measure(transfer_t transfer);
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  result;
    case_name = {transfer_name(transfer), " without reset"};
    data = transfer == WRITE_INVALIDATE ? 32'(REGION) : 32'h0123_4540;
    prepare(transfer, 32'h0765_4300);
    request_data_delay = transfer == WRITE_REGION_LATE_DATA ? LATE_DATA_CYCLES : 0;
    access(transfer_write(transfer), transfer_address(transfer), data, result, value);
    transfer_cycles[transfer] = (taken_at - presented_at) / PERIOD;
    if (taken_at < 0) begin
      transfer_cycles[transfer] = 0;
    end
    if (result !== OKAY) begin
      error($sformatf("answered %b", result));
    end
    case (transfer)
      WRITE_INVALIDATE: begin
        read_status(value);
        if (value[2] !== 1'b1) begin
          error($sformatf("STATUS %h after the write, INVAL_BUSY not set", value));
        end
        wait_inval_idle(INVAL_CYCLES, value);
      end
      WRITE_REGION, WRITE_REGION_LATE_DATA: read_expect(REGION_BASE, data);
      READ_REGION: begin
        if (value !== 32'h0765_4300) begin
          error($sformatf("read %h, expected 07654300", value));
        end
      end
      default: begin
        if (value !== STATUS_ON) begin
          error($sformatf("read %h, expected %h", value, STATUS_ON));
        end
      end
    endcase
    $display("CROSSING NOTE %s: %0d clk cycles from request to response taken, response %b", transfer_name(transfer),
             transfer_cycles[transfer], result);
  endtask

  function automatic longint clk_cycles(longint from, longint to);
    return (to - from + QUARTER) / PERIOD;
  endfunction

  // The power state is untouched by rst_axi_n alone
  bit watch_power = 1'b0;
  bit power_kept;

  always @(negedge clk) begin
    if (watch_power && hpu_power_req !== 1'b1) begin
      power_kept = 1'b0;
    end
  end

  task automatic run_case(transfer_t transfer, reset_t which, int cycle);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0]  result;
    longint      reset_at;
    longint      window_end;
    longint      fall;
    bit          ended;
    bit          normal;
    bit          written_before_reset;
    bit          held;
    longint      transfer_start;
    longint      case_handshake;
    longint      case_response;
    logic [1:0]  case_result;
    logic [1:0]  case_after;
    string       outcome;

    case_name = $sformatf("%s, %s in cycle %0d", transfer_name(transfer), reset_name(which), cycle);
    old_value = 32'h0100_0000 | 32'(cases << 6);
    new_value = 32'h0200_0000 | 32'(cases << 6);
    data = transfer == WRITE_INVALIDATE ? 32'(REGION) : new_value;
    prepare(transfer, old_value);

    // Transfer with a reset starting in the given cycle
    core_fall = -1;
    core_rise = -1;
    axi_fall = -1;
    axi_rise = -1;
    power_kept = 1'b1;
    watch_power = which == AXI;
    request_data_delay = transfer == WRITE_REGION_LATE_DATA ? LATE_DATA_CYCLES : 0;
    start_access(transfer_write(transfer), transfer_address(transfer), data);
    transfer_start = presented_at;
    request_data_delay = 0;
    reset_at = presented_at + longint'(cycle) * PERIOD + QUARTER;
    #(reset_at - $time);
    fork
      if (which != AXI) begin
        core_reset_pulse();
      end
      if (which != CORE) begin
        axi_reset_pulse();
      end
    join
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
    #(window_end - $time);

    // An access that rst_n held off is still presented, and must be taken in the first cycle too
    held = busy;
    if (held) begin
      finish_access(ended);
      if (!ended) begin
        error("the transfer held over rst_n got no response");
      end else if (accepted_at > window_end + 2 * PERIOD + QUARTER) begin
        error($sformatf("the transfer held over rst_n was accepted %0d clk cycles after the reset ended",
                        clk_cycles(core_rise, accepted_at)));
      end
    end

    // OUTCOME OF THE INTERRUPTED TRANSFER
    normal = 1'b0;
    written_before_reset = accepted_at >= 0 && accepted_at < fall;
    if (which == CORE) begin
      if (cancelled) begin
        error("the transfer was cancelled by rst_n alone");
      end else if (taken_at < 0) begin
        error("the transfer got no response");
      end else if (handshake_at > core_rise) begin
        normal = 1'b1;
        outcome = "accepted after the reset";
        if (response !== OKAY) begin
          error($sformatf("transfer accepted after rst_n answered %b", response));
        end
      end else if (accepted_at > core_rise) begin
        // Address before the reset, data after it
        outcome = "SLVERR once its data was taken after the reset";
        if (response !== SLVERR) begin
          error($sformatf("write with its data taken after rst_n answered %b", response));
        end
      end else begin
        if (response_at > core_rise) begin
          error($sformatf("the response waited for the end of rst_n (presented %0d clk cycles after it rose)",
                          clk_cycles(core_rise, response_at)));
        end
        if (response === OKAY && response_at <= core_fall + longint'(CORE_ENTRY_CYCLES) * PERIOD) begin
          outcome = "OKAY before the core domain entered reset";
          if (!transfer_write(transfer)) begin
            expected = transfer == READ_STATUS ? STATUS_ON : old_value;
            if (read_data !== expected) begin
              error($sformatf("read answered OKAY before the reset with %h, expected %h", read_data, expected));
            end
          end
        end else if (response === SLVERR) begin
          outcome = "SLVERR";
          if (!transfer_write(transfer) && read_data !== 32'h0) begin
            error($sformatf("read answered SLVERR with data %h", read_data));
          end
        end else begin
          error($sformatf("transfer in progress answered %b %0d clk cycles after rst_n fell", response,
                          clk_cycles(core_fall, response_at)));
        end
      end
    end else begin
      // The master is reset with the interface and takes no response after rst_axi_n falls
      if (!cancelled && taken_at >= 0 && taken_at < axi_fall) begin
        outcome = $sformatf("%s before the reset", response === OKAY ? "OKAY" : "SLVERR");
        expected = transfer == READ_STATUS ? STATUS_ON : old_value;
        if (response !== OKAY) begin
          error($sformatf("transfer completed before rst_axi_n answered %b", response));
        end else if (!transfer_write(transfer) && read_data !== expected) begin
          error($sformatf("read completed before rst_axi_n answered %h, expected %h", read_data, expected));
        end
        normal = which == AXI;
      end else if (cancelled) begin
        outcome = written_before_reset ? "cancelled after its handshakes"
                  : handshake_at >= 0 ? "cancelled between its handshakes" : "cancelled before its handshake";
      end else begin
        error("the transfer neither ended before rst_axi_n nor was cancelled by it");
      end
    end

    case_handshake = handshake_at < 0 ? -1 : clk_cycles(transfer_start, handshake_at);
    case_response = response_at < 0 ? -1 : clk_cycles(transfer_start, response_at);
    case_result = response;

    // ACCESS IN THE FIRST CYCLE AFTER THE RESET
    // Region and STATUS transfers are followed by a read of the same register, INVALIDATE by another write.
    if (transfer == WRITE_INVALIDATE) begin
      start_access(1'b1, INVALIDATE, 32'(REGION));
    end else begin
      start_access(1'b0, transfer_address(transfer), 32'h0);
    end
    if (!held && presented_at > window_end + 2 * PERIOD) begin
      error($sformatf("the master presented its first access late (%0d clk cycles after the window)",
                      clk_cycles(window_end, presented_at)));
    end
    finish_access(ended);
    if (!ended || cancelled || taken_at < 0) begin
      error("the access in the first cycle after the reset got no response");
    end else begin
      if (handshake_at < 0 || handshake_at > presented_at + 2 * PERIOD + QUARTER || accepted_at != handshake_at) begin
        error($sformatf("the access in the first cycle after the reset was accepted %0d clk cycles after it was presented",
                        clk_cycles(presented_at, accepted_at)));
      end
      value = read_data;
      case_after = response;
      case (transfer)
        WRITE_INVALIDATE: begin
          // SLVERR only if the cancelled write could have started an invalidation that is still running
          if (response !== OKAY && !(which == AXI && written_before_reset && response === SLVERR)) begin
            error($sformatf("INVALIDATE in the first cycle after the reset answered %b", response));
          end
        end
        WRITE_REGION, WRITE_REGION_LATE_DATA: begin
          if (which == CORE) begin
            expected = normal ? new_value : 32'h0;
          end else if (which == BOTH) begin
            expected = 32'h0;
          end else begin
            expected = normal || (written_before_reset && value === new_value) ? new_value : old_value;
          end
          if (response !== OKAY || value !== expected) begin
            error($sformatf("REGION_BASE[%0d] reads %h with %b after the reset, expected %h", REGION, value, response,
                            expected));
          end
        end
        READ_REGION: begin
          expected = which == AXI ? old_value : 32'h0;
          if (response !== OKAY || value !== expected) begin
            error($sformatf("REGION_BASE[%0d] reads %h with %b after the reset, expected %h", REGION, value, response,
                            expected));
          end
        end
        default: begin
          expected = which == AXI ? STATUS_ON : 32'h0;
          if (response !== OKAY || value !== expected) begin
            error($sformatf("STATUS reads %h with %b after the reset, expected %h", value, response, expected));
          end
        end
      endcase
    end

    // SEQUENCER AND CONFIGURATION
    watch_power = 1'b0;
    if (!power_kept) begin
      error("hpu_power_req fell during rst_axi_n alone");
    end
    wait_inval_idle(INVAL_CYCLES + 2 * CORE_RESET_CYCLES, status);
    if (status !== (which == AXI ? STATUS_ON : 32'h0)) begin
      error($sformatf("STATUS %h once INVAL_BUSY is clear, expected %h", status, which == AXI ? STATUS_ON : 32'h0));
    end
    read_expect(CTRL, which == AXI ? 32'h1 : 32'h0);
    if (which != AXI) begin
      read_expect(ID, ID_VALUE);
      if (transfer == WRITE_INVALIDATE || transfer == READ_STATUS) begin
        read_expect(REGION_BASE, 32'h0);
      end
    end

    cases++;
    $display("CROSSING CASE %s: %s (handshake in cycle %0d, response %b in cycle %0d), then %s", case_name, outcome,
             case_handshake, case_result, case_response, transfer == WRITE_INVALIDATE
             ? $sformatf("INVALIDATE answered %b", case_after) : $sformatf("read %h", value));
    outcome = $sformatf("%s, %s", transfer_name(transfer), outcome);
    outcomes[outcome] = outcomes.exists(outcome) ? outcomes[outcome] + 1 : 1;
  endtask

  // SEQUENCE
  initial begin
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
          run_case(transfer_t'(t), reset_t'(r), c);
        end
      end
    end

    foreach (outcomes[name]) begin
      $display("CROSSING OUTCOME %s: %0d cases", name, outcomes[name]);
    end
    if (errors == 0 && cases > 0) begin
      $display("CROSSING PASS %0d cases: %0d transfers, %0d resets, %0d cycles in all", cases, TRANSFERS, RESETS,
               transfer_cycles.sum());
    end else begin
      $display("CROSSING FAIL %0d errors in %0d cases", errors, cases);
      $error("reset crossing run failed");
    end
    $finish;
  end

  initial begin
    #(longint'(PERIOD) * 200000);
    $display("CROSSING FAIL timeout");
    $error("reset crossing run timed out");
    $finish;
  end

endmodule
