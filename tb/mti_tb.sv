// Fredericia-MTI sign-off testbench

`timescale 1ns/1ps

module mti_tb;

  // Instance and sizes
  localparam logic [1:0] STRAP = 2'd2;
  localparam int TRI_SLOTS = 256;
  localparam int RAY_SLOTS = 64;
  localparam int MAX_TESTS = 4096;
  localparam int QUEUE_DEPTH = 8;
  localparam int TILES = 8;
  localparam int LATENCY_LIMIT = 90;
  localparam int NEVER = 32'h3FFF_FFFF;

  // Clock timing
  real clk_period = 0.889;
  real clk_high = 0.444;
  real clk_low = 0.445;
  real clk_step = 0.05;
  real clk_drive = 0.1;
  localparam real HCLK_HALF = 1.0;
  localparam real HCLK_OFFSET = 0.313;
  localparam real HCLK_STEP = 0.1;
  localparam real HCLK_DRIVE = 0.2;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Request, ray and result ports
  logic req_valid = 1'b0;
  logic [63:0] req_data = '0;
  wire req_ready;
  logic ray_valid = 1'b0;
  logic [255:0] ray_data = '0;
  wire ray_ready;
  wire res_valid;
  wire [191:0] res_data;
  logic res_ready = 1'b0;

  // Fill bus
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

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  // Strap and scan
  logic [1:0] strap_inst = STRAP;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  mti dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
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

  `include "mti_tb_support.svh"
  `include "mti_tb_core.svh"
  `include "mti_tb_ahb.svh"
  `include "mti_tb_runs.svh"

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
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // Fabric clock, offset so that its edges drift against clk
  initial begin
    #(HCLK_OFFSET);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF) hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  // Run selection. The RTL assertions stay off until the first reset has reached every register, because a
  // random or all-ones power-up state can break them before then.
  initial begin
    string test_name;
    int seed;
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_seed(seed);
    clear_bench_state();
    load_vectors();
    $display("mti_tb: run %s, seed %0d, clk period %.3f ns", test_name, seed, clk_period);

    release_initial_reset();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "corner": run_corner();
      "backpressure": run_backpressure();
      "stall_release": run_stall_release();
      "fill_traffic": run_fill_traffic();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "ahb": run_ahb();
      "random": run_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
