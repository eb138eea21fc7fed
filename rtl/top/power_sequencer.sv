// Power sequencer of the switched partition domain.
module power_sequencer (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_mode,
  input  logic       raw_reset_n,

  input  logic       hpu_enable,
  input  logic       power_ok,
  input  logic       refill_outstanding,
  input  logic       inval_busy,

  output logic       hpu_power_req,
  output logic [5:0] cluster_clock_enable,
  output logic [5:0] clamp_enable,
  output logic [5:0] cluster_reset_n,

  output logic       hpu_active,
  output logic       hpu_on,
  output logic       power_busy
);

  localparam int RESET_CYCLES = 16;
  localparam int SHUTDOWN_CYCLES = 4;

  typedef enum logic [2:0] {
    OFF,
    REQUEST,
    RESET_RUN,
    CLAMP_OPEN,
    ON,
    SHUTDOWN
  } power_state_t;

  power_state_t state;
  logic [3:0]   count;
  logic         ok_seen_low;
  logic         power_request;
  logic [5:0]   clock_run;           // one copy beside each partition's clock gate
  logic [5:0]   clamp_open;          // one copy beside each partition's clamps
  logic [5:0]   partition_reset_n;
  logic         power_lost;
  logic         domain_on;

  assign power_lost = !hpu_enable || !power_ok;

  // NEXT STATE
  power_state_t state_next;
  logic [3:0]   count_next;

  always_comb begin
    state_next = state;
    count_next = '0;
    case (state)
      OFF: begin
        if (hpu_enable && ok_seen_low && !power_ok) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (!hpu_enable) begin
          state_next = SHUTDOWN;
        end else if (power_ok) begin
          state_next = RESET_RUN;
        end
      end
      RESET_RUN: begin
        count_next = count + 1'b1;
        if (power_lost) begin
          state_next = SHUTDOWN;
          count_next = '0;
        end else if (count == 4'(RESET_CYCLES - 1)) begin
          state_next = CLAMP_OPEN;
          count_next = '0;
        end
      end
      CLAMP_OPEN: begin
        if (power_lost) begin
          state_next = SHUTDOWN;
        end else if (!refill_outstanding && !inval_busy) begin
          state_next = ON;
        end
      end
      ON: begin
        if (power_lost) begin
          state_next = SHUTDOWN;
        end
      end
      SHUTDOWN: begin
        count_next = count + 1'b1;
        if (count == 4'(SHUTDOWN_CYCLES - 1)) begin
          state_next = OFF;
          count_next = '0;
        end
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= OFF;
      count <= '0;
    end else begin
      state <= state_next;
      count <= count_next;
    end
  end

  // A stale power-good must be seen low before the next request
  always_ff @(posedge clk) begin
    if (reset || state == SHUTDOWN) begin
      ok_seen_low <= 1'b0;
    end else if (!power_ok) begin
      ok_seen_low <= 1'b1;
    end
  end

  // RESET FLUSH
  // The partition clocks run in the first three cycles of a core-domain reset,
  // so that the partitions' registered resets take effect and their outputs
  // fall. They run even if the domain was off, which costs three edges into a
  // clamped partition and gives a known state after the first reset.
  logic [1:0] reset_flush;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_flush <= 2'd3;
    end else if (reset_flush != 2'd0) begin
      reset_flush <= reset_flush - 2'd1;
    end
  end

  // DOMAIN CONTROLS
  // Power-down closes the clamps and asserts reset first, stops the clocks
  // two cycles later and drops the request last.
  logic powered_next;

  assign powered_next = state_next == RESET_RUN || state_next == CLAMP_OPEN || state_next == ON;

  always_ff @(posedge clk) begin
    if (reset) begin
      power_request <= 1'b0;
      clock_run <= {6{reset_flush != 2'd0}};
      clamp_open <= '0;
      partition_reset_n <= '0;
      domain_on <= 1'b0;
    end else begin
      domain_on <= state_next == ON;
      power_request <= powered_next || state_next == REQUEST
                    || (state_next == SHUTDOWN && power_request && count_next != 4'(SHUTDOWN_CYCLES - 1));
      clock_run <= {6{powered_next || (state_next == SHUTDOWN && clock_run[0] && count_next < 4'd2)}};
      clamp_open <= {6{state_next == CLAMP_OPEN || state_next == ON}};
      partition_reset_n <= {6{state_next == ON}};
    end
  end

  // OUTPUTS
  assign hpu_power_req = power_request || test_mode;
  assign cluster_clock_enable = clock_run;
  assign clamp_enable = clamp_open | {6{test_mode}};

  for (genvar k = 0; k < 6; k++) begin : g_reset
    test_mux u_reset_bypass (
      .functional_in(partition_reset_n[k]),
      .test_in      (raw_reset_n),
      .test_mode    (test_mode),
      .data_out     (cluster_reset_n[k])
    );
  end

  assign hpu_active = domain_on;
  assign hpu_on = domain_on;
  assign power_busy = (state != OFF && state != ON) || (state == OFF && hpu_enable);

endmodule
