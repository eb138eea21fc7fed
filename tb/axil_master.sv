`timescale 1ns/1ps

module axil_master
  import yamuna_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // Tasks hand one write and one read at a time to the clocked process below, which drives and
  // samples the ports on the rising edge of axi_clk_out.
  logic awvalid_q;
  logic wvalid_q;
  logic bready_q;
  logic arvalid_q;
  logic rready_q;

  // The master is reset with the interface, so its valid and ready outputs fall with rst_axi_n itself
  assign awvalid = awvalid_q && rst_n;
  assign wvalid = wvalid_q && rst_n;
  assign bready = bready_q && rst_n;
  assign arvalid = arvalid_q && rst_n;
  assign rready = rready_q && rst_n;

  int ready_percent;
  bit order_random;
  bit hold_data;

  axi_command_t write_command;
  axi_command_t read_command;
  axi_result_t write_result;
  axi_result_t read_result;
  bit write_requested;
  bit read_requested;
  bit write_active;
  bit read_active;
  int unsigned write_done_count;
  int unsigned read_done_count;
  int unsigned aw_handshakes;
  int unsigned w_handshakes;
  int unsigned ar_handshakes;
  bit address_done;
  bit data_done;
  int address_delay;
  int data_delay;
  bit write_answer_phase;
  bit read_answer_phase;
  int write_last_handshake;
  int read_last_handshake;
  int unsigned axi_cycle;
  int reset_cycles;
  int core_reset_cycles;
  bit reset_seen;                 // outputs are unknown until the first reset
  bit checking;
  bit b_held;
  bit r_held;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;

  initial begin
    ready_percent = 80;
    order_random = 1;
    hold_data = 0;
    write_requested = 0;
    read_requested = 0;
    write_active = 0;
    read_active = 0;
    write_done_count = 0;
    read_done_count = 0;
    aw_handshakes = 0;
    w_handshakes = 0;
    ar_handshakes = 0;
    axi_cycle = 0;
    reset_cycles = 0;
    core_reset_cycles = 0;
    reset_seen = 0;
    b_held = 0;
    r_held = 0;
    awvalid_q = 0;
    awaddr = 0;
    wvalid_q = 0;
    wdata = 0;
    wstrb = 0;
    bready_q = 0;
    arvalid_q = 0;
    araddr = 0;
    rready_q = 0;
  end

  always @(posedge clk) begin
    axi_cycle = axi_cycle + 1;
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    core_reset_cycles = core_in_reset ? core_reset_cycles + 1 : 0;
    reset_seen = reset_seen || !rst_n;
    checking = rst_n && reset_seen;

    // PROTOCOL CHECKS
    if (reset_cycles >= 4 && (awready || wready || arready || bvalid || rvalid))
      fail($sformatf("AXI4-Lite ready or valid output high %0d cycles into rst_axi_n", reset_cycles));
    if (checking && core_reset_cycles >= 4 && (awready || wready || arready))
      fail("AXI4-Lite ready output high while the core domain is in reset");
    if (checking && b_held && !(bvalid && bresp == held_bresp))
      fail("axi_bvalid or axi_bresp changed before the response was taken");
    if (checking && r_held && !(rvalid && rresp == held_rresp && rdata == held_rdata))
      fail("axi_rvalid, axi_rresp or axi_rdata changed before the response was taken");
    b_held = checking && bvalid && !bready;
    r_held = checking && rvalid && !rready;
    held_bresp = bresp;
    held_rresp = rresp;
    held_rdata = rdata;
    if (checking && bvalid && !write_answer_phase)
      fail("axi_bvalid without a write in progress");
    if (checking && rvalid && !read_answer_phase)
      fail("axi_rvalid without a read in progress");
    if (checking && bvalid && bresp != 2'b00 && bresp != 2'b10)
      fail($sformatf("axi_bresp %b", bresp));
    if (checking && rvalid && rresp != 2'b00 && rresp != 2'b10)
      fail($sformatf("axi_rresp %b", rresp));

    if (!rst_n) begin
      // The master is reset with the interface, and accesses in progress end without a response
      if (write_active || write_requested) begin
        write_result.status = 1;
        write_done_count++;
      end
      if (read_active || read_requested) begin
        read_result.status = 1;
        read_done_count++;
      end
      write_active = 0;
      read_active = 0;
      write_requested = 0;
      read_requested = 0;
      write_answer_phase = 0;
      read_answer_phase = 0;
      awvalid_q <= 0;
      wvalid_q <= 0;
      bready_q <= 0;
      arvalid_q <= 0;
      rready_q <= 0;
    end
    else begin
      // WRITE
      if (write_active) begin
        if (((awvalid_q && awready) || (wvalid_q && wready)) && !address_done && !data_done)
          write_result.first_handshake = cycle_now;
        if (awvalid_q && awready) begin
          address_done = 1;
          aw_handshakes++;
          awvalid_q <= 0;
        end
        if (wvalid_q && wready) begin
          data_done = 1;
          w_handshakes++;
          wvalid_q <= 0;
        end
        if (write_answer_phase) begin
          if (bvalid && write_result.latency == 0) begin
            write_result.latency = axi_cycle - write_last_handshake;
            write_result.response_seen = cycle_now;
          end
          if (bvalid && bready) begin
            write_result.status = 0;
            write_result.response = bresp;
            write_result.answered = cycle_now;
            write_active = 0;
            write_answer_phase = 0;
            bready_q <= 0;
            write_done_count++;
          end
          else
            bready_q <= chance(ready_percent);
        end
        else if (address_done && data_done) begin
          write_answer_phase = 1;
          write_last_handshake = axi_cycle;
          write_result.accepted = cycle_now;
          bready_q <= chance(ready_percent);
        end
        else begin
          if (!address_done && !(awvalid_q && !awready)) begin
            if (address_delay == 0) begin
              awvalid_q <= 1;
              awaddr <= write_command.address;
            end
            else
              address_delay--;
          end
          if (!data_done && !(wvalid_q && !wready) && !hold_data) begin
            if (data_delay == 0) begin
              wvalid_q <= 1;
              wdata <= write_command.data;
              wstrb <= write_command.strobe;
            end
            else
              data_delay--;
          end
        end
      end
      else if (write_requested) begin
        write_requested = 0;
        write_active = 1;
        address_done = 0;
        data_done = 0;
        write_result.latency = 0;
        write_result.first_handshake = NEVER;
        write_result.started = cycle_now;
        address_delay = order_random ? random_range(0, 2) : 0;
        data_delay = order_random ? random_range(0, 2) : 0;
        if (address_delay == 0) begin
          awvalid_q <= 1;
          awaddr <= write_command.address;
        end
        if (data_delay == 0 && !hold_data) begin
          wvalid_q <= 1;
          wdata <= write_command.data;
          wstrb <= write_command.strobe;
        end
      end

      // READ
      if (read_active) begin
        if (!read_answer_phase) begin
          if (arvalid_q && arready) begin
            read_result.first_handshake = cycle_now;
            ar_handshakes++;
            arvalid_q <= 0;
            read_answer_phase = 1;
            read_last_handshake = axi_cycle;
            read_result.accepted = cycle_now;
            rready_q <= chance(ready_percent);
          end
        end
        else begin
          if (rvalid && read_result.latency == 0) begin
            read_result.latency = axi_cycle - read_last_handshake;
            read_result.response_seen = cycle_now;
          end
          if (rvalid && rready) begin
            read_result.status = 0;
            read_result.response = rresp;
            read_result.data = rdata;
            read_result.answered = cycle_now;
            read_active = 0;
            read_answer_phase = 0;
            rready_q <= 0;
            read_done_count++;
          end
          else
            rready_q <= chance(ready_percent);
        end
      end
      else if (read_requested) begin
        read_requested = 0;
        read_active = 1;
        read_result.latency = 0;
        read_result.first_handshake = NEVER;
        read_result.started = cycle_now;
        arvalid_q <= 1;
        araddr <= read_command.address;
      end
    end
  end

  // ACCESS TASKS
  // status: 0 answered, 1 cancelled by rst_axi_n
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output axi_result_t result);
    int unsigned ticket;
    wait (!write_requested && !write_active);
    write_command = '{address, data, strobe};
    ticket = write_done_count;
    write_requested = 1;
    wait (write_done_count != ticket);
    result = write_result;
  endtask

  task automatic read(input logic [11:0] address, output axi_result_t result);
    int unsigned ticket;
    wait (!read_requested && !read_active);
    read_command = '{address, 32'h0, 4'h0};
    ticket = read_done_count;
    read_requested = 1;
    wait (read_done_count != ticket);
    result = read_result;
    if (result.status != 0)
      result.data = 0;
  endtask

endmodule
