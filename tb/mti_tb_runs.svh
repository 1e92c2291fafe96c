// Runs of the sign-off testbench

  typedef int index_list_t [$];

  // Watchdog in clk cycles, set by each run, and a stop after many errors
  int watchdog_limit = 20000;

  always @(posedge clk) begin
    if (edge_now == watchdog_limit) begin
      $display("ERROR watchdog time-out after %0d clk cycles", edge_now);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (error_count >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  end

  // Tests of one half whose triangle slot is among the first span slots of that half
  function automatic index_list_t select_tests(input int label, input int half, input int span);
    index_list_t picked;
    logic [255:0] line;
    for (int index = 0; index < test_count[label]; index++) begin
      line = test_vectors[label][index];
      if ((half < 0 || test_half(label, index) == half) && request_tri_slot(line[63:0]) % 128 < span)
        picked.push_back(index);
    end
    if (picked.size() == 0) fail($sformatf("no %s test in half %0d within %0d slots", label_name(label), half, span));
    return picked;
  endfunction

  function automatic bit triangle_holds(input int label, input int slot);
    for (int beat = 0; beat < 5; beat++) begin
      if (beat_label[slot][beat] != label) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit half_busy(input int half);
    for (int slot = 128 * half; slot < 128 * half + 128; slot++) begin
      if (tri_busy[slot] > 0) return 1'b1;
    end
    for (int slot = 32 * half; slot < 32 * half + 32; slot++) begin
      if (ray_busy[slot] > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Loader, which writes the triangles and rays that a list of tests needs, in bursts of burst triangles
  int load_label = LABEL_NONE;
  index_list_t load_list;
  int load_burst = 0;
  bit load_pending = 1'b0;

  initial begin : loader
    bit tri_needed [TRI_SLOTS];
    bit ray_needed [RAY_SLOTS];
    logic [255:0] line;
    int triangles;
    int rays;
    forever begin
      clk_cycles(1);
      if (load_pending) begin
        foreach (tri_needed[slot]) tri_needed[slot] = 1'b0;
        foreach (ray_needed[slot]) ray_needed[slot] = 1'b0;
        foreach (load_list[index]) begin
          line = test_vectors[load_label][load_list[index]];
          tri_needed[request_tri_slot(line[63:0])] = 1'b1;
          ray_needed[request_ray_slot(line[63:0])] = 1'b1;
        end

        rays = 0;
        for (int slot = 0; slot < RAY_SLOTS; slot++) begin
          if (ray_needed[slot] && ray_label[slot] != load_label) begin
            queue_ray(load_label, slot, load_burst > 0 ? random_below(8) : 0);
            rays++;
          end
        end

        triangles = 0;
        for (int slot = 0; slot < TRI_SLOTS; slot++) begin
          if (tri_needed[slot] && !triangle_holds(load_label, slot)) begin
            queue_triangle(load_label, slot, random_chance(40));
            if (random_chance(25)) queue_ignored_beats(slot, 1);
            triangles++;
            if (load_burst > 0 && triangles % load_burst == 0) begin
              wait_fill_done();
              clk_cycles(4 + random_below(16));
            end
          end
        end
        wait_fill_done();
        wait_rays_done();
        progress($sformatf("wrote %0d %s triangles and %0d ray records", triangles, label_name(load_label), rays));
        load_pending = 1'b0;
      end
    end
  end

  task automatic load_for_tests(input int label, input index_list_t picked, input int burst = 0);
    load_label = label;
    load_list = picked;
    load_burst = burst;
    load_pending = 1'b1;
    while (load_pending) clk_cycles(1);
  endtask

  // Feeder, which keeps a few tests waiting in the request driver
  bit feed_on = 1'b0;
  bit feed_running = 1'b0;
  int feed_label = LABEL_NONE;
  index_list_t feed_list;
  int feed_count = 0;
  int feed_gap_percent = 0;
  int feed_position = 0;

  initial begin : feeder
    forever begin
      clk_cycles(1);
      while (feed_running && feed_on && feed_count > 0 && request_queue.size() < 4) begin
        void'(queue_test(feed_label, feed_list[feed_position], random_chance(feed_gap_percent) ? 1 + random_below(4) : 0));
        feed_position = (feed_position + 1) % feed_list.size();
        feed_count--;
      end
      if (!feed_on || feed_count == 0) feed_running = 1'b0;
    end
  end

  task automatic feed_start(input int label, input index_list_t picked, input int count, input int gap_percent);
    feed_label = label;
    feed_list = picked;
    feed_count = count;
    feed_gap_percent = gap_percent;
    feed_position = random_below(picked.size());
    feed_on = 1'b1;
    feed_running = 1'b1;
  endtask

  task automatic feed_stop();
    feed_on = 1'b0;
    while (feed_running) clk_cycles(1);
  endtask

  // Reset of both domains at the start
  task automatic release_initial_reset();
    clk_cycles(8);
    $asserton;
    core_reset_release();
    wait_edge(core_up_edge);
    while (!hresetn) clk_cycles(1);
    progress("both resets released");
  endtask

  // Drain, compare the counters and give the verdict
  task automatic finish_run();
    ready_percent = 100;
    feed_stop();
    ahb_background_stop();
    wait_quiet(2000);
    ahb_checked(CHECK_COUNTERS, '0);
    progress($sformatf("%0d tests accepted, %0d results, %0d discarded by core resets, %0d fabric resets",
                       accepted_total, results_total, discarded, fabric_resets));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Sustained workload with the request queue kept full, and the specification's floor on its rate
  localparam int WORKLOAD_WARMUP = 480;
  localparam int WORKLOAD_WINDOW = 2400;
  localparam real TESTS_PER_KCYCLE_FLOOR = 333.0;

  task automatic workload_fill_traffic(input int until_edge);
    int slot = 128;
    int beat = 0;
    int ray_slot = 32;
    int cycle = 0;
    while (edge_now < until_edge) begin
      clk_cycles(1);
      cycle++;
      if (fill_queue.size() == 0) begin
        if (cycle % 8 == 0 && slot < TRI_SLOTS) begin
          queue_beat(BEAT_OWN, LABEL_RANDOM, slot, beat);
          beat++;
          if (beat == 5) begin
            beat = 0;
            slot++;
          end
        end else if (random_chance(40)) begin
          queue_beat(BEAT_FOREIGN, LABEL_NONE, random_below(TRI_SLOTS), 0);
        end
      end
      if (cycle % 48 == 0 && ray_slot < RAY_SLOTS && rays_sent()) queue_ray(LABEL_RANDOM, ray_slot++);
    end
  endtask

  task automatic run_workload();
    index_list_t lower = select_tests(LABEL_RANDOM, 0, 128);
    index_list_t upper;
    int accepted_before;
    int window_start;
    int delivered_before;
    int delivered;
    int count = 0;
    watchdog_limit = 9000;
    progress("workload: loading the lower half of the random set");
    load_for_tests(LABEL_RANDOM, lower);
    ahb_background_on = 1'b1;

    // Supply more tests than the macro can take
    for (int index = 0; index < WORKLOAD_WARMUP + WORKLOAD_WINDOW; index++)
      void'(queue_test(LABEL_RANDOM, lower[index % lower.size()]));
    accepted_before = accepted_total;
    while (accepted_total == accepted_before) clk_cycles(1);
    window_start = edge_now + WORKLOAD_WARMUP;
    fork
      workload_fill_traffic(window_start + WORKLOAD_WINDOW);
    join_none

    // Count the results of a window of whole start intervals
    wait_edge(window_start - 1);
    delivered_before = results_total;
    progress("workload: measurement window opens");
    wait_edge(window_start + WORKLOAD_WINDOW - 1);
    delivered = results_total - delivered_before;
    if (request_queue.size() == 0) bench_error("the request supply ran out inside the window");
    progress($sformatf("workload: %0d results in %0d cycles", delivered, WORKLOAD_WINDOW));
    $display("FIGURE tests_per_kcycle %.1f", 1000.0 * delivered / WORKLOAD_WINDOW);
    if (1000.0 * delivered / WORKLOAD_WINDOW < TESTS_PER_KCYCLE_FLOOR)
      fail($sformatf("%0d results in %0d cycles is below %.0f tests per 1000 cycles", delivered, WORKLOAD_WINDOW, TESTS_PER_KCYCLE_FLOOR));
    request_abort = 1'b1;
    wait_quiet(1500);

    // Test the upper slots that the window rewrote
    upper = select_tests(LABEL_RANDOM, 1, 128);
    foreach (upper[index]) begin
      if (count < 64 && test_ready(LABEL_RANDOM, upper[index])) begin
        void'(queue_test(LABEL_RANDOM, upper[index]));
        count++;
      end
    end
    progress($sformatf("workload: %0d tests on the rewritten upper half", count));
    if (count == 0) fail("no upper-half test found for the rewritten slots");
    wait_quiet(1000);
  endtask

  // Latency of requests into an idle macro
  // A group of requests into an idle macro, each request member given at most limit + spread * member cycles
  task automatic check_group(input int label, input index_list_t picked, input int first, input int size, input int gap,
                             input int limit, input int spread, input string name);
    int tags [$];
    int worst = 0;
    for (int member = 0; member < size; member++)
      tags.push_back(queue_test(label, picked[(first + member) % picked.size()], member == 0 ? 0 : gap));
    foreach (tags[member]) wait_result(tags[member], 300);
    foreach (tags[member]) begin
      if (!result_latency.exists(tags[member])) continue;
      if (member > 0 && accept_edge_log[tags[member]] - accept_edge_log[tags[member - 1]] != gap + 1)
        fail($sformatf("%s: requests accepted %0d cycles apart", name, accept_edge_log[tags[member]] - accept_edge_log[tags[member - 1]]));
      if (result_latency[tags[member]] > limit + spread * member)
        fail($sformatf("%s: request %0d took %0d cycles, more than %0d", name, member, result_latency[tags[member]], limit + spread * member));
      if (result_latency[tags[member]] > worst) worst = result_latency[tags[member]];
    end
    progress($sformatf("latency: %s, worst %0d cycles", name, worst));
  endtask

  // Eight requests into the idle macro and a ninth LATE_GAP cycles after the first. The ninth finds every tile
  // busy and goes to the tile of the first, whose test is then in its last interval, after its last start slot.
  // The waiting test must start as soon as that test ends, with no new beat to wake the tile.
  localparam int LATE_GAP = 55;

  task automatic late_request(input index_list_t picked, input int round);
    int tags [$];
    int late_tag;
    for (int member = 0; member < TILES; member++) tags.push_back(queue_test(LABEL_RANDOM, picked[(round + member) % picked.size()]));
    while (!accept_edge_log.exists(tags[0])) clk_cycles(1);
    late_tag = queue_test(LABEL_RANDOM, picked[(round + TILES) % picked.size()], 0, accept_edge_log[tags[0]] + LATE_GAP);
    wait_result(late_tag, 300);
    if (accept_edge_log.exists(late_tag) && accept_edge_log[late_tag] != accept_edge_log[tags[0]] + LATE_GAP)
      fail($sformatf("late request accepted %0d cycles after the first, not %0d", accept_edge_log[late_tag] - accept_edge_log[tags[0]], LATE_GAP));
    if (result_latency.exists(late_tag)) progress($sformatf("latency: request %0d cycles behind a burst took %0d cycles", LATE_GAP, result_latency[late_tag]));
    wait_quiet(300);
  endtask

  task automatic run_latency();
    index_list_t picked = select_tests(LABEL_RANDOM, 0, 16);
    int worst = 0;
    int tag;
    watchdog_limit = 7000;
    load_for_tests(LABEL_RANDOM, picked);

    // Isolated requests, the last after a long idle
    for (int round = 0; round < 13; round++) begin
      clk_cycles(round == 12 ? 400 : 2 + random_below(24));
      tag = queue_test(LABEL_RANDOM, picked[round % picked.size()]);
      wait_result(tag, 300);
      if (result_latency.exists(tag)) begin
        progress($sformatf("latency: isolated request %0d took %0d cycles", round, result_latency[tag]));
        if (result_latency[tag] > worst) worst = result_latency[tag];
      end
    end

    // Requests close together, each to a tile with nothing in flight
    clk_cycles(60);
    check_group(LABEL_RANDOM, picked, 3, 2, 0, LATENCY_LIMIT, 0, "two requests one cycle apart");
    clk_cycles(60);
    check_group(LABEL_RANDOM, picked, 5, 3, 1, LATENCY_LIMIT, 0, "three requests two cycles apart");

    // Every tile after a long idle. Each request finds a tile with nothing in flight, so it may wait for the ones
    // ahead of it on the way to the tiles (four cycles each allowed) but never for a tile's next start slot.
    clk_cycles(300);
    check_group(LABEL_RANDOM, picked, 8, 8, 0, worst + 2, 4, "eight requests after 300 idle cycles");

    // A test that reaches a tile in the last cycles of its only test, once on every tile
    for (int round = 0; round < TILES; round++) begin
      clk_cycles(100);
      late_request(picked, round);
    end

    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) fail($sformatf("isolated request latency %0d exceeds %0d cycles", worst, LATENCY_LIMIT));
  endtask

  // Every test of the corner set once in traffic with res_ready at 70%, then once on every tile. A burst of
  // eight requests into an idle macro lands on eight different tiles, because the dispatcher takes a tile with
  // nothing in flight first, so eight copies of a test in one burst reach every tile.
  task automatic run_corner();
    index_list_t all = select_tests(LABEL_CORNER, -1, 128);
    watchdog_limit = 4000 + 4 * all.size() + 120 * all.size();
    load_for_tests(LABEL_CORNER, all);

    // Traffic with back-pressure
    ready_percent = 70;
    foreach (all[index]) void'(queue_test(LABEL_CORNER, all[index]));
    wait_quiet(4 * all.size() + 1000);
    progress($sformatf("corner: %0d tests in traffic", all.size()));

    // Bursts of eight copies into the idle macro
    ready_percent = 100;
    foreach (all[index]) begin
      for (int copy = 0; copy < TILES; copy++) void'(queue_test(LABEL_CORNER, all[index]));
      wait_quiet(300);
      if (index % 100 == 99 || index == all.size() - 1) progress($sformatf("corner: %0d tests on every tile", index + 1));
    end
  endtask

  // A macro full behind held results holds the eight queued requests, four tests for each tile, and one each
  // in the output register and its skid register
  localparam int HELD_TESTS = 42;

  // Restart the core domain, so that the dispatcher's round-robin pointer is at tile 0
  task automatic restart_core();
    core_reset_assert();
    request_abort = 1'b1;
    clk_cycles(8);
    core_reset_release();
    wait_edge(core_up_edge);
  endtask

  // Requests gap cycles apart and res_ready high for the first high of every period cycles, counted from phase,
  // then held low. The first six patterns send back to back and leave the last free result entry a different
  // distance past the round-robin pointer, from one to six tiles, where the dispatcher must still find it. The
  // seventh spaces the requests four cycles apart, so the tiles fill unevenly, and a dispatcher that returns to
  // the tile it has just served is left with that tile as the only one with free entries. They were found by a
  // search over such patterns on this RTL, and each starts from a core reset, which puts the pointer at tile 0.
  localparam int PATTERNS = 7;
  localparam int PATTERN_GAP [PATTERNS] = '{0, 0, 0, 0, 0, 0, 3};
  localparam int PATTERN_PERIOD [PATTERNS] = '{7, 11, 7, 10, 5, 7, 4};
  localparam int PATTERN_HIGH [PATTERNS] = '{1, 3, 2, 3, 1, 1, 3};
  localparam int PATTERN_PHASE [PATTERNS] = '{0, 9, 6, 0, 1, 1, 0};
  localparam int PATTERN_LENGTH [PATTERNS] = '{400, 600, 400, 550, 300, 400, 260};

  task automatic fill_after_pattern(input index_list_t picked, input int pattern);
    int length = PATTERN_LENGTH[pattern];
    int origin;
    restart_core();
    origin = edge_now;
    ready_origin = origin - PATTERN_PHASE[pattern];
    ready_period = PATTERN_PERIOD[pattern];
    ready_high = PATTERN_HIGH[pattern];
    for (int member = 0; member < length + 2 * HELD_TESTS; member++)
      void'(queue_test(LABEL_RANDOM, picked[member % picked.size()], PATTERN_GAP[pattern]));
    wait_edge(origin + length);
    ready_period = 0;
    ready_percent = 0;
    clk_cycles(400);
    progress($sformatf("backpressure: %0d tests held after pattern %0d", outstanding, pattern));
    if (outstanding != HELD_TESTS) fail($sformatf("%0d tests held behind res_ready low after pattern %0d, expected %0d", outstanding, pattern, HELD_TESTS));
  endtask

  // Back-pressure on the result port
  task automatic run_backpressure();
    index_list_t picked = select_tests(LABEL_RANDOM, 0, 40);
    int accepted_before;
    watchdog_limit = 11000;
    load_for_tests(LABEL_RANDOM, picked);

    // Full macros after patterns of back-pressure
    for (int pattern = 0; pattern < PATTERNS; pattern++) fill_after_pattern(picked, pattern);
    restart_core();
    ready_percent = 100;

    // A new chance of res_ready every 64 cycles
    progress("backpressure: res_ready random in every cycle");
    feed_start(LABEL_RANDOM, picked, 240, 10);
    while (feed_running) begin
      ready_percent = 5 + random_below(91);
      clk_cycles(64);
    end
    ready_percent = 50;
    wait_quiet(2000);

    // Twenty-four tests held for 400 cycles
    progress("backpressure: 24 tests with res_ready low for 400 cycles");
    ready_percent = 0;
    accepted_before = accepted_total;
    for (int member = 0; member < 24; member++) void'(queue_test(LABEL_RANDOM, picked[member % picked.size()]));
    wait_accepted(accepted_before, 24, 400);
    clk_cycles(400);
    if (res_valid !== 1'b1) fail("no result waiting after 400 cycles of back-pressure");
    if (outstanding != 24) fail($sformatf("%0d of 24 tests outstanding", outstanding));
    ready_percent = 100;
    wait_quiet(500);

    // A full request queue behind full result queues
    progress("backpressure: request queue full behind held results");
    ready_percent = 0;
    for (int member = 0; member < 60; member++) void'(queue_test(LABEL_RANDOM, picked[member % picked.size()]));
    clk_cycles(200);
    ready_percent = 30;
    wait_quiet(2000);
  endtask

  // Results piled up behind a stall of res_ready: six requests on six consecutive cycles with res_ready low, so
  // that the output and skid registers both hold a result, then res_ready high from one edge on. The monitor
  // fails any two transfers on consecutive edges; this run also lists the transfer edges after each release.
  task automatic run_stall_release();
    index_list_t picked = select_tests(LABEL_RANDOM, 0, 16);
    int accepted_before;
    int results_before;
    int release_edge;
    string edges;
    watchdog_limit = 6000;
    load_for_tests(LABEL_RANDOM, picked);
    for (int round = 0; round < 6; round++) begin
      ready_percent = 0;
      clk_cycles(1);
      accepted_before = accepted_total;
      for (int member = 0; member < 6; member++) void'(queue_test(LABEL_RANDOM, picked[(6 * round + member) % picked.size()]));
      wait_accepted(accepted_before, 6, 100);
      clk_cycles(100 + 20 * round);
      if (res_valid !== 1'b1) fail($sformatf("stall_release: no result waiting after the stall of round %0d", round));
      if (outstanding != 6) fail($sformatf("stall_release: %0d of 6 tests outstanding before the release", outstanding));
      results_before = results_total;
      release_edge = edge_now + 1;
      ready_percent = 100;
      edges = "";
      while (results_total < results_before + 6 && edge_now - release_edge < 200) begin
        clk_cycles(1);
        if (results_total > results_before && last_result_edge == edge_now && edges.len() < 200)
          edges = {edges, $sformatf(" %0d", last_result_edge - release_edge)};
      end
      progress($sformatf("stall_release: round %0d, transfers at release edge plus%s", round, edges));
      wait_quiet(300);
    end
  endtask

  // Request one cycle after the last beat of its triangle
  task automatic fill_then_request(input int label, input int index);
    logic [255:0] line = test_vectors[label][index];
    int slot = request_tri_slot(line[63:0]);
    int last_beat_edge;
    int tag;
    while (outstanding > 2) clk_cycles(1);
    wait_fill_done();
    queue_triangle(LABEL_RANDOM, slot, 1'b1);
    wait_fill_done();
    last_beat_edge = edge_now + 5;
    queue_triangle(label, slot, 1'b1);
    tag = queue_test(label, index, 0, last_beat_edge + 1);
    wait_result(tag, 300);
    if (accept_edge_log.exists(tag) && accept_edge_log[tag] != last_beat_edge + 1)
      fail($sformatf("request accepted at edge %0d, not one cycle after the last beat at %0d", accept_edge_log[tag], last_beat_edge));
    progress($sformatf("fill_traffic: triangle slot %0d tested one cycle after its last beat", slot));
  endtask

  // Request one cycle after its ray record
  task automatic ray_then_request(input int label, input int index);
    logic [255:0] line = test_vectors[label][index];
    int slot = request_ray_slot(line[63:0]);
    int tag;
    while (outstanding > 2) clk_cycles(1);
    wait_rays_done();
    queue_ray(LABEL_RANDOM, slot);
    wait_rays_done();
    queue_ray(label, slot);
    do clk_cycles(1); while (last_ray_accept_edge != edge_now);
    tag = queue_test(label, index, 0, edge_now + 1);
    wait_result(tag, 300);
    if (accept_edge_log.exists(tag) && accept_edge_log[tag] != last_ray_accept_edge + 1)
      fail($sformatf("request accepted at edge %0d, not one cycle after the ray record at %0d", accept_edge_log[tag], last_ray_accept_edge));
    progress($sformatf("fill_traffic: ray slot %0d tested one cycle after its record", slot));
  endtask

  task automatic read_fill_conflicts(output logic [31:0] value);
    int id = ahb_push_read(ADDR_COUNTERS + 12'(4 * CNT_FILL_CONFLICTS));
    ahb_wait(id);
    value = ahb_read_data[id];
    if (ahb_response[id] != AHB_OKAY) fail("CNT_FILL_CONFLICTS read failed");
  endtask

  // Fill and ray writes during traffic, on the half that no test uses
  task automatic run_fill_traffic();
    index_list_t lower_random = select_tests(LABEL_RANDOM, 0, 40);
    index_list_t upper_alt = select_tests(LABEL_ALT, 1, 40);
    index_list_t lower_alt = select_tests(LABEL_ALT, 0, 40);
    logic [31:0] conflicts;
    watchdog_limit = 9000;
    load_for_tests(LABEL_RANDOM, lower_random);

    // Lower-half tests while alt data goes into the upper half in bursts
    progress("fill_traffic: upper half rewritten with alt data under lower-half traffic");
    ready_percent = 90;
    feed_start(LABEL_RANDOM, lower_random, 100000, 10);
    load_for_tests(LABEL_ALT, upper_alt, 2);
    feed_stop();

    // Writes and a test on the same slot in consecutive cycles
    fill_then_request(LABEL_ALT, upper_alt[0]);
    ray_then_request(LABEL_ALT, upper_alt[upper_alt.size() / 2]);

    // Upper-half alt tests while the lower half is rewritten
    progress("fill_traffic: lower half rewritten with alt data under upper-half traffic");
    feed_start(LABEL_ALT, upper_alt, 100000, 10);
    while (half_busy(0)) clk_cycles(1);
    load_for_tests(LABEL_ALT, lower_alt, 2);
    feed_stop();

    // Alt tests over both halves
    progress("fill_traffic: alt tests over both halves");
    for (int member = 0; member < 120; member++) begin
      if (member % 2 == 0) void'(queue_test(LABEL_ALT, lower_alt[member % lower_alt.size()]));
      else void'(queue_test(LABEL_ALT, upper_alt[member % upper_alt.size()]));
    end
    wait_quiet(2000);

    read_fill_conflicts(conflicts);
    progress($sformatf("fill_traffic: %0d fill conflicts counted", conflicts));
    if (conflicts == 0) fail("CNT_FILL_CONFLICTS stayed 0 although fill bursts met queued tests");
  endtask

  // Core reset alone in mid-traffic
  task automatic run_core_reset();
    index_list_t lower = select_tests(LABEL_RANDOM, 0, 40);
    index_list_t upper_alt = select_tests(LABEL_ALT, 1, 128);
    logic [255:0] line = test_vectors[LABEL_ALT][upper_alt[0]];
    int new_slot = request_tri_slot(line[63:0]);
    int new_ray = request_ray_slot(line[63:0]);
    int first_index = lower[0];
    int old_slot;
    int rise;
    int first_tag;
    int new_tag;
    watchdog_limit = 5000;
    load_for_tests(LABEL_RANDOM, lower);
    line = test_vectors[LABEL_RANDOM][first_index];
    old_slot = request_tri_slot(line[63:0]);

    // Old contents in the slots that the first cycles after the reset rewrite
    queue_triangle(LABEL_RANDOM, new_slot);
    queue_ray(LABEL_RANDOM, new_ray);
    wait_fill_done();
    wait_rays_done();
    ahb_background_on = 1'b1;

    // Tests in flight and results held when rst_n falls
    progress("core_reset: traffic, then results held");
    feed_start(LABEL_RANDOM, lower, 100000, 0);
    ready_percent = 60;
    clk_cycles(200);
    ready_percent = 0;
    clk_cycles(60);
    progress("core_reset: rst_n low with tests in flight and results held");
    core_reset_assert();
    clk_cycles(3);
    feed_stop();
    request_abort = 1'b1;
    ray_abort = 1'b1;
    ready_percent = 100;
    clk_cycles(1);

    // Writes in reset must be ignored
    for (int member = 0; member < 12; member++) begin
      line = test_vectors[LABEL_RANDOM][lower[random_below(lower.size())]];
      queue_beat(BEAT_GARBAGE, LABEL_NONE, request_tri_slot(line[63:0]), random_below(5));
      queue_beat(BEAT_FOREIGN, LABEL_NONE, random_below(TRI_SLOTS), 0);
    end
    queue_ray(LABEL_GARBAGE, random_below(32));

    // First request and ray record wait for edge E + 3
    clk_cycles(100);
    ray_abort = 1'b1;
    clk_cycles(1);
    first_tag = queue_test(LABEL_RANDOM, first_index);
    queue_ray(LABEL_ALT, new_ray);
    clk_cycles(4);

    // Release, with a beat at E + 2 that must be dropped and a triangle from E + 3
    core_reset_release();
    rise = reset_rise_edge;
    queue_beat(BEAT_IDLE, LABEL_NONE, 0, 0);
    queue_beat(BEAT_IDLE, LABEL_NONE, 0, 0);
    queue_beat(BEAT_GARBAGE, LABEL_NONE, old_slot, random_below(5));
    for (int beat = 0; beat < 5; beat++) queue_beat(BEAT_OWN, LABEL_ALT, new_slot, beat);
    new_tag = queue_test(LABEL_ALT, upper_alt[0], 0, rise + 8);
    wait_result(first_tag, 300);
    wait_result(new_tag, 300);
    if (accept_edge_log.exists(first_tag) && accept_edge_log[first_tag] != rise + 3)
      fail($sformatf("first request after the reset accepted at E + %0d", accept_edge_log[first_tag] - rise));
    if (last_ray_accept_edge != rise + 3)
      fail($sformatf("first ray record after the reset accepted at E + %0d", last_ray_accept_edge - rise));
    if (accept_edge_log.exists(new_tag) && accept_edge_log[new_tag] != rise + 8)
      fail($sformatf("test on the new triangle accepted at E + %0d", accept_edge_log[new_tag] - rise));
    progress("core_reset: request, ray record and fill beat taken from the first cycles allowed");

    // Traffic again, then a short reset with res_ready random
    feed_start(LABEL_RANDOM, lower, 100000, 20);
    ready_percent = 50;
    clk_cycles(250);
    progress("core_reset: short rst_n pulse with res_ready random");
    core_reset_assert();
    clk_cycles(3);
    feed_stop();
    request_abort = 1'b1;
    clk_cycles(9);
    core_reset_release();
    wait_edge(core_up_edge);
    feed_start(LABEL_RANDOM, lower, 100000, 20);
    clk_cycles(250);

    // A reset in test mode, where rst_n bypasses the synchronizers and must still stop every tile
    progress("core_reset: rst_n pulse in test mode with tests in flight");
    ready_percent = 100;
    test_mode = 1'b1;
    clk_cycles(40);
    core_reset_assert();
    clk_cycles(3);
    feed_stop();
    request_abort = 1'b1;
    clk_cycles(9);
    core_reset_release();
    wait_edge(core_up_edge);
    test_mode = 1'b0;
    feed_start(LABEL_RANDOM, lower, 100000, 20);
    clk_cycles(250);
  endtask

  // Fabric reset alone, with the core running
  task automatic pulse_in_counter_read(input int first_counter, input int second_counter, input int delay);
    int first_id = ahb_push_read(ADDR_COUNTERS + 12'(4 * first_counter));
    int second_id;
    int reset_id;
    if (event_count[first_counter] == event_count[second_counter]) bench_error("counters chosen with equal values");
    while (!ahb_first_edge.exists(first_id)) hclk_cycles(1);
    hclk_cycles(delay);
    reset_id = ahb_push_reset(1);
    second_id = ahb_push_read(ADDR_COUNTERS + 12'(4 * second_counter));
    ahb_wait(second_id);
    if (ahb_response[first_id] != AHB_ABORTED)
      fail($sformatf("counter read ended before the hresetn pulse %0d cycles into it", delay));
    if (ahb_response[second_id] != AHB_OKAY || ahb_wait_states[second_id] > 40)
      fail($sformatf("counter read after hresetn: response %0d after %0d wait states", ahb_response[second_id], ahb_wait_states[second_id]));
    else if (ahb_read_data[second_id] != 32'(event_count[second_counter]))
      fail($sformatf("counter 0x%03h read in the first cycle after hresetn returns %0d, expected %0d",
                     ADDR_COUNTERS + 12'(4 * second_counter), ahb_read_data[second_id], event_count[second_counter]));
  endtask

  task automatic run_fabric_reset();
    index_list_t lower = select_tests(LABEL_RANDOM, 0, 40);
    int results_before;
    int reset_id;
    int write_id;
    int read_id;
    watchdog_limit = 5000;
    load_for_tests(LABEL_RANDOM, lower);

    // Counters with distinct values and nothing moving
    for (int member = 0; member < 90; member++) void'(queue_test(LABEL_RANDOM, lower[member % lower.size()]));
    wait_quiet(1000);
    progress("fabric_reset: hresetn pulses in the middle of counter reads");
    pulse_in_counter_read(CNT_REQUESTS, CNT_RAY_WRITES, 1);
    pulse_in_counter_read(CNT_RAY_WRITES, CNT_FILL_WRITES, 3);
    pulse_in_counter_read(CNT_FILL_WRITES, CNT_RESULTS, 0);
    pulse_in_counter_read(CNT_RESULTS, CNT_HITS, 2);
    counter_reads_back_to_back();

    // A long fabric reset while results keep flowing
    progress("fabric_reset: hresetn low for 60 cycles under traffic");
    feed_start(LABEL_RANDOM, lower, 100000, 10);
    ready_percent = 70;
    clk_cycles(100);
    read_id = ahb_push_read(ADDR_COUNTERS + 12'(4 * CNT_CYCLES));
    while (!ahb_first_edge.exists(read_id)) hclk_cycles(1);
    reset_id = ahb_push_reset(60);
    write_id = ahb_push_write(ADDR_CTRL, 32'd0);
    while (hresetn) hclk_cycles(1);
    results_before = results_total;
    while (!hresetn) hclk_cycles(1);
    if (results_total == results_before) fail("no result delivered while hresetn was low");
    ahb_wait(write_id);
    if (ahb_response[write_id] != AHB_OKAY || ahb_wait_states[write_id] != 0)
      fail("CTRL write in the first cycle after hresetn did not end at once with OKAY");
    ctrl_value = 32'd0;
    ahb_checked(CHECK_READ, ADDR_CTRL, 32'd0);

    // Dispatch stops, the queue fills and req_ready falls
    clk_cycles(200);
    results_before = results_total;
    clk_cycles(100);
    if (results_total != results_before) fail("results delivered with dispatch_enable at 0");
    if (outstanding != QUEUE_DEPTH) fail($sformatf("%0d requests outstanding with dispatch stopped", outstanding));
    if (req_ready !== 1'b0) fail("req_ready high with the request queue full");
    ahb_checked(CHECK_WRITE, ADDR_CTRL, 32'd1, 1'b1);
    clk_cycles(150);
    if (results_total == results_before) fail("no result after dispatch_enable returned to 1");

    // A fabric reset restores dispatch_enable
    progress("fabric_reset: hresetn restores CTRL");
    ahb_checked(CHECK_WRITE, ADDR_CTRL, 32'd0, 1'b1);
    clk_cycles(60);
    reset_id = ahb_push_reset(3);
    ahb_wait(reset_id);
    ahb_checked(CHECK_READ, ADDR_CTRL, 32'd1);
    results_before = results_total;
    clk_cycles(200);
    if (results_total == results_before) fail("no result after hresetn restored dispatch_enable");
    ahb_checked(CHECK_READ, ADDR_ID, ID_VALUE);
  endtask

  // Counter reads in consecutive address phases, each of which must get its own snapshot
  task automatic counter_reads_back_to_back();
    int order [9] = '{CNT_REQUESTS, CNT_RAY_WRITES, CNT_RESULTS, CNT_FILL_WRITES, CNT_HITS, CNT_RESULT_STALLS, CNT_FILL_CONFLICTS, CNT_CYCLES, CNT_CYCLES};
    int ids [9];
    logic [31:0] value;
    string name;
    foreach (order[index]) ids[index] = ahb_push_read(ADDR_COUNTERS + 12'(4 * order[index]));
    foreach (ids[index]) ahb_wait(ids[index]);
    foreach (order[index]) begin
      value = ahb_read_data[ids[index]];
      name = register_name(ADDR_COUNTERS + 12'(4 * order[index]));
      if (ahb_response[ids[index]] != AHB_OKAY)
        fail($sformatf("back-to-back read of %s ended with response %0d", name, ahb_response[ids[index]]));
      else if (order[index] == CNT_CYCLES) begin
        if (value < 32'(ahb_first_edge[ids[index]] - cycle_origin_high - 4) || value > 32'(ahb_last_edge[ids[index]] - cycle_origin_low + 2))
          fail($sformatf("back-to-back read of %s returns %0d, outside its own access", name, value));
      end else if (order[index] == CNT_FILL_CONFLICTS ? value > 32'(event_count[CONFLICT_BOUND]) : value != 32'(event_count[order[index]]))
        fail($sformatf("back-to-back read of %s returns %0d, the bench counts %0d", name, value, event_count[order[index]]));
    end
    if (ahb_read_data[ids[8]] <= ahb_read_data[ids[7]]) fail("two CNT_CYCLES reads in a row return the same snapshot");
  endtask

  // Cut short with a core reset a counter read that still waits out the settling after hresetn
  task automatic read_settling_at_core_reset();
    int id;
    void'(ahb_push_reset(2));
    id = ahb_push_read(ADDR_COUNTERS + 12'(4 * CNT_RESULTS));
    while (ahb_hreadyout) hclk_cycles(1);
    clk_cycles(1);
    core_reset_assert();
    ahb_wait(id);
    if (ahb_response[id] != AHB_ERROR || ahb_wait_states[id] > 24)
      fail($sformatf("counter read settling after hresetn when rst_n fell: response %0d after %0d wait states", ahb_response[id], ahb_wait_states[id]));
    clk_cycles(8);
    core_reset_release();
    wait_edge(core_up_edge);
  endtask

  // AHB-Lite registers, counters and protocol
  task automatic run_ahb();
    index_list_t lower = select_tests(LABEL_RANDOM, 0, 32);
    logic [11:0] unmapped [8] = '{12'h00C, 12'h010, 12'h0FC, 12'h120, 12'h17C, 12'h184, 12'h204, 12'hFFC};
    int accepted_before;
    int results_before;
    int ids [$];
    int id;
    watchdog_limit = 8000;

    // Reset values and unmapped addresses
    progress("ahb: reset values and unmapped addresses");
    ahb_checked(CHECK_READ, ADDR_ID, ID_VALUE);
    ahb_checked(CHECK_READ, ADDR_CTRL, 32'd1);
    ahb_checked(CHECK_STATUS, ADDR_STATUS);
    foreach (unmapped[index]) ahb_checked(CHECK_UNMAPPED, unmapped[index]);
    load_for_tests(LABEL_RANDOM, lower);

    // Counters after a burst at full rate
    progress("ahb: counters after a burst");
    for (int member = 0; member < 160; member++) void'(queue_test(LABEL_RANDOM, lower[member % lower.size()]));
    wait_quiet(1500);
    ahb_checked(CHECK_COUNTERS, '0);

    // dispatch_enable at 0 stops dispatch but not acceptance
    progress("ahb: dispatch_enable");
    id = ahb_push_write(ADDR_CTRL, 32'd0);
    ids.push_back(ahb_push_read(ADDR_CTRL));
    ahb_wait(ids[0]);
    ctrl_value = 32'd0;
    if (ahb_response[id] != AHB_OKAY || ahb_wait_states[id] != 0) fail("CTRL write did not end at once with OKAY");
    if (ahb_response[ids[0]] != AHB_OKAY || ahb_read_data[ids[0]] != 32'd0) fail("CTRL read right after its write does not return 0");
    clk_cycles(10);
    accepted_before = accepted_total;
    for (int member = 0; member < 12; member++) void'(queue_test(LABEL_RANDOM, lower[member % lower.size()]));
    wait_accepted(accepted_before, QUEUE_DEPTH, 100);
    clk_cycles(100);
    if (accepted_total - accepted_before != QUEUE_DEPTH)
      fail($sformatf("%0d requests accepted with dispatch stopped", accepted_total - accepted_before));
    if (req_ready !== 1'b0) fail("req_ready high with eight requests queued and dispatch stopped");
    if (outstanding != QUEUE_DEPTH) fail("results returned with dispatch stopped");
    ahb_checked(CHECK_WRITE, ADDR_CTRL, 32'd1, 1'b1);
    ahb_checked(CHECK_READ, ADDR_CTRL, 32'd1);
    wait_quiet(600);

    // Counters after a burst behind a 200-cycle stall
    progress("ahb: counters after a burst behind a stall");
    ready_percent = 0;
    for (int member = 0; member < 40; member++) void'(queue_test(LABEL_RANDOM, lower[member % lower.size()]));
    clk_cycles(200);
    ready_percent = 100;
    wait_quiet(800);
    ahb_checked(CHECK_COUNTERS, '0);

    // Clear, then counts from zero
    progress("ahb: CNT_CLEAR");
    ahb_checked(CHECK_CLEAR, ADDR_CNT_CLEAR);
    ahb_checked(CHECK_COUNTERS, '0);
    for (int member = 0; member < 20; member++) void'(queue_test(LABEL_RANDOM, lower[member % lower.size()]));
    wait_quiet(600);

    // Sizes other than a word end with ERROR and change nothing
    progress("ahb: wrong transfer sizes");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_checked(CHECK_ERROR, ADDR_ID, '0, 1'b0, 3'(size));
      ahb_checked(CHECK_ERROR, ADDR_CTRL, '0, 1'b1, 3'(size));
      ahb_checked(CHECK_ERROR, ADDR_CNT_CLEAR, '0, 1'b1, 3'(size));
      ahb_checked(CHECK_ERROR, ADDR_COUNTERS + 12'(4 * random_below(COUNTERS)), '0, 1'b0, 3'(size));
    end
    ahb_checked(CHECK_READ, ADDR_CTRL, 32'd1);
    ahb_checked(CHECK_COUNTERS, '0);

    // Writes to read-only and unmapped addresses change nothing
    progress("ahb: writes to read-only and unmapped addresses");
    ahb_checked(CHECK_IGNORED_WRITE, ADDR_ID, 32'd0, 1'b1);
    ahb_checked(CHECK_IGNORED_WRITE, ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    ahb_checked(CHECK_IGNORED_WRITE, ADDR_COUNTERS, 32'd0, 1'b1);
    foreach (unmapped[index]) ahb_checked(CHECK_IGNORED_WRITE, unmapped[index], 32'd0, 1'b1);
    ahb_checked(CHECK_IGNORED_WRITE, 12'h804, 32'd0, 1'b1);
    ahb_checked(CHECK_READ, ADDR_ID, ID_VALUE);
    ahb_checked(CHECK_READ, ADDR_CTRL, 32'd1);
    ahb_checked(CHECK_STATUS, ADDR_STATUS);
    ahb_checked(CHECK_COUNTERS, '0);

    // Transfers that the slave must ignore, and pipelined transfers
    progress("ahb: idle, busy, unselected and pipelined transfers");
    ids.delete();
    ids.push_back(ahb_push(1'b1, HTRANS_IDLE, ADDR_CTRL, 1'b1, 3'd2, 32'd0));
    ids.push_back(ahb_push(1'b1, HTRANS_BUSY, ADDR_CNT_CLEAR, 1'b1, 3'd2, 32'd0));
    ids.push_back(ahb_push(1'b0, HTRANS_NONSEQ, ADDR_CTRL, 1'b1, 3'd2, 32'd0, 3));
    ids.push_back(ahb_push_read(ADDR_CTRL));
    ids.push_back(ahb_push(1'b0, HTRANS_NONSEQ, ADDR_CNT_CLEAR, 1'b1, 3'd2, 32'd0, 2));
    ids.push_back(ahb_push_write(ADDR_CTRL, 32'd0));
    ids.push_back(ahb_push_read(ADDR_CTRL));
    ids.push_back(ahb_push_write(ADDR_CTRL, 32'd1));
    ids.push_back(ahb_push_read(ADDR_CTRL));
    ids.push_back(ahb_push_read(ADDR_ID));
    ids.push_back(ahb_push_read(ADDR_COUNTERS + 12'(4 * CNT_REQUESTS)));
    ids.push_back(ahb_push_read(ADDR_STATUS));
    foreach (ids[index]) ahb_wait(ids[index]);
    if (ahb_read_data[ids[3]] != 32'd1) fail("CTRL changed by an idle, busy or unselected transfer");
    if (ahb_read_data[ids[6]] != 32'd0) fail("pipelined CTRL read does not see the write before it");
    if (ahb_read_data[ids[8]] != 32'd1) fail("pipelined CTRL read does not see the write before it");
    if (ahb_read_data[ids[9]] != ID_VALUE) fail("pipelined ID read");
    if (ahb_response[ids[10]] != AHB_OKAY || ahb_read_data[ids[10]] != 32'(event_count[CNT_REQUESTS])) fail("pipelined counter read");
    if (ahb_read_data[ids[11]] [2:0] != {STRAP, 1'b0}) fail("pipelined STATUS read");
    foreach (ids[index]) begin
      if (index != 10 && (ahb_response[ids[index]] != AHB_OKAY || ahb_wait_states[ids[index]] != 0))
        fail($sformatf("transfer %0d of the pipelined sequence: response %0d after %0d wait states", index, ahb_response[ids[index]], ahb_wait_states[ids[index]]));
    end
    counter_reads_back_to_back();

    // Counter reads across a long core reset
    progress("ahb: counter reads while rst_n is low for 1000 cycles");
    id = ahb_push_read(ADDR_COUNTERS + 12'(4 * CNT_RESULTS));
    while (!ahb_first_edge.exists(id)) hclk_cycles(1);
    clk_cycles(1);
    core_reset_assert();
    ahb_wait(id);
    if (ahb_wait_states[id] > 24) fail($sformatf("counter read waiting at the core reset took %0d wait states", ahb_wait_states[id]));
    hclk_cycles(2);
    id = ahb_push_read(ADDR_COUNTERS + 12'(4 * CNT_REQUESTS));
    ahb_wait(id);
    if (ahb_response[id] != AHB_ERROR || ahb_wait_states[id] > 24)
      fail($sformatf("counter read just after rst_n fell: response %0d after %0d wait states", ahb_response[id], ahb_wait_states[id]));
    clk_cycles(60);
    ahb_checked(CHECK_STATUS, ADDR_STATUS);
    ahb_checked(CHECK_COUNTERS, '0);
    ahb_checked(CHECK_ERROR, ADDR_CNT_CLEAR, '0, 1'b1, 3'd2);
    ahb_checked(CHECK_READ, ADDR_ID, ID_VALUE);
    ahb_checked(CHECK_WRITE, ADDR_CTRL, 32'd1, 1'b1);
    ahb_checked(CHECK_READ, ADDR_CTRL, 32'd1);
    ahb_checked(CHECK_UNMAPPED, 12'h120);
    wait_edge(reset_fall_edge + 1000);
    ahb_checked(CHECK_STATUS, ADDR_STATUS);
    clk_cycles(1);
    core_reset_release();
    wait_edge(core_up_edge);
    clk_cycles(60);
    ahb_checked(CHECK_STATUS, ADDR_STATUS);
    ahb_checked(CHECK_COUNTERS, '0);

    // End a settling counter read with a core reset
    progress("ahb: counter read settling after hresetn when rst_n falls");
    read_settling_at_core_reset();
    ahb_checked(CHECK_COUNTERS, '0);

    // Traffic after the reset
    for (int member = 0; member < 30; member++) void'(queue_test(LABEL_RANDOM, lower[member % lower.size()]));
    wait_quiet(600);
  endtask

  // Mixed random traffic, each half rewritten while the other is in use
  task automatic run_random();
    index_list_t lists [2][2];
    int labels [2] = '{LABEL_RANDOM, LABEL_RANDOM};
    int active = 0;
    int fresh;
    watchdog_limit = 12000;
    lists[0][0] = select_tests(LABEL_RANDOM, 0, 96);
    lists[0][1] = select_tests(LABEL_RANDOM, 1, 96);
    lists[1][0] = select_tests(LABEL_ALT, 0, 96);
    lists[1][1] = select_tests(LABEL_ALT, 1, 96);
    load_for_tests(LABEL_RANDOM, lists[0][0], 4);
    ahb_background_on = 1'b1;

    for (int phase = 0; phase < 5; phase++) begin
      progress($sformatf("random: phase %0d, %s tests on the %s half", phase, label_name(labels[active]), active == 0 ? "lower" : "upper"));
      feed_start(labels[active], lists[labels[active] == LABEL_ALT][active], 150 + random_below(100), random_below(60));

      // Rewrite the other half once its tests have returned
      while (half_busy(1 - active)) begin
        ready_percent = 20 + random_below(81);
        clk_cycles(16);
      end
      fresh = random_chance(50) ? LABEL_ALT : LABEL_RANDOM;
      labels[1 - active] = fresh;
      load_for_tests(fresh, lists[fresh == LABEL_ALT][1 - active], 1 + random_below(4));

      while (feed_running) begin
        ready_percent = 20 + random_below(81);
        if (random_chance(30)) queue_ignored_beats(random_below(TRI_SLOTS), 1 + random_below(6));
        clk_cycles(16);
      end
      active = 1 - active;
    end
  endtask
