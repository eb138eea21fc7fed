`timescale 1ns/1ps

package yamuna_tb_pkg;

  // SIZES AND TIME
  localparam int CORES = 24;
  localparam int CLUSTERS = 6;
  localparam int REGIONS = 16;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // A refill reaches its units a bounded time after its region lookup or its DMA beat. Errors are
  // accepted only from a lookup or a DMA error beat inside this many cycles before the request.
  localparam longint REFILL_SLACK = 96;

  longint cycle_now;
  int unsigned error_count;
  int unsigned check_count;
  longint unsigned prng_state;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", cycle_now, text);
    if (error_count == 40)
      $display("ERROR further errors not printed");
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator, so that a seed gives the same run in every simulator.
  function automatic void random_seed(longint unsigned seed);
    prng_state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
    if (prng_state == 0)
      prng_state = 1;
  endfunction

  function automatic int unsigned random32();
    longint unsigned product;
    prng_state = prng_state ^ (prng_state >> 12);
    prng_state = prng_state ^ (prng_state << 25);
    prng_state = prng_state ^ (prng_state >> 27);
    product = prng_state * 64'h2545_f491_4f6c_dd1d;
    return product[63:32];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + random32() % (high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  // HOST MEMORY
  // Every host word is a hash of its address, so any instruction follows from the region table.
  function automatic logic [31:0] host_word(longint unsigned host_line, int unsigned word);
    longint unsigned x;
    x = (host_line << 4) | longint'(word & 15);
    x = x ^ (x >> 33);
    x = x * 64'hff51_afd7_ed55_8ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ce_b9fe_1a85_ec53;
    x = x ^ (x >> 33);
    return x[31:0];
  endfunction

  function automatic logic [255:0] host_beat(longint unsigned host_line, int unsigned beat);
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = host_word(host_line, 8 * beat + i);
    return data;
  endfunction

  function automatic logic [29:0] word_address(longint unsigned line, int unsigned word);
    return 30'((line << 4) | longint'(word & 15));
  endfunction

  // AXI4-LITE ACCESSES
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } axi_command_t;

  typedef struct {
    int status;
    logic [1:0] response;
    logic [31:0] data;
    longint started;
    longint accepted;
    longint answered;
    longint first_handshake;
    longint response_seen;
    int latency;
  } axi_result_t;

  // REGION SNAPSHOTS
  // Each write of a region register makes a new state of that entry. A state may still be used by
  // a lookup until the write that replaces it has been answered, and its lines may stay cached until
  // an invalidation of the region, a power-down or rst_n removes them.
  typedef struct {
    int region;
    bit valid;
    longint unsigned base;
    longint unsigned limit;
    longint unsigned host;
    longint added;
    longint superseded;
    longint current_until;
    longint removed;
  } snapshot_t;

  class reference_model;
    logic [31:0] base_register[REGIONS];
    logic [31:0] limit_register[REGIONS];
    logic [31:0] host_low_register[REGIONS];
    logic [31:0] host_high_register[REGIONS];
    logic [31:0] valid_register[REGIONS];
    logic [31:0] ctrl_register;
    snapshot_t snapshots[$];
    int current[REGIONS];
    longint dma_error_time[longint unsigned];
    longint last_inval_write;
    longint last_inval_seen_done;
    int inval_busy;                 // INVAL_BUSY as the bench knows it: 0, 1, or -1 for either

    function new();
      snapshots = {};
      reset_registers(0);
    endfunction

    // The core domain may run for up to 8 cycles after rst_n falls.
    function void reset_registers(longint now);
      for (int i = 0; i < snapshots.size(); i++) begin
        if (snapshots[i].removed > now + 8)
          snapshots[i].removed = now + 8;
        if (snapshots[i].superseded > now)
          snapshots[i].superseded = now;
        if (snapshots[i].current_until > now + 8)
          snapshots[i].current_until = now + 8;
      end
      for (int r = 0; r < REGIONS; r++) begin
        base_register[r] = 0;
        limit_register[r] = 0;
        host_low_register[r] = 0;
        host_high_register[r] = 0;
        valid_register[r] = 0;
        add_snapshot(r, now);
      end
      ctrl_register = 0;
      dma_error_time.delete();
      last_inval_write = -NEVER;
      last_inval_seen_done = -NEVER;
      inval_busy = 0;
    endfunction

    function void add_snapshot(int r, longint now);
      snapshot_t s;
      s.region = r;
      s.valid = valid_register[r][0];
      s.base = longint'(base_register[r][31:6]);
      s.limit = longint'(limit_register[r][31:6]);
      s.host = (longint'(host_high_register[r]) << 26) | longint'(host_low_register[r][31:6]);
      s.added = now;
      s.superseded = NEVER;
      s.current_until = NEVER;
      s.removed = NEVER;
      snapshots.push_back(s);
      current[r] = snapshots.size() - 1;
    endfunction

    // Register write as the interface specification's table of write rules gives it. Returns the
    // expected response: 0 OKAY, 2 SLVERR, or -2 for either, which only an INVALIDATE with lane 0 gets
    // while INVAL_BUSY may clear at any time.
    function int write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                longint now, output int changed_region, output int old_snapshot);
      logic [31:0] mask;
      logic [31:0] old_value;
      logic [31:0] new_value;
      int r;
      int field;
      changed_region = -1;
      old_snapshot = -1;
      for (int b = 0; b < 4; b++)
        mask[8*b +: 8] = {8{strobe[b]}};
      address[1:0] = 2'b00;
      if (address == 12'h004) begin
        if (strobe[0])
          ctrl_register = {31'b0, data[0]};
        return 0;
      end
      if (address == 12'h000 || address == 12'h008)
        return 2;
      if (address == 12'h00c) begin
        if (!strobe[0])
          return 0;
        return inval_busy == 0 ? 0 : inval_busy == 1 ? 2 : -2;
      end
      if (address < 12'h100 || address >= 12'h300)
        return 2;
      r = (address - 12'h100) >> 5;
      field = (address[4:0]) >> 2;
      if (field > 4)
        return 2;
      case (field)
        0: old_value = base_register[r];
        1: old_value = limit_register[r];
        2: old_value = host_low_register[r];
        3: old_value = host_high_register[r];
        default: old_value = valid_register[r];
      endcase
      new_value = (old_value & ~mask) | (data & mask);
      if (field <= 2)
        new_value[5:0] = 6'b0;
      if (field == 4)
        new_value[31:1] = 31'b0;
      case (field)
        0: base_register[r] = new_value;
        1: limit_register[r] = new_value;
        2: host_low_register[r] = new_value;
        3: host_high_register[r] = new_value;
        default: valid_register[r] = new_value;
      endcase
      if (new_value != old_value) begin
        old_snapshot = current[r];
        snapshots[old_snapshot].superseded = now;
        add_snapshot(r, now);
        changed_region = r;
      end
      return 0;
    endfunction

    function void write_answered(int old_snapshot, longint now);
      if (old_snapshot >= 0 && snapshots[old_snapshot].current_until > now)
        snapshots[old_snapshot].current_until = now;
    endfunction

    // Expected read data of a register (ignoring STATUS, which the caller judges)
    function int read_register(logic [11:0] address, output logic [31:0] data);
      int r;
      int field;
      data = 0;
      address[1:0] = 2'b00;
      case (address)
        12'h000: begin
          data = 32'h5943_0100;
          return 0;
        end
        12'h004: begin
          data = ctrl_register;
          return 0;
        end
        12'h008, 12'h00c:
          return 0;
        default: ;
      endcase
      if (address < 12'h100 || address >= 12'h300)
        return 2;
      r = (address - 12'h100) >> 5;
      field = (address[4:0]) >> 2;
      case (field)
        0: data = base_register[r];
        1: data = limit_register[r];
        2: data = host_low_register[r];
        3: data = host_high_register[r];
        4: data = valid_register[r];
        default: return 2;
      endcase
      return 0;
    endfunction

    function bit covers(int index, longint unsigned line);
      return snapshots[index].valid && snapshots[index].base <= line && line <= snapshots[index].limit;
    endfunction

    function longint unsigned host_of(int index, longint unsigned line);
      return (snapshots[index].host + (line - snapshots[index].base)) & 58'h3ff_ffff_ffff_ffff;
    endfunction

    // Host line of a handler line under the present table, or -1 where no region matches
    function longint current_host(longint unsigned line);
      for (int r = 0; r < REGIONS; r++)
        if (covers(current[r], line))
          return longint'(host_of(current[r], line));
      return -1;
    endfunction

    // INVALIDATION AND POWER
    function void invalidation_written(longint now);
      last_inval_write = now;
      inval_busy = -1;
    endfunction

    // The bench holds an invalidation back and has read INVAL_BUSY set
    function void invalidation_held(bit held);
      inval_busy = held ? 1 : -1;
    endfunction

    function void invalidation_done(int r, longint written, longint seen);
      for (int i = 0; i < snapshots.size(); i++)
        if (snapshots[i].region == r && snapshots[i].superseded <= written && snapshots[i].removed > seen)
          snapshots[i].removed = seen;
      last_inval_seen_done = seen;
      inval_busy = 0;
    endfunction

    function void powered_off(longint seen);
      for (int i = 0; i < snapshots.size(); i++)
        if (snapshots[i].superseded <= seen && snapshots[i].removed > seen)
          snapshots[i].removed = seen;
    endfunction

    function void dma_error(longint unsigned host_line, longint now);
      dma_error_time[host_line] = now;
    endfunction

    // DMA REQUEST CHECK
    // The host line must follow from a state that a lookup could have used shortly before.
    function bit host_line_legal(longint unsigned host_line, longint raised);
      for (int i = 0; i < snapshots.size(); i++) begin
        if (!snapshots[i].valid || snapshots[i].limit < snapshots[i].base)
          continue;
        if (snapshots[i].added > raised || snapshots[i].current_until < raised - REFILL_SLACK)
          continue;
        if (((host_line - snapshots[i].host) & 58'h3ff_ffff_ffff_ffff) <= snapshots[i].limit - snapshots[i].base)
          return 1;
      end
      return 0;
    endfunction

    // FETCH RESPONSE CHECK
    function bit data_possible(longint unsigned line, int unsigned word, longint accepted, longint responded,
                               logic [31:0] data);
      for (int r = 0; r < REGIONS; r++)
        if (covers(current[r], line) && snapshots[current[r]].added <= responded)
          if (host_word(host_of(current[r], line), word) == data)
            return 1;
      for (int i = snapshots.size() - 1; i >= 0; i--) begin
        if (!covers(i, line) || snapshots[i].added > responded || snapshots[i].removed <= accepted)
          continue;
        if (host_word(host_of(i, line), word) == data)
          return 1;
      end
      return 0;
    endfunction

    // An error needs a lookup that found no region, or a DMA error beat of a host line that the
    // line could map to, within the window before the response.
    function bit error_possible(longint unsigned line, longint accepted, longint responded);
      longint window_start;
      bit every_region_free;
      window_start = accepted - REFILL_SLACK;
      if (accepted > last_inval_seen_done && last_inval_write > window_start)
        window_start = last_inval_write;
      every_region_free = 1;
      for (int r = 0; r < REGIONS; r++) begin
        bit free_here;
        free_here = 0;
        for (int i = 0; i < snapshots.size(); i++) begin
          if (snapshots[i].region != r)
            continue;
          if (snapshots[i].added > responded || snapshots[i].current_until < window_start)
            continue;
          if (!covers(i, line))
            free_here = 1;
        end
        if (!free_here)
          every_region_free = 0;
      end
      if (every_region_free)
        return 1;
      for (int i = 0; i < snapshots.size(); i++) begin
        longint unsigned host_line;
        if (!covers(i, line) || snapshots[i].added > responded || snapshots[i].removed <= accepted)
          continue;
        host_line = host_of(i, line);
        if (dma_error_time.exists(host_line))
          if (dma_error_time[host_line] >= accepted - REFILL_SLACK && dma_error_time[host_line] <= responded)
            return 1;
      end
      return 0;
    endfunction

    function void check_fetch(int core, logic [29:0] address, longint accepted, longint responded,
                              logic [31:0] data, bit error);
      longint unsigned line;
      int unsigned word;
      longint expected_host;
      line = longint'(address[29:4]);
      word = address[3:0];
      check_count++;
      expected_host = current_host(line);
      if (error) begin
        if (data != 0)
          fail($sformatf("core %0d word address %h: error response with data %h, expected 0",
                         core, address, data));
        if (!error_possible(line, accepted, responded))
          fail($sformatf("core %0d word address %h (accepted %0d): error response, expected %h",
                         core, address, accepted,
                         expected_host < 0 ? 32'h0 : host_word(longint'(expected_host), word)));
      end
      else if (!data_possible(line, word, accepted, responded, data)) begin
        if (expected_host < 0)
          fail($sformatf("core %0d word address %h (accepted %0d): data %h, expected an error",
                         core, address, accepted, data));
        else
          fail($sformatf("core %0d word address %h (accepted %0d): data %h, expected %h (host line %h)",
                         core, address, accepted, data, host_word(longint'(expected_host), word),
                         expected_host));
      end
    endfunction
  endclass

  // CORE MODEL
  typedef struct {
    logic [29:0] address;
    longint accepted;
  } pending_fetch_t;

  typedef struct {
    logic [29:0] address;
    longint accepted;
    longint responded;
    bit error;
  } fetch_record_t;

  typedef struct packed {
    logic request_valid;
    logic [29:0] request_address;
    logic response_ready;
  } core_drive_t;

  typedef struct packed {
    logic request_ready;
    logic response_valid;
    logic [255:0] response_data;
    logic [4:0] response_id;
    logic response_last;
    logic response_error;
  } dma_drive_t;

  class core_model;
    int index;
    reference_model model;
    logic [29:0] stream[$];
    pending_fetch_t pending[$];
    fetch_record_t history[$];
    bit record_history;
    int ready_percent;
    int gap_percent;
    bit request_valid;
    logic [29:0] request_address;
    bit response_ready;
    bit holding;
    logic [31:0] held_data;
    bit held_error;
    longint withdrawn;
    int unsigned responses;
    int unsigned error_responses;

    function new(int core_index, reference_model reference_handle);
      index = core_index;
      model = reference_handle;
      ready_percent = 100;
      gap_percent = 0;
      request_valid = 0;
      request_address = 0;
      response_ready = 0;
      holding = 0;
      withdrawn = -1;
      record_history = 0;
    endfunction

    // Pending requests of a partition that has been reset get no response.
    function void forget_pending();
      pending = {};
      holding = 0;
      withdrawn = -1;
    endfunction

    // A response may vanish only because its partition is being reset, which shows as hpu_power_req
    // or rst_n falling soon after.
    function void check_withdrawn(bit reset_seen);
      if (withdrawn < 0)
        return;
      if (reset_seen)
        withdrawn = -1;
      else if (cycle_now > withdrawn + 20) begin
        fail($sformatf("core %0d: fetch_rsp_valid fell at cycle %0d before the response was taken", index,
                       withdrawn));
        withdrawn = -1;
      end
    endfunction

    function void clear_stream();
      stream = {};
    endfunction

    function void push_word(logic [29:0] address);
      stream.push_back(address);
    endfunction

    function void set_style(int ready, int gap);
      ready_percent = ready;
      gap_percent = gap;
    endfunction

    function void start_history(bit record);
      history = {};
      record_history = record;
    endfunction

    function int history_size();
      return history.size();
    endfunction

    function fetch_record_t history_entry(int i);
      return history[i];
    endfunction

    function int waiting_words();
      return stream.size();
    endfunction

    function int pending_count();
      return pending.size();
    endfunction

    function void push_line(longint unsigned line, int unsigned first_word, int unsigned last_word);
      for (int unsigned w = first_word; w <= last_word; w++)
        stream.push_back(word_address(line, w));
    endfunction

    function void push_lines(longint unsigned line, int unsigned count);
      for (int unsigned l = 0; l < count; l++)
        push_line(line + l, 0, 15);
    endfunction

    // Words from one word address to another, inclusive, in order
    function void push_run(logic [29:0] first, logic [29:0] last);
      for (logic [29:0] a = first; a <= last; a++)
        stream.push_back(a);
    endfunction

    function bit idle();
      return stream.size() == 0 && pending.size() == 0;
    endfunction

    // Returns what to drive in the next cycle; a member read after the call can see the old value
    // in Verilator.
    function core_drive_t step(bit request_ready, bit response_valid, logic [31:0] response_data,
                               bit response_error);
      // Response stable until taken
      if (holding) begin
        if (!response_valid)
          withdrawn = cycle_now;
        else if (response_data != held_data || response_error != held_error)
          fail($sformatf("core %0d: response changed from %h/%0d to %h/%0d before it was taken", index,
                         held_data, held_error, response_data, response_error));
      end
      holding = response_valid && !response_ready;
      held_data = response_data;
      held_error = response_error;

      // Response taken
      if (response_valid && response_ready) begin
        if (pending.size() == 0)
          fail($sformatf("core %0d: response %h/%0d without a request", index, response_data, response_error));
        else begin
          pending_fetch_t head;
          head = pending.pop_front();
          model.check_fetch(index, head.address, head.accepted, cycle_now, response_data, response_error);
          responses++;
          if (response_error)
            error_responses++;
          if (record_history)
            history.push_back('{head.address, head.accepted, cycle_now, response_error});
        end
      end

      // Request accepted
      if (request_valid && request_ready) begin
        pending.push_back('{request_address, cycle_now});
        void'(stream.pop_front());
      end

      // Next cycle
      request_valid = stream.size() > 0 && !chance(gap_percent);
      if (stream.size() > 0)
        request_address = stream[0];
      response_ready = chance(ready_percent);
      return '{request_valid, request_address, response_ready};
    endfunction
  endclass

  // DMA RESPONDER
  typedef struct {
    int id;
    longint unsigned host;
    longint due;
    bit error0;
    bit error1;
  } dma_job_t;

  typedef struct {
    int id;
    longint unsigned host;
    longint cycle;
  } dma_request_t;

  class dma_responder;
    reference_model model;
    dma_job_t jobs[$];
    bit busy[32];
    bit sending;
    dma_job_t active;
    int beat;
    bit request_ready;
    bit response_valid;
    logic [255:0] response_data;
    logic [4:0] response_id;
    bit response_last;
    bit response_error;
    int latency_min;
    int latency_max;
    int ready_percent;
    int gap_percent;
    int beat_gap_percent;
    bit hold;
    longint hold_beat_host;
    bit held_hosts[longint unsigned];
    int error_mode[longint unsigned];
    bit was_waiting;
    logic [57:0] waiting_address;
    logic [4:0] waiting_id;
    longint waiting_since;
    dma_request_t requests[$];
    int unsigned request_total;
    longint first_beat_taken[longint unsigned];

    function new(reference_model reference_handle);
      model = reference_handle;
      latency_min = 6;
      latency_max = 40;
      ready_percent = 85;
      gap_percent = 15;
      beat_gap_percent = 15;
      reset();
    endfunction

    function void reset();
      jobs = {};
      for (int i = 0; i < 32; i++)
        busy[i] = 0;
      sending = 0;
      beat = 0;
      request_ready = 0;
      response_valid = 0;
      response_data = 0;
      response_id = 0;
      response_last = 0;
      response_error = 0;
      was_waiting = 0;
      hold = 0;
      hold_beat_host = -1;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int i = 0; i < 32; i++)
        count += busy[i];
      return count;
    endfunction

    // Responses for a held host line wait until it is released
    function void hold_host(longint unsigned host_line, bit on);
      if (on)
        held_hosts[host_line] = 1;
      else
        held_hosts.delete(host_line);
    endfunction

    // Error injection: 1 beat 0, 2 beat 1, 3 both
    function void inject_error(longint unsigned host_line, int mode);
      if (mode == 0)
        error_mode.delete(host_line);
      else
        error_mode[host_line] = mode;
    endfunction

    function void drive_beat();
      response_valid = 1;
      response_id = 5'(active.id);
      response_last = beat == 1;
      response_error = beat == 0 ? active.error0 : active.error1;
      response_data = response_error ? {8{random32()}} : host_beat(active.host, beat);
    endfunction

    function dma_drive_t step(bit in_reset, bit dma_request_valid, logic [57:0] dma_request_address,
                              logic [4:0] dma_request_id, bit dma_response_ready);
      if (in_reset) begin
        reset();
        return '{request_ready, response_valid, response_data, response_id, response_last, response_error};
      end

      // Request stable until taken
      if (was_waiting) begin
        if (!dma_request_valid)
          fail("dma_req_valid fell before the request was taken");
        else if (dma_request_address != waiting_address || dma_request_id != waiting_id)
          fail($sformatf("DMA request changed from %h/%0d to %h/%0d before it was taken", waiting_address,
                         waiting_id, dma_request_address, dma_request_id));
      end
      if (dma_request_valid && !was_waiting)
        waiting_since = cycle_now;
      was_waiting = dma_request_valid && !request_ready;
      waiting_address = dma_request_address;
      waiting_id = dma_request_id;

      // Request taken
      if (dma_request_valid && request_ready) begin
        dma_job_t job;
        int mode;
        request_total++;
        requests.push_back('{int'(dma_request_id), longint'(dma_request_address), cycle_now});
        if (dma_request_id >= 24)
          fail($sformatf("DMA request with ID %0d", dma_request_id));
        if (busy[dma_request_id])
          fail($sformatf("DMA request with ID %0d while that ID is outstanding", dma_request_id));
        if (!model.host_line_legal(longint'(dma_request_address), waiting_since))
          fail($sformatf("DMA request for host line %h, which no region maps", dma_request_address));
        busy[dma_request_id] = 1;
        job.id = dma_request_id;
        job.host = longint'(dma_request_address);
        job.due = cycle_now + random_range(latency_min, latency_max);
        mode = error_mode.exists(job.host) ? error_mode[job.host] : 0;
        job.error0 = mode[0];
        job.error1 = mode[1];
        jobs.push_back(job);
      end

      // Beat taken
      if (response_valid && dma_response_ready) begin
        if (response_error)
          model.dma_error(active.host, cycle_now);
        response_valid = 0;
        if (beat == 0) begin
          beat = 1;
          first_beat_taken[active.host] = cycle_now;
        end
        else begin
          busy[active.id] = 0;
          sending = 0;
          beat = 0;
        end
      end

      // Next beat: the two beats of a line are consecutive, and the lines of different IDs come in
      // any order once due.
      if (!response_valid) begin
        if (sending) begin
          // Beat 1 of the host line hold_beat_host is kept back, which leaves its spine in the
          // middle of a line
          if (!(beat == 1 && longint'(active.host) == hold_beat_host) && !chance(beat_gap_percent))
            drive_beat();
        end
        else if (!hold && !chance(gap_percent)) begin
          int due[$];
          for (int i = 0; i < jobs.size(); i++)
            if (jobs[i].due <= cycle_now && !held_hosts.exists(jobs[i].host))
              due.push_back(i);
          if (due.size() > 0) begin
            int pick;
            pick = due[random32() % due.size()];
            active = jobs[pick];
            jobs.delete(pick);
            sending = 1;
            beat = 0;
            drive_beat();
          end
        end
      end

      request_ready = chance(ready_percent);
      return '{request_ready, response_valid, response_data, response_id, response_last, response_error};
    endfunction

    // Requests from index 'from' on for a host line that one of the same partition asked for before
    function int repeated_requests(int from);
      int count;
      count = 0;
      for (int i = from; i < requests.size(); i++)
        for (int j = 0; j < from; j++)
          if (requests[j].host == requests[i].host && requests[j].id / 4 == requests[i].id / 4) begin
            count++;
            break;
          end
      return count;
    endfunction

    function int requests_for(longint unsigned host_line, int cluster, int from = 0);
      int count;
      count = 0;
      for (int i = from; i < requests.size(); i++)
        if (requests[i].host == host_line && (cluster < 0 || requests[i].id / 4 == cluster))
          count++;
      return count;
    endfunction
  endclass

endpackage
