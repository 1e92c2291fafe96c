// Fredericia-MTI stack testbench

`timescale 1ns/1ps

module mti_stack_tb;

  localparam int INSTANCES = 4;
  localparam int MAX_TESTS = 4096;
  localparam int TESTS_EACH = 3;
  localparam int RESET_INSTANCE = 1;
  localparam real CLK_HIGH = 0.444;
  localparam real CLK_LOW = 0.445;
  localparam real CLK_STEP = 0.05;
  localparam real CLK_DRIVE = 0.1;

  // Shared clocks and fabric side
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic [INSTANCES-1:0] rst_n = '0;

  // West ports of each instance
  logic req_valid [INSTANCES];
  logic [63:0] req_data [INSTANCES];
  wire req_ready [INSTANCES];
  logic ray_valid [INSTANCES];
  logic [255:0] ray_data [INSTANCES];
  wire ray_ready [INSTANCES];
  wire res_valid [INSTANCES];
  wire [191:0] res_data [INSTANCES];
  wire ahb_hreadyout [INSTANCES];
  wire ahb_hresp [INSTANCES];
  wire [31:0] ahb_hrdata [INSTANCES];
  wire [8:0] scan_out [INSTANCES];

  // Fill bus, entry 0 entering instance 0 from the south and entry p + 1 leaving instance p to the north
  logic fill_valid [INSTANCES+1];
  logic [1:0] fill_inst [INSTANCES+1];
  logic [7:0] fill_slot [INSTANCES+1];
  logic [2:0] fill_beat [INSTANCES+1];
  logic [127:0] fill_data [INSTANCES+1];

  for (genvar p = 0; p < INSTANCES; p++) begin : stack
    mti dut (
      .clk(clk),
      .rst_n(rst_n[p]),
      .hclk(hclk),
      .hresetn(hresetn),
      .req_valid(req_valid[p]),
      .req_data(req_data[p]),
      .req_ready(req_ready[p]),
      .ray_valid(ray_valid[p]),
      .ray_data(ray_data[p]),
      .ray_ready(ray_ready[p]),
      .res_valid(res_valid[p]),
      .res_data(res_data[p]),
      .res_ready(1'b1),
      .fill_in_valid(fill_valid[p]),
      .fill_in_inst(fill_inst[p]),
      .fill_in_slot(fill_slot[p]),
      .fill_in_beat(fill_beat[p]),
      .fill_in_data(fill_data[p]),
      .fill_out_valid(fill_valid[p + 1]),
      .fill_out_inst(fill_inst[p + 1]),
      .fill_out_slot(fill_slot[p + 1]),
      .fill_out_beat(fill_beat[p + 1]),
      .fill_out_data(fill_data[p + 1]),
      .ahb_hsel(1'b0),
      .ahb_haddr(12'd0),
      .ahb_htrans(2'd0),
      .ahb_hwrite(1'b0),
      .ahb_hsize(3'd2),
      .ahb_hburst(3'd0),
      .ahb_hprot(4'd0),
      .ahb_hwdata(32'd0),
      .ahb_hready(1'b1),
      .ahb_hreadyout(ahb_hreadyout[p]),
      .ahb_hresp(ahb_hresp[p]),
      .ahb_hrdata(ahb_hrdata[p]),
      .strap_inst(2'(p)),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(9'd0),
      .scan_out(scan_out[p])
    );
  end

  // Clocks
  always begin
    #(CLK_LOW) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  initial begin
    #0.313;
    forever begin
      hclk = 1'b1;
      #1.0 hclk = 1'b0;
      #1.0;
    end
  end

  int edge_now = 0;
  int error_count = 0;
  always @(posedge clk) edge_now <= edge_now + 1;

  task automatic clk_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #(CLK_STEP);
    end
  endtask

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) $display("ERROR clk edge %0d: %s", edge_now, message);
  endfunction

  // Vectors, random data for even instances and alt data for odd ones
  logic [575:0] triangles [2][256];
  logic [255:0] rays [2][64];
  logic [255:0] tests [2][MAX_TESTS];

  task automatic load_vectors();
    logic [575:0] triangle_file [256];
    logic [255:0] ray_file [64];
    logic [255:0] test_file [MAX_TESTS];
    string names [2] = '{"random", "alt"};
    for (int set = 0; set < 2; set++) begin
      foreach (test_file[index]) test_file[index] = '0;
      $readmemh({"tests/cases/", names[set], "_tri.hex"}, triangle_file);
      $readmemh({"tests/cases/", names[set], "_ray.hex"}, ray_file);
      $readmemh({"tests/cases/", names[set], "_test.hex"}, test_file);
      foreach (triangle_file[slot]) triangles[set][slot] = triangle_file[slot];
      foreach (ray_file[slot]) rays[set][slot] = ray_file[slot];
      foreach (test_file[index]) tests[set][index] = test_file[index];
      if (test_file[0] [255] !== 1'b1) fail({"no test in tests/cases/", names[set], "_test.hex"});
    end
  endtask

  // Fill beats entering the stack, one per cycle
  typedef struct {
    logic valid;
    logic [1:0] inst;
    logic [7:0] slot;
    logic [2:0] beat;
    logic [127:0] data;
  } beat_t;

  beat_t fill_queue [$];

  function automatic void queue_triangle(input int inst, input int set, input int slot);
    beat_t item;
    logic [575:0] entry = triangles[set][slot];
    for (int beat = 0; beat < 5; beat++) begin
      item.valid = 1'b1;
      item.inst = 2'(inst);
      item.slot = 8'(slot);
      item.beat = 3'(beat);
      item.data = (beat < 4) ? entry[128 * beat +: 128] : {$urandom, $urandom, entry[575:512]};
      fill_queue.push_back(item);
    end
  endfunction

  initial begin : fill_driver
    beat_t item;
    fill_valid[0] = 1'b0;
    fill_inst[0] = '0;
    fill_slot[0] = '0;
    fill_beat[0] = '0;
    fill_data[0] = '0;
    forever begin
      @(posedge clk);
      #(CLK_DRIVE);
      if (fill_queue.size() > 0) begin
        item = fill_queue.pop_front();
      end else begin
        item.valid = 1'b0;
        item.inst = 2'($urandom);
        item.slot = 8'($urandom);
        item.beat = 3'($urandom);
        item.data = {$urandom, $urandom, $urandom, $urandom};
      end
      fill_valid[0] = item.valid;
      fill_inst[0] = item.inst;
      fill_slot[0] = item.slot;
      fill_beat[0] = item.beat;
      fill_data[0] = item.data;
    end
  end

  task automatic wait_fill_done();
    while (fill_queue.size() > 0) clk_cycles(1);
  endtask

  // Check the forwarding of every instance in every cycle
  logic [141:0] fill_previous [INSTANCES];
  bit fill_known = 1'b0;

  always @(negedge clk) begin
    for (int p = 0; p < INSTANCES; p++) begin
      if (fill_known && {fill_valid[p + 1], fill_inst[p + 1], fill_slot[p + 1], fill_beat[p + 1], fill_data[p + 1]} !== fill_previous[p])
        fail($sformatf("instance %0d: fill_out differs from the previous fill_in", p));
      fill_previous[p] = {fill_valid[p], fill_inst[p], fill_slot[p], fill_beat[p], fill_data[p]};
    end
    fill_known = edge_now >= 1;
  end

  // Requests, ray records and results of one instance
  int accept_edge [INSTANCES];
  int pending [INSTANCES];
  logic [191:0] expected [INSTANCES];

  task automatic send_ray(input int p, input int set, input int slot);
    ray_data[p] = rays[set][slot];
    ray_valid[p] = 1'b1;
    do @(negedge clk); while (ray_ready[p] !== 1'b1);
    clk_cycles(1);
    ray_valid[p] = 1'b0;
  endtask

  task automatic send_test(input int p, input int set, input int index, input int tag);
    logic [255:0] line = tests[set][index];
    expected[p] = {33'd0, line[192], line[45:38], line[37:32], 16'(tag), line[191:64]};
    req_data[p] = line[63:0] | (64'(tag) << 46);
    req_valid[p] = 1'b1;
    pending[p] = 1;
    do @(negedge clk); while (req_ready[p] !== 1'b1);
    accept_edge[p] = edge_now + 1;
    clk_cycles(1);
    req_valid[p] = 1'b0;
  endtask

  for (genvar p = 0; p < INSTANCES; p++) begin : results
    always @(negedge clk) begin
      if (res_valid[p] === 1'b1) begin
        if (pending[p] == 0) fail($sformatf("instance %0d: result without a request", p));
        else if (res_data[p] !== expected[p])
          fail($sformatf("instance %0d: result %h, expected %h", p, res_data[p], expected[p]));
        pending[p] = 0;
      end
    end
  end

  task automatic wait_results(input int limit);
    int start = edge_now;
    while ((pending[0] + pending[1] + pending[2] + pending[3]) > 0 && edge_now - start < limit) clk_cycles(1);
    for (int p = 0; p < INSTANCES; p++) begin
      if (pending[p] != 0) fail($sformatf("instance %0d: no result after %0d cycles", p, limit));
    end
  endtask

  // Tests of each instance on the same triangle slots, random data on even instances and alt data on odd ones
  int chosen [INSTANCES][TESTS_EACH];

  function automatic int alt_test_for(input logic [7:0] slot);
    logic [255:0] line;
    for (int index = 0; index < MAX_TESTS; index++) begin
      line = tests[1][index];
      if (line[255] !== 1'b1) return -1;
      if (line[45:38] == slot) return index;
    end
    return -1;
  endfunction

  function automatic void choose_tests();
    logic [255:0] line;
    int found = 0;
    int alt_index;
    bit fresh;
    for (int index = 0; index < MAX_TESTS && found < TESTS_EACH; index++) begin
      line = tests[0][index];
      if (line[255] !== 1'b1) break;
      fresh = 1'b1;
      for (int member = 0; member < found; member++) begin
        if (tests[0][chosen[0][member]] [45:38] == line[45:38]) fresh = 1'b0;
      end
      alt_index = alt_test_for(line[45:38]);
      if (fresh && alt_index >= 0) begin
        chosen[0][found] = index;
        chosen[1][found] = alt_index;
        chosen[2][found] = index;
        chosen[3][found] = alt_index;
        found++;
      end
    end
    if (found < TESTS_EACH) fail("too few tests that share a triangle slot between the random and alt sets");
  endfunction

  task automatic run_tests(input int first_tag);
    for (int member = 0; member < TESTS_EACH; member++) begin
      fork
        send_test(0, 0, chosen[0][member], first_tag + 4 * member);
        send_test(1, 1, chosen[1][member], first_tag + 4 * member + 1);
        send_test(2, 0, chosen[2][member], first_tag + 4 * member + 2);
        send_test(3, 1, chosen[3][member], first_tag + 4 * member + 3);
      join
      wait_results(200);
    end
  endtask

  initial begin
    logic [255:0] line;
    int last_beat_edge;
    int slot;
    for (int p = 0; p < INSTANCES; p++) begin
      req_valid[p] = 1'b0;
      req_data[p] = '0;
      ray_valid[p] = 1'b0;
      ray_data[p] = '0;
      pending[p] = 0;
      expected[p] = '0;
    end
    load_vectors();
    choose_tests();

    // Reset every instance
    clk_cycles(8);
    rst_n = '1;
    hresetn = 1'b1;
    clk_cycles(4);
    $display("mti_stack_tb: [clk %0d] resets released", edge_now);

    // Ray records of every test
    for (int member = 0; member < TESTS_EACH; member++) begin
      fork
        begin line = tests[0][chosen[0][member]]; send_ray(0, 0, line[37:32]); end
        begin line = tests[1][chosen[1][member]]; send_ray(1, 1, line[37:32]); end
        begin line = tests[0][chosen[2][member]]; send_ray(2, 0, line[37:32]); end
        begin line = tests[1][chosen[3][member]]; send_ray(3, 1, line[37:32]); end
      join
    end

    // Interleaved triangles for all four instances, with one instance reset in mid-fill
    for (int member = 0; member < TESTS_EACH; member++) begin
      for (int p = 0; p < INSTANCES; p++) begin
        line = tests[p % 2][chosen[p][member]];
        queue_triangle(p, p % 2, line[45:38]);
      end
    end
    clk_cycles(20);
    $display("mti_stack_tb: [clk %0d] rst_n of instance %0d low in mid-fill", edge_now, RESET_INSTANCE);
    rst_n[RESET_INSTANCE] = 1'b0;
    clk_cycles(12);
    rst_n[RESET_INSTANCE] = 1'b1;
    wait_fill_done();
    clk_cycles(8);

    // Instance 1 lost beats in its reset, so its triangles are sent again
    for (int member = 0; member < TESTS_EACH; member++) begin
      line = tests[RESET_INSTANCE % 2][chosen[RESET_INSTANCE][member]];
      queue_triangle(RESET_INSTANCE, RESET_INSTANCE % 2, line[45:38]);
    end
    wait_fill_done();
    clk_cycles(8);
    $display("mti_stack_tb: [clk %0d] testing the triangles of every instance", edge_now);
    run_tests(1);

    // A test on instance 3 in the first cycle after the new triangle reached it
    line = tests[1][chosen[3][0]];
    slot = line[45:38];
    queue_triangle(3, 0, slot);
    wait_fill_done();
    clk_cycles(4);
    queue_triangle(3, 1, slot);
    last_beat_edge = edge_now + 5;
    wait_fill_done();
    while (edge_now < last_beat_edge + INSTANCES - 1) clk_cycles(1);
    send_test(3, 1, chosen[3][0], 100);
    if (accept_edge[3] != last_beat_edge + INSTANCES)
      fail($sformatf("request accepted at edge %0d, last beat entered the stack at edge %0d", accept_edge[3], last_beat_edge));
    wait_results(200);
    $display("mti_stack_tb: [clk %0d] instance 3 tested %0d cycles after the last beat entered the stack", edge_now, INSTANCES);

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // Watchdog
  initial begin
    #5000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
