// Core-domain drivers, monitor and scoreboard

  always @(posedge clk) edge_now <= edge_now + 1;

  // Core reset history in clk edges
  int reset_fall_edge = 1;
  int reset_rise_edge = NEVER;
  int core_up_edge = NEVER;
  bit core_was_up = 1'b0;
  real rst_n_change_time = 0.0;

  // Scoreboard
  logic [191:0] expected_result [int];
  int accept_edge [int];
  int accept_edge_log [int];
  int result_latency [int];
  int outstanding = 0;
  int tri_busy [TRI_SLOTS];
  int ray_busy [RAY_SLOTS];
  int next_tag = 1;
  int discarded = 0;
  int accepted_total = 0;
  int results_total = 0;
  int last_ray_accept_edge = -1;
  int last_result_edge = 0;

  // Slot contents as far as the bench knows them
  int beat_label [TRI_SLOTS][5];
  int tri_write_edge [TRI_SLOTS];
  int ray_label [RAY_SLOTS];
  int ray_write_edge [RAY_SLOTS];

  // Counter indices, in register order
  localparam int COUNTERS = 8;
  localparam int CNT_REQUESTS = 0;
  localparam int CNT_RESULTS = 1;
  localparam int CNT_HITS = 2;
  localparam int CNT_FILL_WRITES = 3;
  localparam int CNT_RAY_WRITES = 4;
  localparam int CNT_RESULT_STALLS = 5;
  localparam int CNT_FILL_CONFLICTS = 6;
  localparam int CNT_CYCLES = 7;
  localparam int HISTORY = 64;

  // Own fill writes while a test is outstanding, the most that CNT_FILL_CONFLICTS can count
  localparam int CONFLICT_BOUND = 8;

  // Events since the core reset or the last clear
  int event_count [COUNTERS + 1];
  int count_history [HISTORY][COUNTERS + 1];
  int cycle_origin_low = 0;
  int cycle_origin_high = 0;

  // Driver items, resolved into port data by the drivers
  localparam int BEAT_IDLE = 0;
  localparam int BEAT_OWN = 1;
  localparam int BEAT_GARBAGE = 2;
  localparam int BEAT_FOREIGN = 3;
  localparam int BEAT_IGNORED = 4;

  typedef struct {
    int label;
    int index;
    int tag;
    int gap;
    int earliest_edge;
  } request_item_t;

  typedef struct {
    int label;
    int slot;
    int gap;
    int earliest_edge;
  } ray_item_t;

  typedef struct {
    int kind;
    int label;
    int slot;
    int beat;
  } beat_t;

  request_item_t request_queue [$];
  request_item_t request_current;
  bit request_holding = 1'b0;
  bit request_taken = 1'b0;
  bit request_abort = 1'b0;
  ray_item_t ray_queue [$];
  ray_item_t ray_current;
  bit ray_holding = 1'b0;
  bit ray_taken = 1'b0;
  bit ray_abort = 1'b0;
  beat_t fill_queue [$];
  int fill_label_now = LABEL_NONE;
  int ready_percent = 100;

  task automatic clear_bench_state();
    foreach (tri_busy[slot]) begin
      tri_busy[slot] = 0;
      tri_write_edge[slot] = NEVER;
      for (int beat = 0; beat < 5; beat++) beat_label[slot][beat] = LABEL_NONE;
    end
    foreach (ray_busy[slot]) begin
      ray_busy[slot] = 0;
      ray_write_edge[slot] = NEVER;
      ray_label[slot] = LABEL_NONE;
    end
    foreach (event_count[index]) event_count[index] = 0;
    foreach (count_history[entry]) count_history[entry] = event_count;
  endtask

  // Time steps for run code, ahead of the drivers in each cycle
  task automatic clk_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #(clk_step);
    end
  endtask

  task automatic wait_edge(input int target);
    while (edge_now < target) clk_cycles(1);
  endtask

  // Core reset pin
  task automatic core_reset_assert();
    rst_n = 1'b0;
    reset_fall_edge = edge_now + 1;
    reset_rise_edge = NEVER;
    core_up_edge = NEVER;
    rst_n_change_time = $realtime;
  endtask

  // Test mode bypasses the two synchronizer flops, so the ports open two edges sooner
  task automatic core_reset_release();
    rst_n = 1'b1;
    reset_rise_edge = edge_now + 1;
    core_up_edge = reset_rise_edge + (test_mode ? 1 : 3);
    cycle_origin_low = reset_rise_edge - 1;
    cycle_origin_high = reset_rise_edge + 3;
    rst_n_change_time = $realtime;
  endtask

  // Requests
  function automatic int queue_test(input int label, input int index, input int gap = 0, input int earliest_edge = 0);
    request_item_t item;
    item.label = label;
    item.index = index;
    item.tag = next_tag;
    item.gap = gap;
    item.earliest_edge = earliest_edge;
    if (next_tag > 16'hFFFF) bench_error("tag space used up");
    next_tag++;
    request_queue.push_back(item);
    return item.tag;
  endfunction

  function automatic bit requests_sent();
    return request_queue.size() == 0 && !request_holding && !req_valid;
  endfunction

  initial begin : request_driver
    request_item_t item;
    logic [255:0] line;
    int present_from;
    present_from = 0;
    forever begin
      @(posedge clk);
      #(clk_drive);
      if (req_valid && request_taken) req_valid = 1'b0;
      request_taken = 1'b0;
      if (request_abort) begin
        req_valid = 1'b0;
        request_holding = 1'b0;
        request_queue.delete();
        request_abort = 1'b0;
      end

      if (!req_valid && !request_holding && request_queue.size() > 0) begin
        item = request_queue.pop_front();
        request_holding = 1'b1;
        present_from = edge_now + 1 + item.gap;
        if (item.earliest_edge > present_from) present_from = item.earliest_edge;
      end

      if (!req_valid && request_holding && edge_now + 1 >= present_from) begin
        line = test_vectors[item.label][item.index];
        request_current = item;
        req_data = line[63:0] | (64'(item.tag) << 46);
        req_valid = 1'b1;
        request_holding = 1'b0;
      end
      if (!req_valid) req_data = {random_word(), random_word()};
    end
  end

  // Ray records
  function automatic void queue_ray(input int label, input int slot, input int gap = 0, input int earliest_edge = 0);
    ray_item_t item;
    item.label = label;
    item.slot = slot;
    item.gap = gap;
    item.earliest_edge = earliest_edge;
    ray_queue.push_back(item);
  endfunction

  function automatic bit rays_sent();
    return ray_queue.size() == 0 && !ray_holding && !ray_valid;
  endfunction

  initial begin : ray_driver
    ray_item_t item;
    int present_from;
    present_from = 0;
    forever begin
      @(posedge clk);
      #(clk_drive);
      if (ray_valid && ray_taken) ray_valid = 1'b0;
      ray_taken = 1'b0;
      if (ray_abort) begin
        ray_valid = 1'b0;
        ray_holding = 1'b0;
        ray_queue.delete();
        ray_abort = 1'b0;
      end

      if (!ray_valid && !ray_holding && ray_queue.size() > 0) begin
        item = ray_queue.pop_front();
        ray_holding = 1'b1;
        present_from = edge_now + 1 + item.gap;
        if (item.earliest_edge > present_from) present_from = item.earliest_edge;
      end

      if (!ray_valid && ray_holding && edge_now + 1 >= present_from) begin
        ray_current = item;
        if (item.label == LABEL_GARBAGE) begin
          ray_data = {random_wide(), random_wide()};
          ray_data[235:230] = 6'(item.slot);
        end else begin
          ray_data = ray_vectors[item.label][item.slot];
        end
        ray_valid = 1'b1;
        ray_holding = 1'b0;
      end
      if (!ray_valid) ray_data = {random_wide(), random_wide()};
    end
  end

  // Fill beats
  function automatic void queue_beat(input int kind, input int label, input int slot, input int beat);
    beat_t item;
    item.kind = kind;
    item.label = label;
    item.slot = slot;
    item.beat = beat;
    fill_queue.push_back(item);
  endfunction

  function automatic void queue_triangle(input int label, input int slot, input bit shuffle = 1'b0);
    int order [5] = '{0, 1, 2, 3, 4};
    int other;
    int keep;
    if (shuffle) begin
      for (int index = 4; index > 0; index--) begin
        other = random_below(index + 1);
        keep = order[index];
        order[index] = order[other];
        order[other] = keep;
      end
    end
    foreach (order[index]) queue_beat(BEAT_OWN, label, slot, order[index]);
  endfunction

  // Beats that this instance must not write: other instances and beats 5 to 7
  function automatic void queue_ignored_beats(input int slot, input int count);
    repeat (count) queue_beat(random_chance(50) ? BEAT_FOREIGN : BEAT_IGNORED, LABEL_NONE, slot, 0);
  endfunction

  initial begin : fill_driver
    beat_t item;
    logic [575:0] entry;
    logic [31:0] bits;
    forever begin
      @(posedge clk);
      #(clk_drive);
      bits = random_word();
      item.kind = BEAT_IDLE;
      if (fill_queue.size() > 0) item = fill_queue.pop_front();
      fill_in_valid = item.kind != BEAT_IDLE;
      fill_in_inst = STRAP;
      fill_in_slot = 8'(item.slot);
      fill_in_beat = 3'(item.beat);
      fill_in_data = random_wide();
      fill_label_now = LABEL_NONE;
      case (item.kind)
        BEAT_IDLE: begin
          fill_in_inst = bits[1:0];
          fill_in_slot = bits[9:2];
          fill_in_beat = bits[12:10];
        end
        BEAT_OWN: begin
          entry = triangle_vectors[item.label][item.slot];
          if (item.beat < 4) fill_in_data = entry[128 * item.beat +: 128];
          else fill_in_data[63:0] = entry[575:512];
          fill_label_now = item.label;
        end
        BEAT_GARBAGE: fill_label_now = LABEL_GARBAGE;
        BEAT_FOREIGN: begin
          fill_in_inst = STRAP + 2'(1 + bits[7:0] % 3);
          fill_in_beat = bits[12:10];
        end
        default: fill_in_beat = 3'(5 + bits[7:0] % 3);
      endcase
    end
  end

  // Result ready, random or high for the first ready_high cycles of every ready_period, and the scan inputs,
  // which mission mode ignores
  int ready_period = 0;
  int ready_high = 0;
  int ready_origin = 0;

  initial begin : ready_driver
    forever begin
      @(posedge clk);
      #(clk_drive);
      if (ready_period > 0) res_ready = (edge_now - ready_origin) % ready_period < ready_high;
      else res_ready = random_chance(ready_percent);
      scan_in = 9'(random_word());
    end
  end

  // Whether a test of this set may be accepted at edge c
  function automatic string test_blocker(input int label, input int tri_slot, input int ray_slot, input int c);
    for (int beat = 0; beat < 5; beat++) begin
      if (beat_label[tri_slot][beat] != label)
        return $sformatf("beat %0d of triangle slot %0d holds %s data", beat, tri_slot, label_name(beat_label[tri_slot][beat]));
    end
    if (tri_write_edge[tri_slot] >= c) return $sformatf("triangle slot %0d written at edge %0d", tri_slot, tri_write_edge[tri_slot]);
    if (ray_label[ray_slot] != label) return $sformatf("ray slot %0d holds %s data", ray_slot, label_name(ray_label[ray_slot]));
    if (ray_write_edge[ray_slot] >= c) return $sformatf("ray slot %0d written at edge %0d", ray_slot, ray_write_edge[ray_slot]);
    return "";
  endfunction

  function automatic bit test_ready(input int label, input int index);
    logic [255:0] line = test_vectors[label][index];
    return test_blocker(label, request_tri_slot(line[63:0]), request_ray_slot(line[63:0]), NEVER - 1) == "";
  endfunction

  // Scoreboard updates
  function automatic void accept_request(input int c);
    logic [63:0] request = req_data;
    logic [255:0] line = test_vectors[request_current.label][request_current.index];
    int tag = int'(request[61:46]);
    int tri_slot = request_tri_slot(request);
    int ray_slot = request_ray_slot(request);
    string blocker = test_blocker(request_current.label, tri_slot, ray_slot, c);
    if (blocker != "") bench_error($sformatf("tag %0d accepted while %s", tag, blocker));
    if (expected_result.exists(tag)) bench_error($sformatf("tag %0d issued twice", tag));
    expected_result[tag] = {33'd0, line[192], request[45:38], request[37:32], request[61:46], line[191:64]};
    accept_edge[tag] = c;
    accept_edge_log[tag] = c;
    outstanding++;
    accepted_total++;
    tri_busy[tri_slot]++;
    ray_busy[ray_slot]++;
    event_count[CNT_REQUESTS]++;
  endfunction

  function automatic string result_fields(input logic [191:0] result);
    return $sformatf("U %08h V %08h T %08h det %08h tag %04h ray %0d tri %0d hit %0d reserved %09h",
                     result[31:0], result[63:32], result[95:64], result[127:96], result[143:128],
                     result[149:144], result[157:150], result[158], result[191:159]);
  endfunction

  function automatic void deliver_result(input int c);
    logic [191:0] result = res_data;
    int tag = int'(result[143:128]);
    if (results_total > 0 && last_result_edge == c - 1)
      fail($sformatf("results transferred at consecutive edges %0d and %0d, against one every second cycle", c - 1, c));
    results_total++;
    last_result_edge = c;
    if (!expected_result.exists(tag)) begin
      fail($sformatf("result with an unknown or repeated tag: %s", result_fields(result)));
      return;
    end
    if (result !== expected_result[tag]) begin
      fail($sformatf("result mismatch for tag %0d accepted at edge %0d", tag, accept_edge[tag]));
      $display("    expected %s", result_fields(expected_result[tag]));
      $display("    received %s", result_fields(result));
    end
    result_latency[tag] = c - accept_edge[tag];
    tri_busy[expected_result[tag] [157:150]]--;
    ray_busy[expected_result[tag] [149:144]]--;
    expected_result.delete(tag);
    accept_edge.delete(tag);
    outstanding--;
    event_count[CNT_RESULTS]++;
    if (result[158]) event_count[CNT_HITS]++;
  endfunction

  // Drop what a core reset discards
  function automatic void discard_outstanding();
    if (outstanding > 0) progress($sformatf("core reset discards %0d tests", outstanding));
    discarded += outstanding;
    expected_result.delete();
    accept_edge.delete();
    outstanding = 0;
    foreach (tri_busy[slot]) tri_busy[slot] = 0;
    foreach (ray_busy[slot]) ray_busy[slot] = 0;
    clear_event_counts(reset_fall_edge + 3, reset_fall_edge + 3);
  endfunction

  // Monitor, sampling everything that the next rising edge of clk will take
  logic [141:0] fill_in_previous = '0;
  bit fill_previous_known = 1'b0;
  bit result_was_held = 1'b0;
  logic [191:0] result_previous = '0;

  always @(negedge clk) monitor_sample(edge_now + 1);

  function automatic void monitor_sample(input int c);
    logic [141:0] fill_in_bus = {fill_in_valid, fill_in_inst, fill_in_slot, fill_in_beat, fill_in_data};
    logic [141:0] fill_out_bus = {fill_out_valid, fill_out_inst, fill_out_slot, fill_out_beat, fill_out_data};
    bit running = c >= core_up_edge;
    int since_fall = c - reset_fall_edge;
    bit handshakes = running || (core_was_up && since_fall < 3);
    int slot;
    if (running) core_was_up = 1'b1;

    // Check fill forwarding in every cycle
    if (fill_previous_known && fill_out_bus !== fill_in_previous)
      fail($sformatf("fill_out %0b/%0d/%0d/%0d/%032h differs from the previous fill_in %0b/%0d/%0d/%0d/%032h",
                     fill_out_valid, fill_out_inst, fill_out_slot, fill_out_beat, fill_out_data,
                     fill_in_previous[141], fill_in_previous[140:139], fill_in_previous[138:131],
                     fill_in_previous[130:128], fill_in_previous[127:0]));
    fill_in_previous = fill_in_bus;
    fill_previous_known = c >= 2;

    // Discard at the first edge that the reset must have reached
    if (core_was_up && c == reset_fall_edge + 3) discard_outstanding();

    // Check the outputs held low in reset
    if (!running && since_fall >= 3) begin
      if (req_ready !== 1'b0) fail("req_ready high in core reset");
      if (ray_ready !== 1'b0) fail("ray_ready high in core reset");
      if (res_valid !== 1'b0) fail("res_valid high in core reset");
    end

    // Check the ready and valid rules out of reset
    if (running) begin
      if (outstanding < QUEUE_DEPTH && req_ready !== 1'b1)
        fail($sformatf("req_ready low with %0d requests outstanding", outstanding));
      if (outstanding == 0 && ray_ready !== 1'b1) fail("ray_ready low with no request outstanding");
      if (outstanding == 0 && res_valid !== 1'b0) fail("res_valid high with no request outstanding");
      if (result_was_held && c - 1 >= core_up_edge) begin
        if (res_valid !== 1'b1) fail("res_valid fell before res_ready");
        else if (res_data !== result_previous) fail("res_data changed while res_ready was low");
      end
    end
    result_was_held = running && res_valid === 1'b1 && res_ready === 1'b0;
    result_previous = res_data;
    if (result_was_held) event_count[CNT_RESULT_STALLS]++;

    // Handshakes at this edge
    if (handshakes && req_valid && req_ready === 1'b1) begin
      request_taken = 1'b1;
      if (running) accept_request(c);
      else discarded++;
    end
    if (handshakes && ray_valid && ray_ready === 1'b1) begin
      ray_taken = 1'b1;
      slot = int'(ray_data[235:230]);
      last_ray_accept_edge = c;
      if (running) begin
        if (ray_busy[slot] > 0) bench_error($sformatf("ray slot %0d rewritten while a test names it", slot));
        ray_label[slot] = ray_current.label;
        ray_write_edge[slot] = c;
        event_count[CNT_RAY_WRITES]++;
      end else begin
        ray_label[slot] = LABEL_UNKNOWN;
      end
    end
    if (handshakes && res_valid === 1'b1 && res_ready) deliver_result(c);

    // Own fill beats
    if (fill_in_valid && fill_in_inst == STRAP && fill_in_beat <= 3'd4) begin
      slot = int'(fill_in_slot);
      if (running) begin
        if (tri_busy[slot] > 0) bench_error($sformatf("triangle slot %0d rewritten while a test names it", slot));
        beat_label[slot][fill_in_beat] = fill_label_now;
        tri_write_edge[slot] = c;
        event_count[CNT_FILL_WRITES]++;
        if (outstanding > 0) event_count[CONFLICT_BOUND]++;
      end else if (core_was_up && since_fall < 2) begin
        beat_label[slot][fill_in_beat] = LABEL_UNKNOWN;
      end
    end

    count_history[c % HISTORY] = event_count;
  endfunction

  // Events of counter index up to edge c, for the recent past
  function automatic int count_at(input int index, input int c);
    return count_history[c % HISTORY][index];
  endfunction

  function automatic void clear_event_counts(input int first_edge, input int last_edge);
    foreach (event_count[index]) event_count[index] = 0;
    foreach (count_history[entry]) count_history[entry] = event_count;
    cycle_origin_low = first_edge;
    cycle_origin_high = last_edge;
  endfunction

  // Waits
  task automatic wait_fill_done();
    while (fill_queue.size() > 0) clk_cycles(1);
  endtask

  task automatic wait_rays_done();
    while (!rays_sent()) clk_cycles(1);
  endtask

  task automatic wait_quiet(input int limit);
    int start = edge_now;
    while (!(requests_sent() && rays_sent() && fill_queue.size() == 0 && outstanding == 0) && edge_now - start < limit) clk_cycles(1);
    if (outstanding != 0) begin
      fail($sformatf("%0d results missing after %0d cycles", outstanding, limit));
      foreach (accept_edge[tag]) $display("    tag %0d accepted at edge %0d never returned", tag, accept_edge[tag]);
    end else if (!requests_sent() || !rays_sent()) begin
      fail($sformatf("requests or ray records not accepted after %0d cycles", limit));
    end
  endtask

  task automatic wait_result(input int tag, input int limit);
    int start = edge_now;
    while (!result_latency.exists(tag) && edge_now - start < limit) clk_cycles(1);
    if (!result_latency.exists(tag)) fail($sformatf("no result for tag %0d after %0d cycles", tag, limit));
  endtask

  task automatic wait_accepted(input int count_before, input int count, input int limit);
    int start = edge_now;
    while (accepted_total < count_before + count && edge_now - start < limit) clk_cycles(1);
    if (accepted_total < count_before + count) fail($sformatf("only %0d of %0d requests accepted in %0d cycles", accepted_total - count_before, count, limit));
  endtask
