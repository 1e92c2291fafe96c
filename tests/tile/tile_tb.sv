// Tile testbench
`timescale 1ns / 10ps
module tile_tb;

  localparam int MAX_TESTS = 4096;
  localparam int LATENCY_LIMIT = 64;
  localparam int CREDIT_LIMIT = 34;
  localparam int REPORT_LIMIT = 20;
  localparam int RESULT_CREDITS = mti_pkg::RESULT_DEPTH;

  // Clock, stopped after the summary line
  logic clk = 1'b0;
  logic running = 1'b1;

  initial begin
    while (running) begin
      #1 clk = ~clk;
    end
  end

  logic         rst_n;
  logic         op_valid;
  logic         op_beat;
  logic [419:0] op_data;
  logic         op_credit;
  logic         result_valid;
  logic [128:0] result_data;
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   scan_out;

  mti_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .op_valid    (op_valid),
    .op_beat     (op_beat),
    .op_data     (op_data),
    .op_credit   (op_credit),
    .result_valid(result_valid),
    .result_data (result_data),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (4'b0),
    .scan_out    (scan_out)
  );

  // Test sets
  logic [575:0] triangles [3][256];
  logic [255:0] rays [3][64];
  logic [255:0] tests [3][MAX_TESTS];
  int           test_count [3];
  string        set_names [3] = '{"random", "alt", "corner"};

  task automatic load_set(input int set, input string directory);
    string prefix;
    prefix = {directory, "/", set_names[set]};
    for (int index = 0; index < MAX_TESTS; index++) begin
      tests[set][index] = '0;
    end
    $readmemh({prefix, "_tri.hex"}, triangles[set]);
    $readmemh({prefix, "_ray.hex"}, rays[set]);
    $readmemh({prefix, "_test.hex"}, tests[set]);
    test_count[set] = 0;
    while (test_count[set] < MAX_TESTS && tests[set][test_count[set]][255]) begin
      test_count[set]++;
    end
    $display("loaded %0d %s tests", test_count[set], set_names[set]);
  endtask

  function automatic logic [837:0] operand(input int set, input int index);
    logic [255:0] line;
    logic [575:0] triangle;
    logic [255:0] ray;
    line = tests[set][index];
    triangle = triangles[set][line[45:38]];
    ray = rays[set][line[37:32]];
    return {line[31:0], ray[229:0], triangle};
  endfunction

  function automatic logic [128:0] expected(input int set, input int index);
    logic [255:0] line;
    line = tests[set][index];
    return {line[192], line[191:160], line[159:128], line[127:96], line[95:64]};
  endfunction

  // Spine model: operand and result credits, with the delays of the credit
  // loop and of the result queue
  int cycle = 0;
  int operand_credits;
  int result_credits;
  int credit_delay;
  int release_delay_max;
  int credit_returns [$];
  int result_releases [$];

  // Scoreboard of tests sent and not yet answered, in start order
  int       sent_set [$];
  int       sent_index [$];
  int       sent_cycle [$];
  int       credit_cycles [$];
  int       passed = 0;
  int       failed = 0;
  int       reports = 0;
  int       worst_latency = 0;
  bit       check_latency = 1'b0;

  task automatic fail(input string message);
    failed++;
    if (reports < REPORT_LIMIT) begin
      $display("FAIL cycle %0d: %s", cycle, message);
      reports++;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check each result in start order and collect the credits
  always @(posedge clk) begin
    if (rst_n) begin
      if (op_credit) begin
        credit_returns.push_back(cycle + credit_delay);
        credit_cycles.push_back(cycle);
      end
      if (result_valid) begin
        if (sent_set.size() == 0) begin
          fail("result with no test in flight");
        end else begin
          int set;
          int index;
          int latency;
          set = sent_set.pop_front();
          index = sent_index.pop_front();
          latency = cycle - sent_cycle.pop_front();
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
          if (result_data !== expected(set, index)) begin
            fail($sformatf("%s test %0d: got %h, expected %h", set_names[set], index, result_data, expected(set, index)));
          end else if (check_latency && latency > LATENCY_LIMIT) begin
            fail($sformatf("%s test %0d: result %0d cycles after beat 0", set_names[set], index, latency));
          end else begin
            passed++;
          end
          result_releases.push_back(cycle + 1 + $urandom_range(release_delay_max));
        end
      end
    end
  end

  // Return the credits whose delay has run out
  task automatic collect_credits();
    while (credit_returns.size() > 0 && credit_returns[0] <= cycle) begin
      void'(credit_returns.pop_front());
      operand_credits++;
    end
    result_releases.sort();
    while (result_releases.size() > 0 && result_releases[0] <= cycle) begin
      void'(result_releases.pop_front());
      result_credits++;
    end
  endtask

  // Drive both beats of one test on consecutive cycles
  task automatic send(input int set, input int index);
    logic [837:0] bits;
    bits = operand(set, index);
    operand_credits--;
    result_credits--;
    sent_set.push_back(set);
    sent_index.push_back(index);
    sent_cycle.push_back(cycle);
    op_valid = 1'b1;
    op_beat = 1'b0;
    op_data = bits[419:0];
    @(negedge clk);
    op_beat = 1'b1;
    op_data = {2'b00, bits[837:420]};
    @(negedge clk);
    op_valid = 1'b0;
    op_beat = 1'b0;
    op_data = {105{4'hA}};
  endtask

  // Send the tests of a set, each as soon as the credits and the gap allow
  task automatic stream(input int set, input int first, input int count, input int gap_max);
    for (int index = first; index < first + count; index++) begin
      int gap;
      gap = $urandom_range(gap_max);
      while (gap > 0 || operand_credits == 0 || result_credits == 0) begin
        @(negedge clk);
        collect_credits();
        if (gap > 0) begin
          gap--;
        end
      end
      send(set, index % test_count[set]);
      collect_credits();
    end
  endtask

  task automatic drain();
    int timeout;
    timeout = 0;
    while (sent_set.size() > 0 && timeout < 2000) begin
      @(negedge clk);
      collect_credits();
      timeout++;
    end
    repeat (40) begin
      @(negedge clk);
      collect_credits();
    end
    if (sent_set.size() > 0) begin
      fail($sformatf("%0d results missing", sent_set.size()));
      sent_set.delete();
      sent_index.delete();
      sent_cycle.delete();
    end
    if (operand_credits != 2) begin
      fail($sformatf("%0d operand credits after draining, expected 2", operand_credits));
    end
  endtask

  task automatic apply_reset(input int cycles);
    rst_n = 1'b0;
    op_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    sent_set.delete();
    sent_index.delete();
    sent_cycle.delete();
    credit_returns.delete();
    result_releases.delete();
    credit_cycles.delete();
    operand_credits = 2;
    result_credits = RESULT_CREDITS;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    string directory;
    int    start_cycle;
    int    finished;
    bit    quick;

    // Check the tile's assertions only once the power-up reset has cleared
    // its random state
    $assertoff;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    quick = $test$plusargs("quick");
    for (int set = 0; set < 3; set++) begin
      load_set(set, directory);
      if (test_count[set] == 0) begin
        fail($sformatf("no %s tests in %s", set_names[set], directory));
      end
    end

    test_mode = 1'b0;
    scan_en = 1'b0;
    op_valid = 1'b0;
    op_beat = 1'b0;
    op_data = '0;
    rst_n = 1'b0;
    credit_delay = 8;
    release_delay_max = 0;

    // Reset from the power-up state, held for four cycles
    $display("reset from power-up");
    apply_reset(4);
    $asserton;

    // Isolated tests into an idle tile, which must answer within 64 cycles
    // and return the credit within 32 cycles of the first operation
    $display("isolated tests into an idle tile");
    check_latency = 1'b1;
    for (int index = 0; index < (quick ? 10 : 40); index++) begin
      int sent;
      sent = cycle;
      credit_cycles.delete();
      stream(0, index * 7, 1, 0);
      drain();
      repeat ($urandom_range(60)) @(negedge clk);
      if (credit_cycles.size() != 1) begin
        fail($sformatf("%0d credits for one test", credit_cycles.size()));
      end else if (credit_cycles[0] - sent > CREDIT_LIMIT) begin
        fail($sformatf("credit %0d cycles after beat 0", credit_cycles[0] - sent));
      end
    end
    $display("  worst latency %0d cycles", worst_latency);
    check_latency = 1'b0;

    // Back-to-back tests at the full rate, three in flight
    $display("full rate, random set");
    start_cycle = cycle;
    stream(0, 0, quick ? 300 : test_count[0], 0);
    drain();
    finished = cycle - start_cycle;
    $display("  %0d tests in %0d cycles, %0d tests per kcycle", quick ? 300 : test_count[0], finished,
             (quick ? 300 : test_count[0]) * 1000 / finished);

    $display("full rate, corner set");
    stream(2, 0, test_count[2], 0);
    drain();

    // Random gaps, credit loop delays and result queue delays
    $display("random spacing, alt set");
    for (int part = 0; part < (quick ? 2 : 10); part++) begin
      credit_delay = 1 + $urandom_range(15);
      release_delay_max = $urandom_range(40);
      stream(1, part * 100, 100, 1 + part * 5);
      drain();
    end
    credit_delay = 8;
    release_delay_max = 0;

    // Send a test, then two more after a growing gap, so that the later
    // tests arrive at every phase of the interval and wait for their slot
    $display("tests that wait for a start slot");
    for (int gap = 0; gap < 60; gap += 3) begin
      stream(0, 500 + gap, 1, 0);
      repeat (gap) @(negedge clk);
      stream(0, 600 + gap, 2, 0);
      drain();
    end

    // Reset in the middle of traffic, then traffic again
    $display("reset in traffic");
    for (int round = 0; round < (quick ? 3 : 12); round++) begin
      fork
        stream(0, 1000 + round * 50, 50, 2);
      join_none
      repeat (40 + $urandom_range(300)) @(negedge clk);
      disable fork;
      apply_reset(4 + $urandom_range(4));
      stream(2, round * 20, 10, 3);
      drain();
    end

    // Reset with test_mode high, which bypasses the pin register
    $display("reset in test mode");
    test_mode = 1'b1;
    fork
      stream(1, 0, 20, 0);
    join_none
    repeat (100) @(negedge clk);
    disable fork;
    apply_reset(4);
    test_mode = 1'b0;
    stream(1, 20, 20, 0);
    drain();

    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

endmodule
