// Fredericia-MTI four-state reset check

`timescale 1ns/1ps

module mti_xcheck_tb;

  localparam logic [1:0] STRAP = 2'd1;
  localparam real CLK_LOW = 0.445;
  localparam real CLK_HIGH = 0.444;
  localparam real CLK_DRIVE = 0.1;
  localparam real HCLK_HALF = 1.0;
  localparam real HCLK_OFFSET = 0.313;
  localparam real HCLK_DRIVE = 0.2;
  localparam int HRESET_CYCLES = 4;
  localparam int TESTS = 8;
  localparam int UNWRITTEN_SLOT = 255;
  localparam int RESULT_WAIT = 800;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam logic [31:0] ID_VALUE = 32'h4D54_4901;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  // Inputs, X until the bench drives them
  logic         req_valid;
  logic [63:0]  req_data;
  logic         ray_valid;
  logic [255:0] ray_data;
  logic         res_ready;
  logic         fill_in_valid;
  logic [1:0]   fill_in_inst;
  logic [7:0]   fill_in_slot;
  logic [2:0]   fill_in_beat;
  logic [127:0] fill_in_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [1:0]   strap_inst;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;

  // Outputs
  wire          req_ready;
  wire          ray_ready;
  wire          res_valid;
  wire  [191:0] res_data;
  wire          fill_out_valid;
  wire  [1:0]   fill_out_inst;
  wire  [7:0]   fill_out_slot;
  wire  [2:0]   fill_out_beat;
  wire  [127:0] fill_out_data;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [8:0]   scan_out;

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

  // Options
  int reset_cycles = 8;
  string leave_x = "";

  // Check results
  int passed = 0;
  int failed = 0;

  function automatic void verdict(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // Clocks
  initial begin
    forever begin
      #(CLK_LOW) clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_OFFSET);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF) hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  // Edge counts
  int edge_now = 0;
  int hedge_now = 0;

  always @(posedge clk) edge_now <= edge_now + 1;
  always @(posedge hclk) hedge_now <= hedge_now + 1;

  // Input left at X on request, overriding what the bench drives
  localparam int UNKNOWN_NONE = 0;
  localparam int UNKNOWN_REQ_VALID = 1;
  localparam int UNKNOWN_RAY_VALID = 2;
  localparam int UNKNOWN_RES_READY = 3;
  localparam int UNKNOWN_FILL_IN_VALID = 4;
  localparam int UNKNOWN_AHB_HSEL = 5;
  localparam int UNKNOWN_SCAN_EN = 6;
  localparam int UNKNOWN_TEST_MODE = 7;

  int unknown_input = UNKNOWN_NONE;

  function automatic int input_code(input string name);
    if (name == "") return UNKNOWN_NONE;
    if (name == "req_valid") return UNKNOWN_REQ_VALID;
    if (name == "ray_valid") return UNKNOWN_RAY_VALID;
    if (name == "res_ready") return UNKNOWN_RES_READY;
    if (name == "fill_in_valid") return UNKNOWN_FILL_IN_VALID;
    if (name == "ahb_hsel") return UNKNOWN_AHB_HSEL;
    if (name == "scan_en") return UNKNOWN_SCAN_EN;
    if (name == "test_mode") return UNKNOWN_TEST_MODE;
    return -1;
  endfunction

  function automatic void apply_leave_x();
    case (unknown_input)
      UNKNOWN_REQ_VALID: req_valid = 1'bx;
      UNKNOWN_RAY_VALID: ray_valid = 1'bx;
      UNKNOWN_RES_READY: res_ready = 1'bx;
      UNKNOWN_FILL_IN_VALID: fill_in_valid = 1'bx;
      UNKNOWN_AHB_HSEL: ahb_hsel = 1'bx;
      UNKNOWN_SCAN_EN: scan_en = 1'bx;
      UNKNOWN_TEST_MODE: test_mode = 1'bx;
      default: ;
    endcase
  endfunction

  // Monitor of the control outputs in every cycle
  localparam int OUTPUTS = 6;
  localparam int REQ_READY = 0;
  localparam int RAY_READY = 1;
  localparam int RES_VALID = 2;
  localparam int FILL_OUT_VALID = 3;
  localparam int AHB_HREADYOUT = 4;
  localparam int AHB_HRESP = 5;

  bit core_checked = 1'b0;
  bit fabric_checked = 1'b0;
  int unknown_count [OUTPUTS];
  int low_in_reset_errors = 0;

  function automatic string output_name(input int index);
    case (index)
      REQ_READY: return "req_ready";
      RAY_READY: return "ray_ready";
      RES_VALID: return "res_valid";
      FILL_OUT_VALID: return "fill_out_valid";
      AHB_HREADYOUT: return "ahb_hreadyout";
      default: return "ahb_hresp";
    endcase
  endfunction

  function automatic void note_unknown(input int index, input logic value, input string clock, input int cycle);
    if (!known(value)) begin
      if (unknown_count[index] == 0)
        $display("ERROR %s is %b at %s edge %0d (%.3f ns)", output_name(index), value, clock, cycle, $realtime);
      unknown_count[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      note_unknown(REQ_READY, req_ready, "clk", edge_now);
      note_unknown(RAY_READY, ray_ready, "clk", edge_now);
      note_unknown(RES_VALID, res_valid, "clk", edge_now);
      note_unknown(FILL_OUT_VALID, fill_out_valid, "clk", edge_now);
    end else if (edge_now >= 3) begin
      if (req_ready !== 1'b0 || ray_ready !== 1'b0 || res_valid !== 1'b0) begin
        if (low_in_reset_errors == 0)
          $display("ERROR req_ready %b ray_ready %b res_valid %b at clk edge %0d in reset", req_ready, ray_ready, res_valid, edge_now);
        low_in_reset_errors++;
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_checked) begin
      note_unknown(AHB_HREADYOUT, ahb_hreadyout, "hclk", hedge_now);
      note_unknown(AHB_HRESP, ahb_hresp, "hclk", hedge_now);
    end
  end

  // Vectors of the reference model
  logic [575:0] triangles [256];
  logic [255:0] rays [64];
  logic [255:0] tests [TESTS];

  // Results by tag, with tag TESTS + 1 on the unwritten slot
  logic [191:0] expected [TESTS + 2];
  int received [TESTS + 2];
  int results = 0;
  int mismatches = 0;
  int accepted = 0;

  always @(negedge clk) begin
    int tag;
    if (core_checked && res_valid === 1'b1 && res_ready === 1'b1) begin
      tag = int'(res_data[143:128]);
      results++;
      if (tag < 1 || tag > accepted) begin
        $display("ERROR result with unknown tag %0d", tag);
        mismatches++;
      end else if (tag <= TESTS && res_data !== expected[tag]) begin
        $display("ERROR tag %0d: received %h, expected %h", tag, res_data, expected[tag]);
        mismatches++;
      end else if (tag > TESTS && res_data[157:128] !== expected[tag] [157:128]) begin
        $display("ERROR tag %0d on unwritten slots: fields %h, expected %h", tag, res_data[157:128], expected[tag] [157:128]);
        mismatches++;
      end
      if (tag >= 1 && tag <= TESTS + 1) received[tag]++;
    end
  end

  // Drive every input to a known idle value
  task automatic drive_idle();
    req_valid = 1'b0;
    req_data = '0;
    ray_valid = 1'b0;
    ray_data = '0;
    res_ready = 1'b1;
    fill_in_valid = 1'b0;
    fill_in_inst = '0;
    fill_in_slot = '0;
    fill_in_beat = '0;
    fill_in_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    strap_inst = STRAP;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apply_leave_x();
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #(CLK_DRIVE);
    end
  endtask

  // Fill beats, one for each cycle
  task automatic send_triangle(input int slot);
    logic [575:0] entry = triangles[slot];
    for (int beat = 0; beat < 5; beat++) begin
      fill_in_valid = 1'b1;
      fill_in_inst = STRAP;
      fill_in_slot = 8'(slot);
      fill_in_beat = 3'(beat);
      fill_in_data = (beat < 4) ? entry[128 * beat +: 128] : {64'd0, entry[575:512]};
      apply_leave_x();
      clk_cycles(1);
    end
    fill_in_valid = 1'b0;
    apply_leave_x();
  endtask

  // Ray records and requests wait for ready at the falling edge before the handshake
  task automatic send_ray(input int slot);
    ray_data = rays[slot];
    ray_valid = 1'b1;
    apply_leave_x();
    @(negedge clk);
    while (ray_ready !== 1'b1 && edge_now < WATCHDOG_CYCLES) @(negedge clk);
    clk_cycles(1);
    ray_valid = 1'b0;
    apply_leave_x();
  endtask

  task automatic send_request(input logic [63:0] request, input int tag);
    req_data = request | (64'(tag) << 46);
    req_valid = 1'b1;
    apply_leave_x();
    @(negedge clk);
    while (req_ready !== 1'b1 && edge_now < WATCHDOG_CYCLES) @(negedge clk);
    clk_cycles(1);
    req_valid = 1'b0;
    apply_leave_x();
    accepted++;
  endtask

  // AHB-Lite single read, with the bus's ready taken from the slave in the data phase
  bit ahb_data_phase = 1'b0;

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic response);
    @(posedge hclk);
    #(HCLK_DRIVE);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    apply_leave_x();
    @(posedge hclk);
    #(HCLK_DRIVE);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_data_phase = 1'b1;
    apply_leave_x();
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && hedge_now < WATCHDOG_CYCLES) @(negedge hclk);
    data = ahb_hrdata;
    response = ahb_hresp;
    @(posedge hclk);
    #(HCLK_DRIVE);
    ahb_data_phase = 1'b0;
  endtask

  always @(*) begin
    ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;
  end

  // Pattern of res_ready, three cycles of four
  bit ready_pattern_on = 1'b0;

  always @(posedge clk) begin
    #(CLK_DRIVE);
    if (ready_pattern_on) begin
      res_ready = (edge_now % 4) != 0;
      apply_leave_x();
    end
  end

  // Verdicts on what was seen
  function automatic void report();
    int missing = 0;
    int repeated = 0;
    for (int tag = 1; tag <= accepted; tag++) begin
      if (received[tag] == 0) missing++;
      else if (received[tag] != 1) repeated++;
    end
    verdict(missing == 0 && repeated == 0 && results == accepted,
            $sformatf("every request returns one result (%0d missing, %0d repeated)", missing, repeated));
    verdict(mismatches == 0, $sformatf("results match the model (%0d mismatches)", mismatches));
    verdict(low_in_reset_errors == 0, "req_ready, ray_ready and res_valid low in reset from the third clk edge");
    foreach (unknown_count[index])
      verdict(unknown_count[index] == 0, $sformatf("%s known in every cycle (%0d cycles unknown)", output_name(index), unknown_count[index]));
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (edge_now >= WATCHDOG_CYCLES) begin
      $display("ERROR watchdog after %0d clk cycles", edge_now);
      verdict(1'b0, "run ends before the watchdog");
      report();
      $finish;
    end
  end

  // Reset of the fabric side, released on a rising edge of hclk
  initial begin
    hresetn = 1'b0;
    repeat (HRESET_CYCLES) @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    fabric_checked = 1'b1;
  end

  initial begin
    logic [31:0] data;
    logic response;
    logic [255:0] line;
    int first_result_edge;

    foreach (unknown_count[index]) unknown_count[index] = 0;
    foreach (received[tag]) received[tag] = 0;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("leave_x=%s", leave_x));
    $readmemh("tests/cases/random_tri.hex", triangles);
    $readmemh("tests/cases/random_ray.hex", rays);
    $readmemh("tests/cases/random_test.hex", tests);
    $display("mti_xcheck_tb: rst_n low for %0d clk cycles, hresetn low for %0d hclk cycles", reset_cycles, HRESET_CYCLES);
    unknown_input = input_code(leave_x);
    if (unknown_input < 0) begin
      $display("ERROR +leave_x=%s names no input that the check can leave at X", leave_x);
      $display("FAIL option +leave_x");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
    if (unknown_input != UNKNOWN_NONE) $display("mti_xcheck_tb: %s left at X", leave_x);

    // Hold rst_n low with both clocks running
    rst_n = 1'b0;
    drive_idle();
    repeat (reset_cycles) @(posedge clk);
    #(CLK_DRIVE);
    rst_n = 1'b1;
    core_checked = 1'b1;
    $display("mti_xcheck_tb: [clk %0d] rst_n released, control outputs checked from here on", edge_now);
    clk_cycles(4);

    // Load the triangles and rays of the first tests
    fork
      for (int index = 0; index < TESTS; index++) begin
        send_triangle(int'(tests[index] [45:38]));
      end
      for (int index = 0; index < TESTS; index++) begin
        send_ray(int'(tests[index] [37:32]));
      end
    join
    clk_cycles(2);
    $display("mti_xcheck_tb: [clk %0d] %0d triangles and rays written", edge_now, TESTS);

    // One request for each tile, then one on a triangle slot that holds X
    ready_pattern_on = 1'b1;
    for (int index = 0; index < TESTS; index++) begin
      line = tests[index];
      expected[index + 1] = {33'd0, line[192], line[45:38], line[37:32], 16'(index + 1), line[191:64]};
      send_request(line[63:0], index + 1);
    end
    line = tests[0];
    line[45:38] = 8'(UNWRITTEN_SLOT);
    expected[TESTS + 1] = {34'd0, line[45:38], line[37:32], 16'(TESTS + 1), 128'd0};
    send_request(line[63:0], TESTS + 1);
    $display("mti_xcheck_tb: [clk %0d] %0d requests accepted", edge_now, accepted);

    // Register reads, one of them across the counter handshake
    ahb_read(12'h000, data, response);
    verdict(response === 1'b0 && data === ID_VALUE, $sformatf("ID reads %h", data));
    ahb_read(12'h100, data, response);
    verdict(response === 1'b0 && data === 32'(accepted), $sformatf("CNT_REQUESTS reads %h after %0d requests", data, accepted));

    // Wait for every result
    first_result_edge = edge_now;
    while (results < accepted && edge_now - first_result_edge < RESULT_WAIT) clk_cycles(1);
    clk_cycles(8);
    $display("mti_xcheck_tb: [clk %0d] %0d results received", edge_now, results);

    report();
    $finish;
  end

endmodule
