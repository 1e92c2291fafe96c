// AHB-Lite masters of both fabric buses and register checks

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;
  localparam logic [11:0] ADDR_CNT_CLEAR = 12'h180;
  localparam logic [31:0] ID_VALUE = 32'h4D54_4901;

  // Transfer types and outcomes
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_HANG_LIMIT = 64;

  // The bus ready comes from the slave that owns the data phase
  logic [1:0] slave_owns = '0;
  logic [1:0] other_ready = '1;
  logic [31:0] ctrl_value [INSTANCES];
  int fabric_resets = 0;

  // Cycles of the last data phase of each bus with hreadyout low; an ERROR at once has one, its first cycle
  int ahb_last_waits [INSTANCES];

  for (genvar p = 0; p < INSTANCES; p++) begin : bus
    assign ahb_hready[p] = slave_owns[p] ? ahb_hreadyout[p] : other_ready[p];
  end

  // Idle address phase with random attributes
  function automatic void ahb_idle(input int p);
    logic [31:0] bits = random_word();
    ahb_hsel[p] = 1'b0;
    ahb_htrans[p] = HTRANS_IDLE;
    ahb_haddr[p] = bits[11:0];
    ahb_hwrite[p] = bits[12];
    ahb_hsize[p] = bits[15:13];
    ahb_hburst[p] = bits[18:16];
    ahb_hprot[p] = bits[22:19];
  endfunction

  // One transfer on the bus of instance p. A transfer that does not select the slave, or is IDLE or BUSY, has a data
  // phase of another slave, other_waits cycles long.
  task automatic ahb_transfer(input int p, input logic select, input logic [1:0] trans, input logic write,
                              input logic [11:0] address, input logic [2:0] size, input logic [31:0] value,
                              output int response, output logic [31:0] read_data, input int other_waits = 0);
    logic [31:0] bits = random_word();
    logic ready;
    logic error;
    bit error_first = 1'b0;
    int waits = 0;
    response = AHB_OKAY;
    read_data = '0;

    // Drive the address phase, which the next edge takes since the bus is idle
    @(posedge fabric_clock);
    #(HCLK_DRIVE);
    ahb_hsel[p] = select;
    ahb_htrans[p] = trans;
    ahb_haddr[p] = address;
    ahb_hwrite[p] = write;
    ahb_hsize[p] = size;
    ahb_hburst[p] = bits[2:0];
    ahb_hprot[p] = bits[6:3];
    @(posedge fabric_clock);
    #(HCLK_DRIVE);
    ahb_idle(p);
    ahb_hwdata[p] = write ? value : random_word();

    // Serve another slave's data phase
    if (!select || !trans[1]) begin
      repeat (other_waits) begin
        other_ready[p] = 1'b0;
        @(negedge fabric_clock);
        if (ahb_hreadyout[p] !== 1'b1 || ahb_hresp[p] !== 1'b0)
          fail($sformatf("instance %0d: slave without a data phase shows hreadyout %0b hresp %0b", p, ahb_hreadyout[p], ahb_hresp[p]));
        @(posedge fabric_clock);
        #(HCLK_DRIVE);
      end
      other_ready[p] = 1'b1;
      return;
    end

    // Wait for the slave's data phase to end
    slave_owns[p] = 1'b1;
    forever begin
      @(negedge fabric_clock);
      ready = ahb_hreadyout[p];
      error = ahb_hresp[p];
      read_data = ahb_hrdata[p];
      if (!hresetn[p]) begin
        response = AHB_ABORTED;
        break;
      end
      if (error_first && (error !== 1'b1 || ready !== 1'b1)) fail($sformatf("instance %0d: ERROR response without its second cycle", p));
      if (!error_first && error === 1'b1 && ready === 1'b1) fail($sformatf("instance %0d: ERROR response without its first cycle", p));
      error_first = error === 1'b1 && ready === 1'b0;
      @(posedge fabric_clock);
      if (ready === 1'b1) break;
      waits++;
      if (waits > AHB_HANG_LIMIT) begin
        fail($sformatf("instance %0d: transfer to 0x%03h hangs with hreadyout low", p, address));
        response = AHB_ABORTED;
        break;
      end
    end
    if (response != AHB_ABORTED) response = error ? AHB_ERROR : AHB_OKAY;
    ahb_last_waits[p] = waits;
    #(HCLK_DRIVE);
    slave_owns[p] = 1'b0;
    ahb_hwdata[p] = random_word();
  endtask

  task automatic ahb_read(input int p, input logic [11:0] address, output int response, output logic [31:0] value);
    ahb_transfer(p, 1'b1, HTRANS_NONSEQ, 1'b0, address, 3'd2, '0, response, value);
  endtask

  task automatic ahb_write(input int p, input logic [11:0] address, input logic [31:0] value, output int response);
    logic [31:0] ignored;
    ahb_transfer(p, 1'b1, HTRANS_NONSEQ, 1'b1, address, 3'd2, value, response, ignored);
  endtask

  // Checked register accesses
  task automatic expect_read(input int p, input logic [11:0] address, input logic [31:0] wanted, input string name);
    int response;
    logic [31:0] value;
    ahb_read(p, address, response, value);
    if (response != AHB_OKAY) fail($sformatf("instance %0d: read of %s ends with response %0d", p, name, response));
    else if (value !== wanted) fail($sformatf("instance %0d: %s reads %08h, expected %08h", p, name, value, wanted));
  endtask

  task automatic expect_write(input int p, input logic [11:0] address, input logic [31:0] value, input int wanted, input string name);
    int response;
    ahb_write(p, address, value, response);
    if (response != wanted) fail($sformatf("instance %0d: write of %s ends with response %0d, expected %0d", p, name, response, wanted));
  endtask

  task automatic set_dispatch(input int p, input bit enable);
    expect_write(p, ADDR_CTRL, {random_word() & 32'hFFFF_FFFE} | 32'(enable), AHB_OKAY, "CTRL");
    ctrl_value[p] = 32'(enable);
    expect_read(p, ADDR_CTRL, ctrl_value[p], "CTRL");
  endtask

  task automatic check_status(input int p);
    bit in_reset = core_up_edge[p] == NEVER;
    expect_read(p, ADDR_STATUS, {29'd0, 2'(p), in_reset}, "STATUS");
  endtask

  // Read every counter of a quiet instance and compare it with the events that the bench counted. The cycle
  // counter's snapshot lies somewhere inside the access, and its origin within the reset's or the clear's window.
  task automatic check_counters(input int p);
    int response;
    logic [31:0] value;
    int first;
    int last;
    for (int index = 0; index < COUNTERS; index++) begin
      first = edge_now;
      ahb_read(p, ADDR_COUNTERS + 12'(4 * index), response, value);
      last = edge_now;
      if (response != AHB_OKAY) begin
        fail($sformatf("instance %0d: read of counter %0d ends with response %0d", p, index, response));
      end else if (index == CNT_FILL_CONFLICTS) begin
        if (int'(value) > event_count[p][CONFLICT_BOUND])
          fail($sformatf("instance %0d: %0d fill conflicts, more than the %0d fill writes with tests outstanding", p, value, event_count[p][CONFLICT_BOUND]));
      end else if (index == CNT_CYCLES) begin
        if (int'(value) < first - cycle_origin_high[p] - 1 || int'(value) > last - cycle_origin_low[p] + 1)
          fail($sformatf("instance %0d: CNT_CYCLES reads %0d, expected %0d to %0d", p, value,
                         first - cycle_origin_high[p] - 1, last - cycle_origin_low[p] + 1));
      end else if (int'(value) != event_count[p][index]) begin
        fail($sformatf("instance %0d: counter %0d reads %0d, expected %0d", p, index, value, event_count[p][index]));
      end
    end
    progress($sformatf("instance %0d: counters read, %0d requests, %0d results, %0d hits, %0d fill writes",
                       p, event_count[p][CNT_REQUESTS], event_count[p][CNT_RESULTS], event_count[p][CNT_HITS], event_count[p][CNT_FILL_WRITES]));
  endtask

  // Clear the counters of a quiet instance
  task automatic clear_counters(input int p);
    int first = edge_now;
    expect_write(p, ADDR_CNT_CLEAR, random_word(), AHB_OKAY, "CNT_CLEAR");
    foreach (event_count[p][index]) event_count[p][index] = 0;
    cycle_origin_low[p] = first;
    cycle_origin_high[p] = edge_now;
  endtask

  // Fabric reset of one instance, cycles hclk edges long, which brings CTRL back to its reset value
  task automatic fabric_reset(input int p, input int cycles);
    @(posedge fabric_clock);
    #(HCLK_DRIVE);
    hresetn[p] = 1'b0;
    repeat (cycles) @(posedge fabric_clock);
    #(HCLK_DRIVE);
    hresetn[p] = 1'b1;
    ctrl_value[p] = 32'd1;
    fabric_resets++;
  endtask

  initial begin
    for (int p = 0; p < INSTANCES; p++) begin
      ahb_idle(p);
      ctrl_value[p] = 32'd1;
    end
  end
