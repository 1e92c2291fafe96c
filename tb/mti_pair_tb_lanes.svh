// Drivers, monitors and scoreboards of both instances

  // Core reset history of each instance in clk edges
  int reset_fall_edge [INSTANCES];
  int reset_rise_edge [INSTANCES];
  int core_up_edge [INSTANCES];
  bit core_was_up [INSTANCES];

  // Scoreboard, with tags unique across the pair
  logic [191:0] expected_result [int];
  int expected_instance [int];
  int accept_edge [int];
  int accept_edge_log [int];
  int result_latency [int];
  int next_tag = 1;
  int outstanding [INSTANCES];
  int accepted_total [INSTANCES];
  int results_total [INSTANCES];
  int last_result_edge [INSTANCES];
  int discarded [INSTANCES];

  // Slot contents of each instance as far as the bench knows them
  int beat_label [INSTANCES][TRI_SLOTS][5];
  int tri_write_edge [INSTANCES][TRI_SLOTS];
  int tri_busy [INSTANCES][TRI_SLOTS];
  int ray_label [INSTANCES][RAY_SLOTS];
  int ray_write_edge [INSTANCES][RAY_SLOTS];
  int ray_busy [INSTANCES][RAY_SLOTS];

  // Counter indices, in register order, and the bound on fill conflicts
  localparam int COUNTERS = 8;
  localparam int CNT_REQUESTS = 0;
  localparam int CNT_RESULTS = 1;
  localparam int CNT_HITS = 2;
  localparam int CNT_FILL_WRITES = 3;
  localparam int CNT_RAY_WRITES = 4;
  localparam int CNT_RESULT_STALLS = 5;
  localparam int CNT_FILL_CONFLICTS = 6;
  localparam int CNT_CYCLES = 7;
  localparam int CONFLICT_BOUND = 8;

  int event_count [INSTANCES][COUNTERS + 1];
  int cycle_origin_low [INSTANCES];
  int cycle_origin_high [INSTANCES];

  // Driver items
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
  } ray_item_t;

  typedef struct {
    int kind;
    int inst;
    int label;
    int slot;
    int beat;
  } beat_t;

  request_item_t request_queue [INSTANCES][$];
  request_item_t request_current [INSTANCES];
  bit request_holding [INSTANCES];
  bit request_taken [INSTANCES];
  bit request_abort [INSTANCES];
  ray_item_t ray_queue [INSTANCES][$];
  ray_item_t ray_current [INSTANCES];
  bit ray_holding [INSTANCES];
  bit ray_taken [INSTANCES];
  beat_t fill_queue [$];
  int fill_label_now = LABEL_NONE;

  // Result ready, random at ready_percent, or high for the first ready_high cycles of every ready_period
  int ready_percent [INSTANCES];
  int ready_period [INSTANCES];
  int ready_high [INSTANCES];
  int ready_origin [INSTANCES];

  task automatic clear_bench_state();
    for (int p = 0; p < INSTANCES; p++) begin
      reset_fall_edge[p] = 1;
      reset_rise_edge[p] = NEVER;
      core_up_edge[p] = NEVER;
      core_was_up[p] = 1'b0;
      outstanding[p] = 0;
      accepted_total[p] = 0;
      results_total[p] = 0;
      last_result_edge[p] = 0;
      discarded[p] = 0;
      request_holding[p] = 1'b0;
      request_taken[p] = 1'b0;
      request_abort[p] = 1'b0;
      ray_holding[p] = 1'b0;
      ray_taken[p] = 1'b0;
      ready_percent[p] = 100;
      ready_period[p] = 0;
      ready_high[p] = 0;
      ready_origin[p] = 0;
      cycle_origin_low[p] = 0;
      cycle_origin_high[p] = 0;
      foreach (event_count[p][index]) event_count[p][index] = 0;
      for (int slot = 0; slot < TRI_SLOTS; slot++) begin
        tri_write_edge[p][slot] = NEVER;
        tri_busy[p][slot] = 0;
        for (int beat = 0; beat < 5; beat++) beat_label[p][slot][beat] = LABEL_NONE;
      end
      for (int slot = 0; slot < RAY_SLOTS; slot++) begin
        ray_write_edge[p][slot] = NEVER;
        ray_busy[p][slot] = 0;
        ray_label[p][slot] = LABEL_NONE;
      end
    end
  endtask

  // Core reset pins
  task automatic core_reset_assert(input int p);
    rst_n[p] = 1'b0;
    reset_fall_edge[p] = edge_now + 1;
    reset_rise_edge[p] = NEVER;
    core_up_edge[p] = NEVER;
  endtask

  // Test mode bypasses the two synchronizer flops, so the ports open two edges sooner
  task automatic core_reset_release(input int p);
    rst_n[p] = 1'b1;
    reset_rise_edge[p] = edge_now + 1;
    core_up_edge[p] = reset_rise_edge[p] + (test_mode[p] ? 1 : 3);
    cycle_origin_low[p] = reset_rise_edge[p] - 1;
    cycle_origin_high[p] = reset_rise_edge[p] + 3;
  endtask

  // Requests
  function automatic int queue_test(input int p, input int label, input int index, input int gap = 0, input int earliest_edge = 0);
    request_item_t item;
    item.label = label;
    item.index = index;
    item.tag = next_tag;
    item.gap = gap;
    item.earliest_edge = earliest_edge;
    if (next_tag > 16'hFFFF) fail("bench fault: tag space used up");
    next_tag++;
    request_queue[p].push_back(item);
    return item.tag;
  endfunction

  function automatic bit requests_sent(input int p);
    return request_queue[p].size() == 0 && !request_holding[p] && !req_valid[p];
  endfunction

  // Ray records
  function automatic void queue_ray(input int p, input int label, input int slot, input int gap = 0);
    ray_item_t item;
    item.label = label;
    item.slot = slot;
    item.gap = gap;
    ray_queue[p].push_back(item);
  endfunction

  function automatic bit rays_sent(input int p);
    return ray_queue[p].size() == 0 && !ray_holding[p] && !ray_valid[p];
  endfunction

  // Fill beats
  function automatic void queue_beat(input int kind, input int inst, input int label, input int slot, input int beat);
    beat_t item;
    item.kind = kind;
    item.inst = inst;
    item.label = label;
    item.slot = slot;
    item.beat = beat;
    fill_queue.push_back(item);
  endfunction

  function automatic void queue_triangle(input int p, input int label, input int slot, input bit shuffle = 1'b0);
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
    foreach (order[index]) queue_beat(BEAT_OWN, p, label, slot, order[index]);
  endfunction

  // Beats that neither instance writes, for instances further north or with beat numbers 5 to 7
  function automatic void queue_passing_beats(input int slot, input int count);
    repeat (count) queue_beat(random_chance(50) ? BEAT_FOREIGN : BEAT_IGNORED, random_below(INSTANCES), LABEL_NONE, slot, 0);
  endfunction

  initial begin : fill_driver
    beat_t item;
    logic [575:0] entry;
    logic [31:0] bits;
    forever begin
      @(posedge core_clock);
      #(clk_drive);
      bits = random_word();
      item.kind = BEAT_IDLE;
      if (fill_queue.size() > 0) item = fill_queue.pop_front();
      fill_in_valid = item.kind != BEAT_IDLE;
      fill_in_inst = 2'(item.inst);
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
          fill_in_inst = 2'(INSTANCES + int'(bits[0]));
          fill_in_beat = bits[12:10];
        end
        default: fill_in_beat = 3'(5 + bits[7:0] % 3);
      endcase
    end
  end

  // Request, ray and ready drivers of each instance
  for (genvar p = 0; p < INSTANCES; p++) begin : lane

    initial begin : request_driver
      request_item_t item;
      logic [255:0] line;
      int present_from = 0;
      forever begin
        @(posedge core_clock);
        #(clk_drive);
        if (req_valid[p] && request_taken[p]) req_valid[p] = 1'b0;
        request_taken[p] = 1'b0;
        if (request_abort[p]) begin
          req_valid[p] = 1'b0;
          request_holding[p] = 1'b0;
          request_queue[p].delete();
          request_abort[p] = 1'b0;
        end
        if (!req_valid[p] && !request_holding[p] && request_queue[p].size() > 0) begin
          item = request_queue[p].pop_front();
          request_holding[p] = 1'b1;
          present_from = edge_now + 1 + item.gap;
          if (item.earliest_edge > present_from) present_from = item.earliest_edge;
        end
        if (!req_valid[p] && request_holding[p] && edge_now + 1 >= present_from) begin
          line = test_vectors[item.label][item.index];
          request_current[p] = item;
          req_data[p] = line[63:0] | (64'(item.tag) << 46);
          req_valid[p] = 1'b1;
          request_holding[p] = 1'b0;
        end
        if (!req_valid[p]) req_data[p] = {random_word(), random_word()};
      end
    end

    initial begin : ray_driver
      ray_item_t item;
      int present_from = 0;
      forever begin
        @(posedge core_clock);
        #(clk_drive);
        if (ray_valid[p] && ray_taken[p]) ray_valid[p] = 1'b0;
        ray_taken[p] = 1'b0;
        if (!ray_valid[p] && !ray_holding[p] && ray_queue[p].size() > 0) begin
          item = ray_queue[p].pop_front();
          ray_holding[p] = 1'b1;
          present_from = edge_now + 1 + item.gap;
        end
        if (!ray_valid[p] && ray_holding[p] && edge_now + 1 >= present_from) begin
          ray_current[p] = item;
          if (item.label == LABEL_GARBAGE) begin
            ray_data[p] = {random_wide(), random_wide()};
            ray_data[p][235:230] = 6'(item.slot);
          end else begin
            ray_data[p] = ray_vectors[item.label][item.slot];
          end
          ray_valid[p] = 1'b1;
          ray_holding[p] = 1'b0;
        end
        if (!ray_valid[p]) ray_data[p] = {random_wide(), random_wide()};
      end
    end

    // Result ready, and scan inputs at random, which mission mode ignores
    initial begin : ready_driver
      forever begin
        @(posedge core_clock);
        #(clk_drive);
        if (ready_period[p] > 0) res_ready[p] = (edge_now - ready_origin[p]) % ready_period[p] < ready_high[p];
        else res_ready[p] = random_chance(ready_percent[p]);
        scan_in[p] = 9'(random_word());
      end
    end

  end

  // Whether a test of this set may be accepted by instance p at edge c
  function automatic string test_blocker(input int p, input int label, input int tri_slot, input int ray_slot, input int c);
    for (int beat = 0; beat < 5; beat++) begin
      if (beat_label[p][tri_slot][beat] != label)
        return $sformatf("beat %0d of triangle slot %0d holds %s data", beat, tri_slot, label_name(beat_label[p][tri_slot][beat]));
    end
    if (tri_write_edge[p][tri_slot] >= c) return $sformatf("triangle slot %0d written at edge %0d", tri_slot, tri_write_edge[p][tri_slot]);
    if (ray_label[p][ray_slot] != label) return $sformatf("ray slot %0d holds %s data", ray_slot, label_name(ray_label[p][ray_slot]));
    if (ray_write_edge[p][ray_slot] >= c) return $sformatf("ray slot %0d written at edge %0d", ray_slot, ray_write_edge[p][ray_slot]);
    return "";
  endfunction

  function automatic bit test_ready(input int p, input int label, input int index);
    logic [255:0] line = test_vectors[label][index];
    return test_blocker(p, label, request_tri_slot(line[63:0]), request_ray_slot(line[63:0]), NEVER - 1) == "";
  endfunction

  function automatic bit triangle_holds(input int p, input int label, input int slot);
    for (int beat = 0; beat < 5; beat++) begin
      if (beat_label[p][slot][beat] != label) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Scoreboard updates
  function automatic void accept_request(input int p, input int c);
    logic [63:0] request = req_data[p];
    logic [255:0] line = test_vectors[request_current[p].label][request_current[p].index];
    int tag = int'(request[61:46]);
    int tri_slot = request_tri_slot(request);
    int ray_slot = request_ray_slot(request);
    string blocker = test_blocker(p, request_current[p].label, tri_slot, ray_slot, c);
    if (blocker != "") fail($sformatf("bench fault: instance %0d took tag %0d while %s", p, tag, blocker));
    if (expected_result.exists(tag)) fail($sformatf("bench fault: tag %0d issued twice", tag));
    expected_result[tag] = {33'd0, line[192], request[45:38], request[37:32], request[61:46], line[191:64]};
    expected_instance[tag] = p;
    accept_edge[tag] = c;
    accept_edge_log[tag] = c;
    outstanding[p]++;
    accepted_total[p]++;
    tri_busy[p][tri_slot]++;
    ray_busy[p][ray_slot]++;
    event_count[p][CNT_REQUESTS]++;
  endfunction

  function automatic string result_fields(input logic [191:0] result);
    return $sformatf("U %08h V %08h T %08h det %08h tag %04h ray %0d tri %0d hit %0d reserved %09h",
                     result[31:0], result[63:32], result[95:64], result[127:96], result[143:128],
                     result[149:144], result[157:150], result[158], result[191:159]);
  endfunction

  function automatic void deliver_result(input int p, input int c);
    logic [191:0] result = res_data[p];
    int tag = int'(result[143:128]);
    if (results_total[p] > 0 && last_result_edge[p] == c - 1)
      fail($sformatf("instance %0d: results transferred at consecutive edges %0d and %0d, against one every second cycle", p, c - 1, c));
    results_total[p]++;
    last_result_edge[p] = c;
    if (!expected_result.exists(tag) || expected_instance[tag] != p) begin
      fail($sformatf("instance %0d: result with an unknown, repeated or foreign tag: %s", p, result_fields(result)));
      return;
    end
    if (result !== expected_result[tag]) begin
      fail($sformatf("instance %0d: result mismatch for tag %0d accepted at edge %0d", p, tag, accept_edge[tag]));
      $display("    expected %s", result_fields(expected_result[tag]));
      $display("    received %s", result_fields(result));
    end
    result_latency[tag] = c - accept_edge[tag];
    tri_busy[p][expected_result[tag] [157:150]]--;
    ray_busy[p][expected_result[tag] [149:144]]--;
    expected_result.delete(tag);
    expected_instance.delete(tag);
    accept_edge.delete(tag);
    outstanding[p]--;
    event_count[p][CNT_RESULTS]++;
    if (result[158]) event_count[p][CNT_HITS]++;
  endfunction

  // Drop what a core reset discards, and clear the event counts as the counters do
  function automatic void discard_outstanding(input int p);
    int tags [$];
    if (outstanding[p] > 0) progress($sformatf("core reset of instance %0d discards %0d tests", p, outstanding[p]));
    discarded[p] += outstanding[p];
    foreach (expected_instance[tag]) if (expected_instance[tag] == p) tags.push_back(tag);
    foreach (tags[index]) begin
      expected_result.delete(tags[index]);
      expected_instance.delete(tags[index]);
      accept_edge.delete(tags[index]);
    end
    outstanding[p] = 0;
    foreach (tri_busy[p][slot]) tri_busy[p][slot] = 0;
    foreach (ray_busy[p][slot]) ray_busy[p][slot] = 0;
    foreach (event_count[p][index]) event_count[p][index] = 0;
  endfunction

  // Fill bus as each instance's fill_in carries it, newest first, so that instance p sees entry p
  typedef struct {
    logic [141:0] bus;
    int label;
  } fill_record_t;

  fill_record_t fill_history [INSTANCES + 1];
  int fill_known = 0;
  bit result_was_held [INSTANCES];
  logic [191:0] result_previous [INSTANCES];

  // Monitor, sampling everything that the next rising edge of clk will take
  always @(negedge core_clock) begin
    automatic int c = edge_now + 1;
    automatic logic [141:0] fill_out_bus = {fill_out_valid, fill_out_inst, fill_out_slot, fill_out_beat, fill_out_data};
    for (int index = INSTANCES; index > 0; index--) fill_history[index] = fill_history[index - 1];
    fill_history[0].bus = {fill_in_valid, fill_in_inst, fill_in_slot, fill_in_beat, fill_in_data};
    fill_history[0].label = fill_label_now;

    // Check that the beat crossed both instances and the seam, one cycle each
    if (fill_known > INSTANCES && fill_out_bus !== fill_history[INSTANCES].bus)
      fail($sformatf("fill_out %0b/%0d/%0d/%0d/%032h is not the fill_in of %0d cycles before, %0b/%0d/%0d/%0d/%032h",
                     fill_out_valid, fill_out_inst, fill_out_slot, fill_out_beat, fill_out_data, INSTANCES,
                     fill_history[INSTANCES].bus[141], fill_history[INSTANCES].bus[140:139], fill_history[INSTANCES].bus[138:131],
                     fill_history[INSTANCES].bus[130:128], fill_history[INSTANCES].bus[127:0]));
    if (c >= 2) fill_known++;
    for (int p = 0; p < INSTANCES; p++) monitor_sample(p, c);
  end

  function automatic void monitor_sample(input int p, input int c);
    logic [141:0] beat = fill_history[p].bus;
    bit running = c >= core_up_edge[p];
    int since_fall = c - reset_fall_edge[p];
    bit handshakes = running || (core_was_up[p] && since_fall < 3);
    int slot;
    if (running) core_was_up[p] = 1'b1;

    // Discard at the first edge that the reset must have reached
    if (core_was_up[p] && c == reset_fall_edge[p] + 3) discard_outstanding(p);

    // Check the outputs held low in reset
    if (!running && since_fall >= 3) begin
      if (req_ready[p] !== 1'b0) fail($sformatf("instance %0d: req_ready high in core reset", p));
      if (ray_ready[p] !== 1'b0) fail($sformatf("instance %0d: ray_ready high in core reset", p));
      if (res_valid[p] !== 1'b0) fail($sformatf("instance %0d: res_valid high in core reset", p));
    end

    // Check the ready and valid rules out of reset
    if (running) begin
      if (outstanding[p] < QUEUE_DEPTH && req_ready[p] !== 1'b1)
        fail($sformatf("instance %0d: req_ready low with %0d requests outstanding", p, outstanding[p]));
      if (outstanding[p] == 0 && ray_ready[p] !== 1'b1) fail($sformatf("instance %0d: ray_ready low with no request outstanding", p));
      if (outstanding[p] == 0 && res_valid[p] !== 1'b0) fail($sformatf("instance %0d: res_valid high with no request outstanding", p));
      if (result_was_held[p] && c - 1 >= core_up_edge[p]) begin
        if (res_valid[p] !== 1'b1) fail($sformatf("instance %0d: res_valid fell before res_ready", p));
        else if (res_data[p] !== result_previous[p]) fail($sformatf("instance %0d: res_data changed while res_ready was low", p));
      end
    end
    result_was_held[p] = running && res_valid[p] === 1'b1 && res_ready[p] === 1'b0;
    result_previous[p] = res_data[p];
    if (result_was_held[p]) event_count[p][CNT_RESULT_STALLS]++;

    // Handshakes at this edge
    if (handshakes && req_valid[p] && req_ready[p] === 1'b1) begin
      request_taken[p] = 1'b1;
      if (running) accept_request(p, c);
      else discarded[p]++;
    end
    if (handshakes && ray_valid[p] && ray_ready[p] === 1'b1) begin
      ray_taken[p] = 1'b1;
      slot = int'(ray_data[p][235:230]);
      if (running) begin
        if (ray_busy[p][slot] > 0) fail($sformatf("bench fault: instance %0d ray slot %0d rewritten while a test names it", p, slot));
        ray_label[p][slot] = ray_current[p].label;
        ray_write_edge[p][slot] = c;
        event_count[p][CNT_RAY_WRITES]++;
      end else begin
        ray_label[p][slot] = LABEL_UNKNOWN;
      end
    end
    if (handshakes && res_valid[p] === 1'b1 && res_ready[p]) deliver_result(p, c);

    // Own fill beats on this instance's fill_in
    if (beat[141] && int'(beat[140:139]) == p && beat[130:128] <= 3'd4) begin
      slot = int'(beat[138:131]);
      if (running) begin
        if (tri_busy[p][slot] > 0) fail($sformatf("bench fault: instance %0d triangle slot %0d rewritten while a test names it", p, slot));
        beat_label[p][slot][beat[130:128]] = fill_history[p].label;
        tri_write_edge[p][slot] = c;
        event_count[p][CNT_FILL_WRITES]++;
        if (outstanding[p] > 0) event_count[p][CONFLICT_BOUND]++;
      end else if (core_was_up[p] && since_fall < 2) begin
        beat_label[p][slot][beat[130:128]] = LABEL_UNKNOWN;
      end
    end
  endfunction

  // Waits
  task automatic wait_fill_done();
    while (fill_queue.size() > 0) clk_cycles(1);
  endtask

  function automatic bit lane_quiet(input int p);
    return requests_sent(p) && rays_sent(p) && outstanding[p] == 0;
  endfunction

  task automatic wait_quiet(input int limit);
    int start = edge_now;
    while (!(lane_quiet(0) && lane_quiet(1) && fill_queue.size() == 0) && edge_now - start < limit) clk_cycles(1);
    for (int p = 0; p < INSTANCES; p++) begin
      if (outstanding[p] != 0) begin
        fail($sformatf("instance %0d: %0d results missing after %0d cycles", p, outstanding[p], limit));
        foreach (accept_edge[tag]) if (expected_instance[tag] == p) $display("    tag %0d accepted at edge %0d never returned", tag, accept_edge[tag]);
      end else if (!requests_sent(p) || !rays_sent(p)) begin
        fail($sformatf("instance %0d: requests or ray records not accepted after %0d cycles", p, limit));
      end
    end
  endtask

  task automatic wait_result(input int tag, input int limit);
    int start = edge_now;
    while (!result_latency.exists(tag) && edge_now - start < limit) clk_cycles(1);
    if (!result_latency.exists(tag)) fail($sformatf("no result for tag %0d after %0d cycles", tag, limit));
  endtask
