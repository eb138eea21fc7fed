// Code-region table and its address lookup pipeline.
module region_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  // REGISTER ACCESS
  input  logic        write_valid,
  input  logic [3:0]  write_index,
  input  logic [2:0]  write_field,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic [3:0]  read_index,
  input  logic [2:0]  read_field,
  output logic [31:0] read_data,

  // LOOKUP
  input  logic        lookup_valid,
  input  logic [4:0]  lookup_tag,
  input  logic [25:0] lookup_line,
  output logic        result_valid,
  output logic [4:0]  result_tag,
  output logic        result_hit,
  output logic [3:0]  result_region,
  output logic [57:0] result_host_line
);

  localparam int REGIONS = 16;

  localparam logic [2:0] FIELD_BASE    = 3'd0;
  localparam logic [2:0] FIELD_LIMIT   = 3'd1;
  localparam logic [2:0] FIELD_HOST_LO = 3'd2;
  localparam logic [2:0] FIELD_HOST_HI = 3'd3;
  localparam logic [2:0] FIELD_VALID   = 3'd4;

  logic [25:0] base      [REGIONS];
  logic [25:0] limit     [REGIONS];
  logic [25:0] host_low  [REGIONS];
  logic [31:0] host_high [REGIONS];
  logic        valid     [REGIONS];

  logic [31:0] strobe_mask;

  // TABLE WRITE
  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [31:0] mask);
    merge = (old_value & ~mask) | (new_value & mask);
  endfunction

  function automatic logic [25:0] merge_line(input logic [25:0] old_line, input logic [25:0] new_line, input logic [25:0] mask);
    merge_line = (old_line & ~mask) | (new_line & mask);
  endfunction

  // TABLE CLOCK
  // The table is written only by the driver, so its registers take a gated clock that runs in reset and in
  // the cycles that write the table.
  logic table_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (reset || write_valid),
    .test_enable(test_mode),
    .gated_clk  (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (reset) begin
      for (int r = 0; r < REGIONS; r++) begin
        base[r] <= '0;
        limit[r] <= '0;
        host_low[r] <= '0;
        host_high[r] <= '0;
        valid[r] <= 1'b0;
      end
    end else if (write_valid) begin
      case (write_field)
        FIELD_BASE: begin
          base[write_index] <= merge_line(base[write_index], write_data[31:6], strobe_mask[31:6]);
        end
        FIELD_LIMIT: begin
          limit[write_index] <= merge_line(limit[write_index], write_data[31:6], strobe_mask[31:6]);
        end
        FIELD_HOST_LO: begin
          host_low[write_index] <= merge_line(host_low[write_index], write_data[31:6], strobe_mask[31:6]);
        end
        FIELD_HOST_HI: begin
          host_high[write_index] <= merge(host_high[write_index], write_data, strobe_mask);
        end
        FIELD_VALID: begin
          if (write_strobe[0]) begin
            valid[write_index] <= write_data[0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // TABLE READ
  always_comb begin
    case (read_field)
      FIELD_BASE: read_data = {base[read_index], 6'b0};
      FIELD_LIMIT: read_data = {limit[read_index], 6'b0};
      FIELD_HOST_LO: read_data = {host_low[read_index], 6'b0};
      FIELD_HOST_HI: read_data = host_high[read_index];
      FIELD_VALID: read_data = {31'b0, valid[read_index]};
      default: read_data = '0;
    endcase
  end

  // LOOKUP INPUT
  logic        input_valid;
  logic [4:0]  input_tag;
  logic [25:0] input_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_tag <= lookup_tag;
    input_line <= lookup_line;
  end

  // RANGE COMPARES
  logic               select_valid;
  logic [4:0]         select_tag;
  logic [25:0]        select_line;
  logic [REGIONS-1:0] select_match;
  logic [REGIONS-1:0] match;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      match[r] = valid[r] && (input_line >= base[r]) && (input_line <= limit[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_tag <= input_tag;
    select_line <= input_line;
    select_match <= match;
  end

  // LOWEST MATCH AND OFFSET IN REGION
  // The entry is read one cycle after its range compare. A table write in
  // between can give the lookup a mix of old and new fields, which the
  // interface specification allows for a lookup in its pipeline.
  logic               offset_valid;
  logic [4:0]         offset_tag;
  logic               offset_hit;
  logic [3:0]         offset_region;
  logic [25:0]        offset_line;
  logic [57:0]        offset_host;
  logic [REGIONS-1:0] winner;
  logic [3:0]         winner_index;
  logic [25:0]        winner_base;
  logic [57:0]        winner_host;

  assign winner = select_match & ~(select_match - REGIONS'(1));

  always_comb begin
    winner_index = '0;
    winner_base = '0;
    winner_host = '0;
    for (int r = 0; r < REGIONS; r++) begin
      winner_index = winner_index | ({4{winner[r]}} & 4'(r));
      winner_base = winner_base | ({26{winner[r]}} & base[r]);
      winner_host = winner_host | ({58{winner[r]}} & {host_high[r], host_low[r]});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    offset_tag <= select_tag;
    offset_hit <= select_match != '0;
    offset_region <= winner_index;
    offset_line <= select_line - winner_base;
    offset_host <= winner_host;
  end

  // HOST LINE ADDRESS
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_tag <= offset_tag;
    result_hit <= offset_hit;
    result_region <= offset_region;
    result_host_line <= offset_host + {32'b0, offset_line};
  end

endmodule
