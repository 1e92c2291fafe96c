// Runs of the pair testbench

  // Write the triangles and rays that a list of tests needs on instance p, in bursts of burst triangles
  task automatic load_for_tests(input int p, input int label, input index_list_t picked, input int burst = 0);
    bit tri_needed [TRI_SLOTS];
    bit ray_needed [RAY_SLOTS];
    logic [255:0] line;
    int triangles = 0;
    int rays = 0;
    foreach (tri_needed[slot]) tri_needed[slot] = 1'b0;
    foreach (ray_needed[slot]) ray_needed[slot] = 1'b0;
    foreach (picked[index]) begin
      line = test_vectors[label][picked[index]];
      tri_needed[request_tri_slot(line[63:0])] = 1'b1;
      ray_needed[request_ray_slot(line[63:0])] = 1'b1;
    end
    for (int slot = 0; slot < RAY_SLOTS; slot++) begin
      if (ray_needed[slot] && ray_label[p][slot] != label) begin
        queue_ray(p, label, slot, burst > 0 ? random_below(8) : 0);
        rays++;
      end
    end
    for (int slot = 0; slot < TRI_SLOTS; slot++) begin
      if (tri_needed[slot] && !triangle_holds(p, label, slot)) begin
        queue_triangle(p, label, slot, random_chance(40));
        if (random_chance(25)) queue_passing_beats(slot, 1);
        triangles++;
        if (burst > 0 && triangles % burst == 0) begin
          wait_fill_done();
          clk_cycles(4 + random_below(16));
        end
      end
    end
    wait_fill_done();
    while (!rays_sent(p)) clk_cycles(1);
    clk_cycles(INSTANCES);
    progress($sformatf("instance %0d: wrote %0d %s triangles and %0d ray records", p, triangles, label_name(label), rays));
  endtask

  // Load both instances, the northern one over the seam
  task automatic load_both(input int label_south, input index_list_t south, input int label_north, input index_list_t north);
    load_for_tests(0, label_south, south);
    load_for_tests(1, label_north, north);
  endtask

  // Reset of both domains at the start
  task automatic release_initial_reset();
    clk_cycles(8);
    $asserton;
    for (int p = 0; p < INSTANCES; p++) core_reset_release(p);
    @(posedge fabric_clock);
    #(HCLK_DRIVE);
    hresetn = '1;
    wait_edge(core_up_edge[0] > core_up_edge[1] ? core_up_edge[0] : core_up_edge[1]);
    progress("both resets of both instances released");
  endtask

  // Drain, compare the counters and give the verdict
  task automatic finish_run();
    for (int p = 0; p < INSTANCES; p++) begin
      ready_percent[p] = 100;
      ready_period[p] = 0;
    end
    wait_quiet(2000);
    for (int p = 0; p < INSTANCES; p++) check_counters(p);
    for (int p = 0; p < INSTANCES; p++)
      progress($sformatf("instance %0d: %0d tests accepted, %0d results, %0d discarded by core resets",
                         p, accepted_total[p], results_total[p], discarded[p]));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Sustained tests on both instances, with fill traffic for both crossing the seam, and the specification's floor
  // on each instance's rate
  localparam int WORKLOAD_WARMUP = 480;
  localparam int WORKLOAD_WINDOW = 2400;
  localparam real TESTS_PER_KCYCLE_FLOOR = 333.0;

  task automatic workload_fill_traffic(input int until_edge);
    int slot [INSTANCES] = '{128, 128};
    int beat [INSTANCES] = '{0, 0};
    int ray_slot [INSTANCES] = '{32, 32};
    int set [INSTANCES] = '{LABEL_RANDOM, LABEL_ALT};
    int cycle = 0;
    int p;
    while (edge_now < until_edge) begin
      clk_cycles(1);
      cycle++;
      p = (cycle / 8) % INSTANCES;
      if (fill_queue.size() == 0) begin
        if (cycle % 8 == 0 && slot[p] < TRI_SLOTS) begin
          queue_beat(BEAT_OWN, p, set[p], slot[p], beat[p]);
          beat[p]++;
          if (beat[p] == 5) begin
            beat[p] = 0;
            slot[p]++;
          end
        end else if (random_chance(40)) begin
          queue_passing_beats(random_below(TRI_SLOTS), 1);
        end
      end
      p = (cycle / 48) % INSTANCES;
      if (cycle % 48 == 0 && ray_slot[p] < RAY_SLOTS && rays_sent(p)) queue_ray(p, set[p], ray_slot[p]++);
    end
  endtask

  // Fill traffic until an edge, and reset pulses after a delay, beside the run code. Run code starts them by their
  // variables rather than by fork, because Verilator's split functions lose the join of a fork in a long initial block.
  int traffic_until = 0;
  int core_pulse_delay [INSTANCES] = '{-1, -1};
  int core_pulse_length [INSTANCES] = '{4, 4};
  int fabric_pulse_delay [INSTANCES] = '{-1, -1};
  int fabric_pulse_length [INSTANCES] = '{3, 3};

  initial begin : traffic
    forever begin
      clk_cycles(1);
      if (traffic_until > edge_now) workload_fill_traffic(traffic_until);
    end
  end

  for (genvar p = 0; p < INSTANCES; p++) begin : pulses
    initial begin : core_pulse
      forever begin
        clk_cycles(1);
        if (core_pulse_delay[p] == 0) begin
          core_reset_assert(p);
          clk_cycles(core_pulse_length[p]);
          core_reset_release(p);
          core_pulse_delay[p] = -1;
        end else if (core_pulse_delay[p] > 0) begin
          core_pulse_delay[p]--;
        end
      end
    end

    initial begin : fabric_pulse
      forever begin
        @(posedge fabric_clock);
        if (fabric_pulse_delay[p] == 0) begin
          fabric_reset(p, fabric_pulse_length[p]);
          fabric_pulse_delay[p] = -1;
        end else if (fabric_pulse_delay[p] > 0) begin
          fabric_pulse_delay[p]--;
        end
      end
    end
  end

  task automatic run_workload();
    index_list_t lower [INSTANCES];
    index_list_t upper;
    int set [INSTANCES] = '{LABEL_RANDOM, LABEL_ALT};
    int accepted_before;
    int window_start;
    int delivered_before [INSTANCES];
    int delivered;
    real rate;
    real slowest = 1000.0;
    int count;
    watchdog_limit = 9000;
    for (int p = 0; p < INSTANCES; p++) lower[p] = select_tests(set[p], 0, 128);
    progress("workload: loading the lower halves, random on instance 0 and alt on instance 1");
    load_both(set[0], lower[0], set[1], lower[1]);

    // Supply more tests than either instance can take
    for (int p = 0; p < INSTANCES; p++) begin
      for (int index = 0; index < WORKLOAD_WARMUP + WORKLOAD_WINDOW; index++)
        void'(queue_test(p, set[p], lower[p][index % lower[p].size()]));
    end
    accepted_before = accepted_total[0];
    while (accepted_total[0] == accepted_before) clk_cycles(1);
    window_start = edge_now + WORKLOAD_WARMUP;
    traffic_until = window_start + WORKLOAD_WINDOW;

    // Count the results of a window of whole start intervals
    wait_edge(window_start - 1);
    foreach (delivered_before[p]) delivered_before[p] = results_total[p];
    progress("workload: measurement window opens");
    wait_edge(window_start + WORKLOAD_WINDOW - 1);
    for (int p = 0; p < INSTANCES; p++) begin
      delivered = results_total[p] - delivered_before[p];
      rate = 1000.0 * delivered / WORKLOAD_WINDOW;
      if (request_queue[p].size() == 0) fail($sformatf("bench fault: the request supply of instance %0d ran out inside the window", p));
      progress($sformatf("workload: instance %0d delivered %0d results in %0d cycles", p, delivered, WORKLOAD_WINDOW));
      if (rate < TESTS_PER_KCYCLE_FLOOR)
        fail($sformatf("instance %0d: %.1f tests per 1000 cycles is below %.0f", p, rate, TESTS_PER_KCYCLE_FLOOR));
      if (rate < slowest) slowest = rate;
    end
    $display("FIGURE tests_per_kcycle %.1f", slowest);
    for (int p = 0; p < INSTANCES; p++) request_abort[p] = 1'b1;
    wait_quiet(1500);

    // Test the upper slots that the window rewrote on both instances
    for (int p = 0; p < INSTANCES; p++) begin
      upper = select_tests(set[p], 1, 128);
      count = 0;
      foreach (upper[index]) begin
        if (count < 48 && test_ready(p, set[p], upper[index])) begin
          void'(queue_test(p, set[p], upper[index]));
          count++;
        end
      end
      progress($sformatf("workload: instance %0d, %0d tests on the rewritten upper half", p, count));
      if (count == 0) fail($sformatf("instance %0d: no upper-half test found for the rewritten slots", p));
    end
    wait_quiet(1000);
  endtask

  // A test of instance p on a triangle slot in the first cycle that the stack allows after its last beat. The
  // beat reaches instance p's fill_in p cycles after it entered the stack, so the earliest request is accepted
  // p + 1 cycles after the southern instance took the beat.
  task automatic fresh_slot_test(input int p, input int label, input int index);
    logic [255:0] line = test_vectors[label][index];
    int slot = request_tri_slot(line[63:0]);
    int tag;
    int entered;
    wait_fill_done();
    while (outstanding[p] > 0 || !requests_sent(p)) clk_cycles(1);
    if (ray_label[p][request_ray_slot(line[63:0])] != label) begin
      queue_ray(p, label, request_ray_slot(line[63:0]));
      while (!rays_sent(p)) clk_cycles(1);
    end
    queue_triangle(p, label, slot, random_chance(50));
    entered = edge_now + 6;
    tag = queue_test(p, label, index, 0, entered + p + 1);
    wait_result(tag, 300);
    if (accept_edge_log.exists(tag) && accept_edge_log[tag] != entered + p + 1)
      fail($sformatf("instance %0d: fresh request accepted at edge %0d, expected %0d", p, accept_edge_log[tag], entered + p + 1));
  endtask

  // Fresh slots on both instances, alternating the two sets on one slot so that every test sees new data
  task automatic run_seam();
    index_list_t picked [2];
    logic [255:0] line;
    int alt_index;
    int found = 0;
    watchdog_limit = 8000;
    picked[0] = select_tests(LABEL_RANDOM, -1, 128);
    for (int member = 0; member < picked[0].size() && found < 12; member += 7) begin
      line = test_vectors[LABEL_RANDOM][picked[0][member]];
      alt_index = -1;
      for (int index = 0; index < test_count[LABEL_ALT] && alt_index < 0; index++) begin
        if (test_vectors[LABEL_ALT][index][45:38] == line[45:38]) alt_index = index;
      end
      if (alt_index < 0) continue;
      for (int p = 0; p < INSTANCES; p++) begin
        fresh_slot_test(p, LABEL_ALT, alt_index);
        fresh_slot_test(p, LABEL_RANDOM, picked[0][member]);
      end
      found++;
    end
    progress($sformatf("seam: %0d slots rewritten and tested at once on both instances", found));
    if (found == 0) fail("no random test shares a triangle slot with an alt test");

    // Both instances busy while beats for the other cross them
    picked[0] = select_tests(LABEL_RANDOM, 0, 24);
    picked[1] = select_tests(LABEL_ALT, 1, 24);
    load_both(LABEL_RANDOM, picked[0], LABEL_ALT, picked[1]);
    for (int round = 0; round < 4; round++) begin
      foreach (picked[0][index]) void'(queue_test(0, LABEL_RANDOM, picked[0][index], random_below(3)));
      foreach (picked[1][index]) void'(queue_test(1, LABEL_ALT, picked[1][index], random_below(3)));
      for (int slot = 100; slot < 128; slot++) begin
        queue_triangle(1, LABEL_RANDOM, slot, 1'b1);
        queue_triangle(0, LABEL_ALT, 128 + slot, 1'b1);
        queue_passing_beats(slot, 2);
      end
      wait_quiet(3000);
      progress($sformatf("seam: round %0d of tests under crossing fill traffic", round));
    end
  endtask

  // Full instances behind held results, then patterns of res_ready while they drain
  task automatic run_backpressure();
    index_list_t picked [INSTANCES];
    int set [INSTANCES] = '{LABEL_ALT, LABEL_RANDOM};
    watchdog_limit = 9000;
    for (int p = 0; p < INSTANCES; p++) picked[p] = select_tests(set[p], 0, 40);
    load_both(set[0], picked[0], set[1], picked[1]);
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < INSTANCES; p++) begin
        ready_period[p] = 0;
        ready_percent[p] = 0;
        for (int member = 0; member < HELD_TESTS + 20; member++) void'(queue_test(p, set[p], picked[p][(member * 3 + round) % picked[p].size()]));
      end
      clk_cycles(500);
      for (int p = 0; p < INSTANCES; p++) begin
        progress($sformatf("backpressure: instance %0d holds %0d tests", p, outstanding[p]));
        if (outstanding[p] != HELD_TESTS) fail($sformatf("instance %0d: %0d tests held behind res_ready low, expected %0d", p, outstanding[p], HELD_TESTS));
        ready_origin[p] = edge_now;
        ready_period[p] = 3 + 2 * p + round;
        ready_high[p] = 1 + round;
      end
      wait_quiet(3000);
    end
    for (int p = 0; p < INSTANCES; p++) begin
      ready_period[p] = 0;
      ready_percent[p] = 30;
      foreach (picked[p][index]) void'(queue_test(p, set[p], picked[p][index], random_below(2)));
    end
    wait_quiet(4000);
  endtask

  // Core resets of each instance in mid-fill and mid-test, while beats for both keep crossing
  task automatic run_core_reset();
    index_list_t picked [INSTANCES];
    int response;
    logic [31:0] value;
    watchdog_limit = 12000;
    picked[0] = select_tests(LABEL_RANDOM, 0, 32);
    picked[1] = select_tests(LABEL_RANDOM, 1, 32);
    for (int p = 0; p < INSTANCES; p++) begin
      progress($sformatf("core_reset: instance %0d", p));
      load_both(LABEL_RANDOM, picked[0], LABEL_RANDOM, picked[1]);
      foreach (picked[p][index]) void'(queue_test(p, LABEL_RANDOM, picked[p][index]));
      foreach (picked[1 - p][index]) void'(queue_test(1 - p, LABEL_RANDOM, picked[1 - p][index], 1));
      for (int slot = 64; slot < 80; slot++) begin
        queue_triangle(1 - p, LABEL_ALT, slot, 1'b1);
        queue_triangle(p, LABEL_ALT, slot, 1'b1);
      end
      clk_cycles(30);
      core_reset_assert(p);
      request_abort[p] = 1'b1;
      clk_cycles(40);
      check_status(p);
      // In core reset a counter access does not cross into the core domain, so it ends with the two-cycle ERROR
      // at once, without the handshake's wait states (as the macro's bench holds it)
      ahb_read(p, ADDR_COUNTERS + 12'(4 * CNT_REQUESTS), response, value);
      if (response != AHB_ERROR || ahb_last_waits[p] != 1)
        fail($sformatf("instance %0d: counter read in core reset ends with response %0d after %0d cycles with hreadyout low, expected an ERROR at once",
                       p, response, ahb_last_waits[p]));
      expect_write(p, ADDR_CNT_CLEAR, 32'd0, AHB_ERROR, "CNT_CLEAR in core reset");
      if (ahb_last_waits[p] != 1)
        fail($sformatf("instance %0d: CNT_CLEAR in core reset ends after %0d cycles with hreadyout low, expected an ERROR at once", p, ahb_last_waits[p]));
      core_reset_release(p);
      wait_edge(core_up_edge[p]);
      wait_quiet(3000);
      clk_cycles(40);
      check_status(p);
      check_counters(p);

      // Beats lost in the reset are written again, and every test runs once more
      load_both(LABEL_RANDOM, picked[0], LABEL_RANDOM, picked[1]);
      foreach (picked[p][index]) void'(queue_test(p, LABEL_RANDOM, picked[p][index], random_below(2)));
      wait_quiet(3000);
    end

    // A short reset while a counter access waits for the core
    load_both(LABEL_RANDOM, picked[0], LABEL_RANDOM, picked[1]);
    core_pulse_length[1] = 4;
    core_pulse_delay[1] = 2;
    ahb_read(1, ADDR_COUNTERS + 12'(4 * CNT_CYCLES), response, value);
    while (core_pulse_delay[1] >= 0) clk_cycles(1);
    progress($sformatf("core_reset: counter access across a core reset ends with response %0d", response));
    wait_edge(core_up_edge[1]);
    clk_cycles(40);
    foreach (picked[1][index]) void'(queue_test(1, LABEL_RANDOM, picked[1][index]));
    wait_quiet(2000);

    // Each instance through a reset and its tests in test mode, with scan_en low
    for (int p = 0; p < INSTANCES; p++) begin
      core_reset_assert(p);
      clk_cycles(4);
      test_mode[p] = 1'b1;
      clk_cycles(2);
      core_reset_release(p);
      wait_edge(core_up_edge[p]);
      foreach (picked[p][index]) void'(queue_test(p, LABEL_RANDOM, picked[p][index]));
      wait_quiet(2000);
      progress($sformatf("core_reset: instance %0d tested in test mode", p));
      core_reset_assert(p);
      clk_cycles(4);
      test_mode[p] = 1'b0;
      clk_cycles(2);
      core_reset_release(p);
      wait_edge(core_up_edge[p]);
    end
  endtask

  // Register accesses of both slaves, dispatch held off and back on, and fabric resets
  task automatic ahb_registers(input int p, input index_list_t picked, input int label);
    int response;
    logic [31:0] value;
    int tags [$];

    // Identity, status, unlisted addresses and read-only registers
    expect_read(p, ADDR_ID, ID_VALUE, "ID");
    check_status(p);
    expect_read(p, 12'h00C, 32'd0, "address 0x00C");
    expect_read(p, 12'h7F0, 32'd0, "address 0x7F0");
    expect_write(p, 12'h020, random_word(), AHB_OKAY, "address 0x020");
    expect_write(p, ADDR_ID, random_word(), AHB_OKAY, "ID");
    expect_read(p, ADDR_ID, ID_VALUE, "ID");
    expect_write(p, ADDR_STATUS, random_word(), AHB_OKAY, "STATUS");
    expect_write(p, ADDR_COUNTERS, random_word(), AHB_OKAY, "CNT_REQUESTS");
    expect_read(p, ADDR_CNT_CLEAR, 32'd0, "CNT_CLEAR");

    // Sizes other than a word end with ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_transfer(p, 1'b1, HTRANS_NONSEQ, 1'b1, ADDR_CTRL, 3'(size), 32'd0, response, value);
      if (response != AHB_ERROR) fail($sformatf("instance %0d: write of size %0d ends with response %0d", p, size, response));
      ahb_transfer(p, 1'b1, HTRANS_NONSEQ, 1'b0, ADDR_COUNTERS, 3'(size), 32'd0, response, value);
      if (response != AHB_ERROR) fail($sformatf("instance %0d: counter read of size %0d ends with response %0d", p, size, response));
    end
    expect_read(p, ADDR_CTRL, ctrl_value[p], "CTRL");

    // IDLE and BUSY transfers, and other slaves' data phases with wait states
    ahb_transfer(p, 1'b1, HTRANS_IDLE, 1'b1, ADDR_CTRL, 3'd2, 32'd0, response, value, 2);
    ahb_transfer(p, 1'b1, HTRANS_BUSY, 1'b1, ADDR_CTRL, 3'd2, 32'd0, response, value, 1);
    ahb_transfer(p, 1'b0, HTRANS_NONSEQ, 1'b1, ADDR_CTRL, 3'd2, 32'd0, response, value, 3);
    ahb_transfer(p, 1'b0, HTRANS_NONSEQ, 1'b0, ADDR_COUNTERS, 3'd2, 32'd0, response, value, 4);
    expect_read(p, ADDR_CTRL, ctrl_value[p], "CTRL");

    // Hold dispatch off while the queue fills and nothing returns, then let everything return
    set_dispatch(p, 1'b0);
    clk_cycles(6);
    for (int member = 0; member < QUEUE_DEPTH + 4; member++) tags.push_back(queue_test(p, label, picked[member % picked.size()]));
    clk_cycles(60);
    if (outstanding[p] != QUEUE_DEPTH) fail($sformatf("instance %0d: %0d requests taken with dispatch off, expected %0d", p, outstanding[p], QUEUE_DEPTH));
    if (result_latency.exists(tags[0])) fail($sformatf("instance %0d: a result came back with dispatch off", p));
    set_dispatch(p, 1'b1);
    foreach (tags[index]) wait_result(tags[index], 400);

    // Counters after the traffic, then cleared
    while (!lane_quiet(p)) clk_cycles(1);
    check_counters(p);
    clear_counters(p);
    check_counters(p);

    // A fabric reset abandons a counter access and restores CTRL
    set_dispatch(p, 1'b0);
    fabric_pulse_length[p] = 3;
    fabric_pulse_delay[p] = 3;
    ahb_read(p, ADDR_COUNTERS + 12'(4 * CNT_CYCLES), response, value);
    while (fabric_pulse_delay[p] >= 0 || !hresetn[p]) @(posedge fabric_clock);
    if (response != AHB_ABORTED) fail($sformatf("instance %0d: counter access across a fabric reset ends with response %0d", p, response));
    expect_read(p, ADDR_CTRL, 32'd1, "CTRL after a fabric reset");
    check_counters(p);

    // A reset held longer, with a transfer in its first cycle after
    fabric_reset(p, 6);
    expect_read(p, ADDR_COUNTERS + 12'(4 * CNT_REQUESTS), 32'(event_count[p][CNT_REQUESTS]), "CNT_REQUESTS after a fabric reset");
  endtask

  task automatic run_ahb();
    index_list_t picked [INSTANCES];
    watchdog_limit = 9000;
    picked[0] = select_tests(LABEL_CORNER, -1, 16);
    picked[1] = select_tests(LABEL_ALT, 0, 16);
    load_both(LABEL_CORNER, picked[0], LABEL_ALT, picked[1]);
    ahb_registers(0, picked[0], LABEL_CORNER);
    ahb_registers(1, picked[1], LABEL_ALT);
  endtask

  // Every corner test on both instances with res_ready at 70%, then once on every tile of both. A burst of eight
  // requests into an idle instance lands on eight different tiles, because the dispatcher takes a tile with
  // nothing in flight first.
  task automatic run_corner();
    index_list_t all = select_tests(LABEL_CORNER, -1, 128);
    watchdog_limit = 6000 + 124 * all.size();
    load_both(LABEL_CORNER, all, LABEL_CORNER, all);
    for (int p = 0; p < INSTANCES; p++) begin
      ready_percent[p] = 70;
      foreach (all[index]) void'(queue_test(p, LABEL_CORNER, all[index]));
    end
    wait_quiet(4 * all.size() + 1000);
    progress($sformatf("corner: %0d tests on each instance in traffic", all.size()));
    for (int p = 0; p < INSTANCES; p++) ready_percent[p] = 100;
    foreach (all[index]) begin
      for (int copy = 0; copy < TILES; copy++) begin
        void'(queue_test(0, LABEL_CORNER, all[index]));
        void'(queue_test(1, LABEL_CORNER, all[(index + all.size() / 2) % all.size()]));
      end
      wait_quiet(300);
      if (index % 100 == 99 || index == all.size() - 1) progress($sformatf("corner: %0d tests on every tile of both instances", index + 1));
    end
  endtask

  // Every random and alt test on each instance, so that each tile of both sees a few hundred different operand
  // sets. The sets go half by half, in another order on each instance; while one half's tests run, the other half
  // is rewritten, its ray records back to back beside the dispatch reads, and a half is rewritten only once the
  // last test that reads it has returned.
  localparam int DATAPATH_PASSES = 4;
  localparam int DATAPATH_LABEL [DATAPATH_PASSES] = '{LABEL_RANDOM, LABEL_RANDOM, LABEL_ALT, LABEL_ALT};
  localparam int DATAPATH_HALF [DATAPATH_PASSES] = '{0, 1, 0, 1};

  task automatic run_datapath();
    index_list_t lists [DATAPATH_PASSES];
    int order [INSTANCES][DATAPATH_PASSES] = '{'{0, 1, 2, 3}, '{2, 1, 0, 3}};
    int last_tag [INSTANCES][DATAPATH_PASSES];
    int pass;
    int total = 0;
    for (int k = 0; k < DATAPATH_PASSES; k++) begin
      lists[k] = select_tests(DATAPATH_LABEL[k], DATAPATH_HALF[k], 128);
      total += lists[k].size();
    end
    watchdog_limit = 6000 + 4 * total;
    load_both(DATAPATH_LABEL[order[0][0]], lists[order[0][0]], DATAPATH_LABEL[order[1][0]], lists[order[1][0]]);
    for (int step = 0; step < DATAPATH_PASSES; step++) begin
      for (int p = 0; p < INSTANCES; p++) begin
        pass = order[p][step];
        foreach (lists[pass][index]) last_tag[p][step] = queue_test(p, DATAPATH_LABEL[pass], lists[pass][index], random_chance(10) ? 1 : 0);
        progress($sformatf("datapath: instance %0d, %0d %s tests on the %s half", p, lists[pass].size(),
                           label_name(DATAPATH_LABEL[pass]), DATAPATH_HALF[pass] == 0 ? "lower" : "upper"));
      end
      if (step + 1 < DATAPATH_PASSES) begin
        for (int p = 0; p < INSTANCES; p++) begin
          if (step > 0) wait_result(last_tag[p][step - 1], 4 * total);
          pass = order[p][step + 1];
          load_for_tests(p, DATAPATH_LABEL[pass], lists[pass]);
        end
      end
    end
    wait_quiet(4 * total);
    progress($sformatf("datapath: %0d and %0d tests accepted", accepted_total[0], accepted_total[1]));
  endtask

  // Random sets, gaps, ready, garbage beats and records, passing beats and short core resets
  task automatic run_random();
    index_list_t picked [INSTANCES];
    int set [INSTANCES];
    watchdog_limit = 12000;
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < INSTANCES; p++) begin
        set[p] = random_chance(50) ? LABEL_RANDOM : LABEL_ALT;
        picked[p] = select_tests(set[p], random_below(2), 8 + random_below(40));
      end
      load_for_tests(0, set[0], picked[0], 1 + random_below(4));
      load_for_tests(1, set[1], picked[1], 1 + random_below(4));
      for (int p = 0; p < INSTANCES; p++) begin
        ready_percent[p] = 20 + random_below(81);
        for (int member = 0; member < 40; member++) void'(queue_test(p, set[p], picked[p][random_below(picked[p].size())], random_chance(30) ? random_below(5) : 0));
      end
      queue_passing_beats(random_below(TRI_SLOTS), 8);
      if (round % 3 == 2) begin
        clk_cycles(20 + random_below(40));
        core_reset_assert(round % INSTANCES);
        request_abort[round % INSTANCES] = 1'b1;
        clk_cycles(3 + random_below(6));
        core_reset_release(round % INSTANCES);
        wait_edge(core_up_edge[round % INSTANCES]);
      end
      wait_quiet(3000);

      // Write garbage into slots that no test names
      if (random_chance(50)) begin
        queue_beat(BEAT_GARBAGE, round % INSTANCES, LABEL_NONE, 250, random_below(5));
        queue_ray(round % INSTANCES, LABEL_GARBAGE, 63);
        wait_quiet(100);
      end
      progress($sformatf("random: round %0d, %0d and %0d tests accepted so far", round, accepted_total[0], accepted_total[1]));
    end
  endtask
