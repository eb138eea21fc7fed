// Configuration and status registers in the core clock domain.
module config_regs (
  input  logic        clk,
  input  logic        reset,

  // ACCESS FROM THE AXI4-LITE INTERFACE
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [11:2] request_address,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_wstrb,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_rdata,

  // REGION TABLE
  output logic        table_write_valid,
  output logic [3:0]  table_index,
  output logic [2:0]  table_field,
  output logic [31:0] table_write_data,
  output logic [3:0]  table_write_strobe,
  input  logic [31:0] table_read_data,

  // CONTROL AND STATUS
  output logic        hpu_enable,
  output logic        inval_start,
  output logic [3:0]  inval_region,
  input  logic        inval_busy,
  input  logic        hpu_on,
  input  logic        power_busy,
  input  logic [5:0]  cluster_idle
);

  localparam logic [31:0] ID_VALUE = 32'h5943_0100;

  logic [11:0] address;
  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_invalidate;
  logic        is_region;
  logic        access;

  // DECODE
  assign address = {request_address, 2'b00};
  assign is_id = address == 12'h000;
  assign is_ctrl = address == 12'h004;
  assign is_status = address == 12'h008;
  assign is_invalidate = address == 12'h00C;
  assign is_region = address[11:10] == 2'b00 && (address[9:8] == 2'b01 || address[9:8] == 2'b10)
                     && address[4:2] <= 3'd4;

  // Region blocks start at 0x100, so the index is address[8:5] - 8
  assign table_index = {~address[8], address[7:5]};
  assign table_field = address[4:2];
  assign table_write_data = request_wdata;
  assign table_write_strobe = request_wstrb;

  // One access per request, taken while no response is pending
  assign access = request_valid && !response_valid;

  // WRITES
  assign table_write_valid = access && request_write && is_region;
  assign inval_start = access && request_write && is_invalidate && !inval_busy && request_wstrb[0];
  assign inval_region = request_wdata[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      hpu_enable <= 1'b0;
    end else if (access && request_write && is_ctrl && request_wstrb[0]) begin
      hpu_enable <= request_wdata[0];
    end
  end

  // RESPONSE
  logic        access_error;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end else if (is_ctrl) begin
      read_value = {31'b0, hpu_enable};
    end else if (is_status) begin
      read_value = {18'b0, cluster_idle, 5'b0, inval_busy, power_busy, hpu_on};
    end else if (is_region) begin
      read_value = table_read_data;
    end
  end

  always_comb begin
    if (request_write) begin
      access_error = !(is_ctrl || is_region || (is_invalidate && !(inval_busy && request_wstrb[0])));
    end else begin
      access_error = !(is_id || is_ctrl || is_status || is_invalidate || is_region);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else if (access) begin
      response_valid <= 1'b1;
    end else if (!request_valid) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      response_error <= access_error;
      response_rdata <= (request_write || access_error) ? 32'b0 : read_value;
    end
  end

endmodule
