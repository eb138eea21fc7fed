// Fetch unit of one core with its line buffers, prefetch and loop hold.
module fetch_unit #(
  parameter int LINE_BUFFER_ENTRIES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  // FETCH PORT
  input  logic         fetch_req_valid,
  output logic         fetch_req_ready,
  input  logic [29:0]  fetch_req_addr,
  output logic         fetch_rsp_valid,
  input  logic         fetch_rsp_ready,
  output logic [31:0]  fetch_rsp_data,
  output logic         fetch_rsp_error,

  // LINE REQUEST TOWARD THE BANKS
  output logic         line_request_valid,
  output logic [25:0]  line_request_line,
  output logic [1:0]   line_request_row,
  output logic [1:0]   transfer_id,
  input  logic         line_request_grant,

  // ROWS FROM THE BANK
  input  logic         bank_row_valid,
  input  logic [1:0]   bank_row_id,
  input  logic [1:0]   bank_row_index,
  input  logic [3:0]   bank_row_region,
  input  logic [127:0] bank_row_data,

  // ROWS FROM THE REFILL PORT
  input  logic         refill_row_valid,
  input  logic [1:0]   refill_row_index,
  input  logic [3:0]   refill_row_region,
  input  logic         refill_row_error,
  input  logic         refill_row_drop,
  input  logic [127:0] refill_row_data,
  input  logic         retry,

  // INVALIDATION
  input  logic         inval_valid,
  input  logic [3:0]   inval_region,

  output logic         busy
);

  // Local copy of the partition reset. The unit's logic and its gated outputs
  // both follow this register, so the gates start next to the ports.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int ENTRIES = LINE_BUFFER_ENTRIES;
  localparam int INDEX_WIDTH = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;

  // REQUEST STAGE
  logic        request_valid;
  logic        request_fresh;
  logic [29:0] request_address;
  logic        queued_valid;
  logic [29:0] queued_address;

  // RESPONSE REGISTER
  logic        response_valid;
  logic [31:0] response_data;
  logic        response_error;

  // STREAM HISTORY
  logic        last_valid;
  logic [29:0] last_address;
  logic [29:0] next_address;
  logic        current_valid;
  logic [25:0] current_line;
  logic [1:0]  left_valid;
  logic [25:0] left_line [2];
  logic        loop_active;
  logic [25:0] loop_first;
  logic [25:0] loop_last;

  // LINE BUFFERS
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_error;
  logic [ENTRIES-1:0] entry_demand;
  logic [25:0]        entry_line [ENTRIES];
  logic [3:0]         entry_region [ENTRIES];
  logic [3:0]         entry_filled [ENTRIES];
  logic [127:0]       entry_data [ENTRIES][4];

  // LINE TRANSFER
  logic                   transfer_active;
  logic                   transfer_requesting;
  logic                   transfer_allocating;
  logic [1:0]             transfer_settle;
  logic                   transfer_demand;
  logic                   transfer_region_known;
  logic [3:0]             transfer_region;
  logic [25:0]            transfer_line;
  logic [1:0]             transfer_row;
  logic [INDEX_WIDTH-1:0] transfer_entry;
  logic [1:0]             transfer_count;

  logic [25:0] request_line;
  logic [1:0]  request_row;
  logic [1:0]  request_word;

  assign request_line = request_address[29:4];
  assign request_row = request_address[3:2];
  assign request_word = request_address[1:0];

  // LINE BUFFER LOOKUP
  logic [ENTRIES-1:0] line_match;
  logic [ENTRIES-1:0] row_hit;
  logic [ENTRIES-1:0] error_demand_hit;
  logic [ENTRIES-1:0] error_prefetch_hit;
  logic [31:0]        hit_word;

  always_comb begin
    hit_word = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      line_match[e] = entry_valid[e] && (entry_line[e] == request_line);
      row_hit[e] = line_match[e] && entry_filled[e][request_row] && !entry_error[e];
      error_demand_hit[e] = line_match[e] && entry_error[e] && entry_demand[e];
      error_prefetch_hit[e] = line_match[e] && entry_error[e] && !entry_demand[e];
      hit_word = hit_word | ({32{row_hit[e]}} & entry_data[e][request_row][request_word*32 +: 32]);
    end
  end

  // ROW ARRIVAL
  logic         waiting_for_rows;
  logic         bank_accept;
  logic         refill_accept;
  logic         arrival_valid;
  logic         arrival_good;
  logic         arrival_error;
  logic         arrival_drop;
  logic [1:0]   arrival_row;
  logic [3:0]   arrival_region;
  logic [127:0] arrival_data;
  logic [3:0]   arrival_filled;

  assign waiting_for_rows = transfer_active && !transfer_requesting && !transfer_allocating;
  assign bank_accept = bank_row_valid && (bank_row_id == transfer_count) && waiting_for_rows;
  assign refill_accept = refill_row_valid && waiting_for_rows;
  assign arrival_valid = bank_accept || refill_accept;
  assign arrival_good = bank_accept || (refill_accept && !refill_row_error && !refill_row_drop);
  assign arrival_error = refill_accept && refill_row_error;
  assign arrival_drop = refill_accept && refill_row_drop;
  assign arrival_row = bank_accept ? bank_row_index : refill_row_index;
  assign arrival_region = bank_accept ? bank_row_region : refill_row_region;
  assign arrival_data = bank_accept ? bank_row_data : refill_row_data;

  // Rows from a bank belong to a cached, good line and count at once. Refill rows count only
  // with the last good row, because a refill may still end in error or drop.
  logic [3:0] arrival_rows;

  always_comb begin
    if (bank_accept) begin
      arrival_rows = 4'b0001 << arrival_row;
    end else if (arrival_good && (arrival_row == 2'd3)) begin
      arrival_rows = 4'b1111;
    end else begin
      arrival_rows = 4'b0000;
    end
    arrival_filled = arrival_rows;
    for (int e = 0; e < ENTRIES; e++) begin
      if (transfer_entry == INDEX_WIDTH'(e)) begin
        arrival_filled = arrival_filled | entry_filled[e];
      end
    end
  end

  // RESPONSE SELECTION
  logic        transfer_match;
  logic        bypass_hit;
  logic [31:0] bypass_word;
  logic        response_free;
  logic        request_hit;
  logic        request_error;
  logic        resolve;

  assign transfer_match = transfer_active && (transfer_line == request_line);
  assign bypass_hit = arrival_good && transfer_match && arrival_rows[request_row]
                      && (arrival_row == request_row);
  assign bypass_word = arrival_data[request_word*32 +: 32];
  assign response_free = !response_valid || fetch_rsp_ready;
  assign request_hit = (row_hit != '0) || bypass_hit;
  assign request_error = (error_demand_hit != '0);
  assign resolve = request_valid && response_free && (request_hit || request_error);

  // DEMAND AND TRANSFER EVENTS
  logic demand_needed;
  logic demand_start;
  logic transfer_complete;
  logic transfer_finish;
  logic transfer_retry;
  logic transfer_kill;
  logic prefetch_abort;

  assign demand_needed = request_valid && (line_match == '0) && !transfer_match;
  assign demand_start = demand_needed && !(transfer_active && transfer_demand);
  assign transfer_complete = arrival_good && (arrival_filled == 4'b1111);
  assign transfer_finish = transfer_complete || arrival_error;
  assign transfer_retry = arrival_drop || (retry && waiting_for_rows);
  assign transfer_kill = inval_valid && transfer_active
                         && (!transfer_region_known || (transfer_region == inval_region));
  assign prefetch_abort = demand_start && transfer_active && !transfer_finish;

  // PREFETCH CANDIDATES
  // Candidate 0 is the current line and each further one follows the loop wrap. They are
  // registered to keep the increment chain off the transfer start path, so they lag the
  // current line by one cycle.
  logic [25:0]        candidate [ENTRIES];
  logic [25:0]        candidate_next [ENTRIES];
  logic [25:0]        candidate_held [ENTRIES];
  logic [ENTRIES-1:0] candidate_present;
  logic [ENTRIES-1:0] candidate_wraps_next;
  logic [ENTRIES-1:0] candidate_wraps_held;
  logic [ENTRIES-1:0] candidate_wraps;

  // The two followers are formed side by side rather than as a chain of increments.
  logic [25:0] current_plus_one;
  logic [25:0] current_plus_two;
  logic [25:0] first_plus_one;
  logic        at_loop_last;
  logic        before_loop_last;
  logic        single_line_loop;

  assign current_plus_one = current_line + 26'd1;
  assign current_plus_two = current_line + 26'd2;
  assign first_plus_one = loop_first + 26'd1;
  assign at_loop_last = loop_active && (current_line == loop_last);
  assign before_loop_last = loop_active && (current_plus_one == loop_last);
  assign single_line_loop = loop_first == loop_last;

  logic [25:0] follower [3];
  logic [2:0]  follower_wraps;

  // Prefetch stops at the last line of the address space and never wraps to line 0.
  always_comb begin
    follower_wraps[0] = 1'b0;
    follower_wraps[1] = !at_loop_last && (current_line == '1);
    follower_wraps[2] = !at_loop_last && !before_loop_last && (current_line[25:1] == '1);
  end

  always_comb begin
    follower[0] = current_line;
    follower[1] = at_loop_last ? loop_first : current_plus_one;
    if (at_loop_last) begin
      follower[2] = single_line_loop ? loop_first : first_plus_one;
    end else begin
      follower[2] = before_loop_last ? loop_first : current_plus_two;
    end
    for (int k = 0; k < ENTRIES; k++) begin
      candidate_next[k] = follower[k];
      candidate_wraps_next[k] = follower_wraps[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < ENTRIES; k++) begin
      candidate_held[k] <= candidate_next[k];
      candidate_wraps_held[k] <= candidate_wraps_next[k];
    end
  end

  always_comb begin
    candidate[0] = current_line;
    candidate_wraps[0] = 1'b0;
    for (int k = 1; k < ENTRIES; k++) begin
      candidate[k] = candidate_held[k];
      candidate_wraps[k] = candidate_wraps_held[k];
    end
  end

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      candidate_present[k] = transfer_active && (transfer_line == candidate[k]);
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e] && (entry_line[e] == candidate[k])) begin
          candidate_present[k] = 1'b1;
        end
      end
    end
  end

  logic        prefetch_allowed;
  logic        prefetch_found;
  logic [25:0] prefetch_line;
  logic        prefetch_start;

  always_comb begin
    prefetch_found = 1'b0;
    prefetch_line = current_line;
    for (int k = ENTRIES - 1; k >= 1; k--) begin
      if (!candidate_present[k] && !candidate_wraps[k] && (candidate[k] != current_line)) begin
        prefetch_found = 1'b1;
        prefetch_line = candidate[k];
      end
    end
  end

  assign prefetch_allowed = current_valid && !transfer_active && !demand_needed
                            && !(request_valid && (error_prefetch_hit != '0)) && !inval_valid;
  assign prefetch_start = prefetch_allowed && prefetch_found;

  // VICTIM ENTRY
  logic [ENTRIES-1:0]     entry_wanted;
  logic                   victim_found;
  logic [INDEX_WIDTH-1:0] victim;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_wanted[e] = 1'b0;
      for (int k = 0; k < ENTRIES; k++) begin
        if (entry_line[e] == candidate[k]) begin
          entry_wanted[e] = entry_valid[e];
        end
      end
    end
    victim_found = transfer_demand;
    victim = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_valid[e] && !entry_wanted[e]) begin
        victim_found = 1'b1;
        victim = INDEX_WIDTH'(e);
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        victim_found = 1'b1;
        victim = INDEX_WIDTH'(e);
      end
    end
  end

  logic allocate_now;
  logic allocate_cancel;

  // The victim is chosen in the third cycle of a transfer, once the candidates follow the
  // current line of the demand; the first row cannot arrive before the fourth.
  assign allocate_now = transfer_active && transfer_allocating && (transfer_settle == 2'd0)
                        && victim_found && !transfer_kill && !prefetch_abort;
  assign allocate_cancel = transfer_active && transfer_allocating && (transfer_settle == 2'd0)
                           && !victim_found;

  // REQUEST QUEUE
  logic accept;
  logic request_free;

  assign fetch_req_ready = reset_n && !queued_valid;
  assign accept = fetch_req_valid && fetch_req_ready;
  assign request_free = !request_valid || resolve;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_fresh <= 1'b0;
      queued_valid <= 1'b0;
    end else begin
      request_fresh <= 1'b0;
      if (request_free) begin
        if (queued_valid) begin
          request_valid <= 1'b1;
          request_fresh <= 1'b1;
          queued_valid <= accept;
        end else begin
          request_valid <= accept;
          request_fresh <= accept;
        end
      end else if (accept) begin
        queued_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_free) begin
      request_address <= queued_valid ? queued_address : fetch_req_addr;
    end
    if (accept && !(request_free && !queued_valid)) begin
      queued_address <= fetch_req_addr;
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end else if (resolve) begin
      response_valid <= 1'b1;
      response_error <= request_error;
    end else if (fetch_rsp_ready) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve) begin
      if (request_error) begin
        response_data <= '0;
      end else if (bypass_hit) begin
        response_data <= bypass_word;
      end else begin
        response_data <= hit_word;
      end
    end
  end

  assign fetch_rsp_valid = reset_n && response_valid;
  assign fetch_rsp_data = response_data;
  assign fetch_rsp_error = reset_n && response_error;

  // STREAM HISTORY AND LOOP RANGE
  // Branch direction is found in the cycle after the accept and applied one cycle later,
  // to keep the wide compares apart.
  logic        history_valid;
  logic [25:0] history_line;
  logic        history_branch;
  logic        history_backward;
  logic        branch;
  logic        backward;
  logic        in_loop;
  logic        known_target;
  logic        line_change;
  logic        loop_mark;
  logic        loop_long;
  logic        range_long;

  assign branch = last_valid && (request_address != next_address);
  assign backward = last_valid && (request_address < last_address);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_valid <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      history_valid <= request_valid && request_fresh;
      if (request_valid && request_fresh) begin
        last_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && request_fresh) begin
      last_address <= request_address;
      next_address <= request_address + 30'd1;
      history_line <= request_line;
      history_branch <= branch;
      history_backward <= backward;
    end
  end

  assign in_loop = loop_active && (history_line >= loop_first) && (history_line <= loop_last);
  assign known_target = (current_valid && (history_line == current_line))
                        || (left_valid[0] && (history_line == left_line[0]))
                        || (left_valid[1] && (history_line == left_line[1]));
  assign line_change = !current_valid || (history_line != current_line);

  // A range that the line buffers cannot hold gives way to any later backward branch that
  // qualifies, so that a short loop entered from a line above it is still marked.
  assign range_long = (current_line - history_line) >= 26'(ENTRIES);
  assign loop_mark = (!in_loop || loop_long) && history_branch && history_backward && known_target;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
      left_valid <= '0;
      loop_active <= 1'b0;
    end else if (history_valid) begin
      if (in_loop) begin
        loop_active <= 1'b1;
      end else if (history_branch && history_backward && known_target) begin
        loop_active <= 1'b1;
      end else begin
        loop_active <= 1'b0;
      end
      if (line_change) begin
        current_valid <= 1'b1;
        left_valid[0] <= current_valid;
        if (!(left_valid[0] && (left_line[0] == history_line))) begin
          left_valid[1] <= left_valid[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (history_valid) begin
      if (loop_mark) begin
        loop_first <= history_line;
        loop_last <= current_line;
        loop_long <= range_long;
      end
      if (line_change) begin
        current_line <= history_line;
        left_line[0] <= current_line;
        if (!(left_valid[0] && (left_line[0] == history_line))) begin
          left_line[1] <= left_line[0];
        end
      end
    end
  end

  // LINE TRANSFER
  logic transfer_start;
  logic transfer_end;

  assign transfer_start = demand_start || prefetch_start;
  assign transfer_end = transfer_finish || transfer_kill || allocate_cancel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transfer_active <= 1'b0;
      transfer_requesting <= 1'b0;
      transfer_allocating <= 1'b0;
      transfer_settle <= '0;
      transfer_demand <= 1'b0;
      transfer_region_known <= 1'b0;
      transfer_count <= '0;
    end else begin
      if (transfer_settle != 2'd0) begin
        transfer_settle <= transfer_settle - 2'd1;
      end
      if (line_request_grant) begin
        transfer_requesting <= 1'b0;
      end
      if (allocate_now) begin
        transfer_allocating <= 1'b0;
      end
      if (arrival_good) begin
        transfer_region_known <= 1'b1;
      end
      if (transfer_retry) begin
        transfer_requesting <= 1'b1;
        transfer_region_known <= 1'b0;
      end
      if (transfer_end) begin
        transfer_active <= 1'b0;
      end
      if (transfer_start) begin
        transfer_active <= 1'b1;
        transfer_requesting <= 1'b1;
        transfer_allocating <= 1'b1;
        transfer_settle <= 2'd2;
        transfer_demand <= demand_start;
        transfer_region_known <= 1'b0;
      end
      // A new count makes every row, miss and retry of the old transfer stale.
      if (transfer_start || transfer_retry || transfer_kill || allocate_cancel) begin
        transfer_count <= transfer_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_now) begin
      transfer_entry <= victim;
    end
    if (arrival_good && !transfer_region_known) begin
      transfer_region <= arrival_region;
    end
    if (transfer_start) begin
      transfer_line <= demand_start ? request_line : prefetch_line;
      transfer_row <= demand_start ? request_row : 2'd0;
    end
  end

  assign line_request_valid = transfer_active && transfer_requesting;
  assign line_request_line = transfer_line;
  assign line_request_row = transfer_row;
  assign transfer_id = transfer_count;

  // LINE BUFFER STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_error <= '0;
      entry_demand <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_filled[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate_now && (victim == INDEX_WIDTH'(e))) begin
          entry_valid[e] <= 1'b1;
          entry_error[e] <= 1'b0;
          entry_demand[e] <= transfer_demand;
          entry_filled[e] <= '0;
        end
        if (arrival_valid && (transfer_entry == INDEX_WIDTH'(e))) begin
          if (arrival_good) begin
            entry_filled[e] <= arrival_filled;
          end
          if (arrival_error) begin
            entry_error[e] <= 1'b1;
            entry_filled[e] <= '0;
          end
        end
        if (transfer_retry && (transfer_entry == INDEX_WIDTH'(e))) begin
          entry_filled[e] <= '0;
        end

        // discard after an error response or when a demand finds a prefetch error
        if (resolve && error_demand_hit[e]) begin
          entry_valid[e] <= 1'b0;
        end
        if (request_valid && error_prefetch_hit[e]) begin
          entry_valid[e] <= 1'b0;
        end

        // aborted or killed transfer
        if ((prefetch_abort || transfer_kill) && !transfer_allocating
            && (transfer_entry == INDEX_WIDTH'(e))) begin
          entry_valid[e] <= 1'b0;
        end

        // invalidation pass
        if (inval_valid && (entry_error[e]
                            || ((entry_filled[e] != '0) && (entry_region[e] == inval_region)))) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate_now && (victim == INDEX_WIDTH'(e))) begin
        entry_line[e] <= transfer_line;
      end
      if (arrival_good && (transfer_entry == INDEX_WIDTH'(e))) begin
        entry_region[e] <= arrival_region;
        for (int r = 0; r < 4; r++) begin
          if (arrival_row == 2'(r)) begin
            entry_data[e][r] <= arrival_data;
          end
        end
      end
    end
  end

  assign busy = request_valid || queued_valid || response_valid || transfer_active;

endmodule
