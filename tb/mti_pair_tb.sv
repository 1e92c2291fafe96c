// Fredericia-MTI pair testbench

`timescale 1ns/1ps

module mti_pair_tb;

  // Stack and sizes
  localparam int INSTANCES = 2;
  localparam int TRI_SLOTS = 256;
  localparam int RAY_SLOTS = 64;
  localparam int MAX_TESTS = 4096;
  localparam int QUEUE_DEPTH = 8;
  localparam int TILES = 8;
  localparam int HELD_TESTS = 42;
  localparam int NEVER = 32'h3FFF_FFFF;

  // Clock timing
  real clk_period = 0.889;
  real clk_high = 0.444;
  real clk_low = 0.445;
  real clk_step = 0.05;
  real clk_drive = 0.1;
  localparam real HCLK_HALF = 1.0;
  localparam real HCLK_OFFSET = 0.313;
  localparam real HCLK_DRIVE = 0.2;

  // Clocks and resets, one clock of each kind for both instances
  logic core_clock = 1'b0;
  logic fabric_clock = 1'b0;
  logic [1:0] rst_n = '0;
  logic [1:0] hresetn = '0;

  // Request, ray and result ports
  logic [1:0] req_valid = '0;
  logic [1:0][63:0] req_data = '0;
  wire [1:0] req_ready;
  logic [1:0] ray_valid = '0;
  logic [1:0][255:0] ray_data = '0;
  wire [1:0] ray_ready;
  wire [1:0] res_valid;
  wire [1:0][191:0] res_data;
  logic [1:0] res_ready = '0;

  // Fill bus into the southern instance and out of the northern one
  logic fill_in_valid = 1'b0;
  logic [1:0] fill_in_inst = '0;
  logic [7:0] fill_in_slot = '0;
  logic [2:0] fill_in_beat = '0;
  logic [127:0] fill_in_data = '0;
  wire fill_out_valid;
  wire [1:0] fill_out_inst;
  wire [7:0] fill_out_slot;
  wire [2:0] fill_out_beat;
  wire [127:0] fill_out_data;

  // AHB-Lite, one slave on each fabric bus
  logic [1:0] ahb_hsel = '0;
  logic [1:0][11:0] ahb_haddr = '0;
  logic [1:0][1:0] ahb_htrans = '0;
  logic [1:0] ahb_hwrite = '0;
  logic [1:0][2:0] ahb_hsize = '0;
  logic [1:0][2:0] ahb_hburst = '0;
  logic [1:0][3:0] ahb_hprot = '0;
  logic [1:0][31:0] ahb_hwdata = '0;
  wire [1:0] ahb_hready;
  wire [1:0] ahb_hreadyout;
  wire [1:0] ahb_hresp;
  wire [1:0][31:0] ahb_hrdata;

  // Straps counting up northward, and scan held off
  logic [1:0][1:0] strap_inst = {2'd1, 2'd0};
  logic [1:0] test_mode = '0;
  logic [1:0] scan_en = '0;
  logic [1:0][8:0] scan_in = '0;
  wire [1:0][8:0] scan_out;

  mti_pair dut (
    .clk({core_clock, core_clock}),
    .rst_n(rst_n),
    .hclk({fabric_clock, fabric_clock}),
    .hresetn(hresetn),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .ray_valid(ray_valid),
    .ray_data(ray_data),
    .ray_ready(ray_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .fill_in_valid(fill_in_valid),
    .fill_in_inst(fill_in_inst),
    .fill_in_slot(fill_in_slot),
    .fill_in_beat(fill_in_beat),
    .fill_in_data(fill_in_data),
    .fill_out_valid(fill_out_valid),
    .fill_out_inst(fill_out_inst),
    .fill_out_slot(fill_out_slot),
    .fill_out_beat(fill_out_beat),
    .fill_out_data(fill_out_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .strap_inst(strap_inst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Random numbers
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(input int seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == '0) random_state = 64'd1;
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit random_chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_wide();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Failures and progress
  int error_count = 0;
  int edge_now = 0;
  int watchdog_limit = 20000;

  always @(posedge core_clock) edge_now <= edge_now + 1;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) $display("ERROR clk edge %0d (%.3f ns): %s", edge_now, $realtime, message);
  endfunction

  function automatic void progress(input string message);
    $display("mti_pair_tb: [clk %0d] %s", edge_now, message);
  endfunction

  always @(posedge core_clock) begin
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

  // Vectors of the reference model
  localparam int LABEL_NONE = 0;
  localparam int LABEL_RANDOM = 1;
  localparam int LABEL_ALT = 2;
  localparam int LABEL_CORNER = 3;
  localparam int LABEL_GARBAGE = 4;
  localparam int LABEL_UNKNOWN = 5;

  logic [575:0] triangle_vectors [4][TRI_SLOTS];
  logic [255:0] ray_vectors [4][RAY_SLOTS];
  logic [255:0] test_vectors [4][MAX_TESTS];
  int test_count [4];

  function automatic string label_name(input int label);
    case (label)
      LABEL_NONE: return "none";
      LABEL_RANDOM: return "random";
      LABEL_ALT: return "alt";
      LABEL_CORNER: return "corner";
      LABEL_GARBAGE: return "garbage";
      default: return "unknown";
    endcase
  endfunction

  task automatic load_set(input int label);
    logic [575:0] triangles [TRI_SLOTS];
    logic [255:0] rays [RAY_SLOTS];
    logic [255:0] tests [MAX_TESTS];
    string name = label_name(label);
    foreach (tests[index]) tests[index] = '0;
    $readmemh({"tests/cases/", name, "_tri.hex"}, triangles);
    $readmemh({"tests/cases/", name, "_ray.hex"}, rays);
    $readmemh({"tests/cases/", name, "_test.hex"}, tests);
    foreach (triangles[slot]) triangle_vectors[label][slot] = triangles[slot];
    foreach (rays[slot]) ray_vectors[label][slot] = rays[slot];
    foreach (tests[index]) test_vectors[label][index] = tests[index];
    test_count[label] = 0;
    while (test_count[label] < MAX_TESTS && tests[test_count[label]] [255] === 1'b1) test_count[label]++;
    if (test_count[label] == 0) fail($sformatf("no valid test in tests/cases/%s_test.hex", name));
    foreach (rays[slot]) begin
      if (rays[slot] [235:230] != 6'(slot)) fail($sformatf("%s_ray.hex line %0d names slot %0d", name, slot, rays[slot] [235:230]));
    end
  endtask

  task automatic load_vectors();
    load_set(LABEL_RANDOM);
    load_set(LABEL_ALT);
    load_set(LABEL_CORNER);
    progress($sformatf("vectors read: %0d random, %0d alt and %0d corner tests",
                       test_count[LABEL_RANDOM], test_count[LABEL_ALT], test_count[LABEL_CORNER]));
  endtask

  function automatic int request_tri_slot(input logic [63:0] request);
    return int'(request[45:38]);
  endfunction

  function automatic int request_ray_slot(input logic [63:0] request);
    return int'(request[37:32]);
  endfunction

  // Tests of one set whose slots lie in one half (0 lower, 1 upper, -1 any) and among its first span triangle slots
  typedef int index_list_t [$];

  function automatic index_list_t select_tests(input int label, input int half, input int span);
    index_list_t picked;
    logic [255:0] line;
    int tri_slot;
    int ray_slot;
    for (int index = 0; index < test_count[label]; index++) begin
      line = test_vectors[label][index];
      tri_slot = request_tri_slot(line[63:0]);
      ray_slot = request_ray_slot(line[63:0]);
      if (tri_slot % 128 >= span) continue;
      if (half == 0 && (tri_slot >= 128 || ray_slot >= 32)) continue;
      if (half == 1 && (tri_slot < 128 || ray_slot < 32)) continue;
      picked.push_back(index);
    end
    if (picked.size() == 0) fail($sformatf("no %s test in half %0d within %0d slots", label_name(label), half, span));
    return picked;
  endfunction

  // Core clock from the period given on the command line
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.889;
    period_ps = int'(clk_period * 1000.0);
    clk_high = real'(period_ps / 2) / 1000.0;
    clk_low = real'(period_ps - period_ps / 2) / 1000.0;
    clk_step = clk_period * 0.06;
    clk_drive = clk_period * 0.12;
    forever begin
      #(clk_low) core_clock = 1'b1;
      #(clk_high) core_clock = 1'b0;
    end
  end

  // Fabric clock, offset so that its edges drift against clk
  initial begin
    #(HCLK_OFFSET);
    forever begin
      fabric_clock = 1'b1;
      #(HCLK_HALF) fabric_clock = 1'b0;
      #(HCLK_HALF);
    end
  end

  // Time steps for run code, ahead of the drivers in each cycle
  task automatic clk_cycles(input int count);
    repeat (count) begin
      @(posedge core_clock);
      #(clk_step);
    end
  endtask

  task automatic wait_edge(input int target);
    while (edge_now < target) clk_cycles(1);
  endtask

  `include "mti_pair_tb_lanes.svh"
  `include "mti_pair_tb_ahb.svh"
  `include "mti_pair_tb_runs.svh"

  // Run selection. The RTL assertions stay off until the first reset has reached every register.
  initial begin
    string test_name;
    int seed;
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_seed(seed);
    clear_bench_state();
    load_vectors();
    $display("mti_pair_tb: run %s, seed %0d, clk period %.3f ns", test_name, seed, clk_period);

    release_initial_reset();
    case (test_name)
      "workload": run_workload();
      "seam": run_seam();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "ahb": run_ahb();
      "corner": run_corner();
      "random": run_random();
      "datapath": run_datapath();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
