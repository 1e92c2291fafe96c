// Test dispatcher

module mti_dispatcher
  import mti_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 core_active,
  input  logic                 dispatch_enable,

  input  logic                 req_valid,
  input  logic [63:0]          req_data,
  output logic                 req_ready,

  input  logic                 fill_write,
  output logic                 read_enable,
  output logic [7:0]           read_triangle_slot,
  output logic [5:0]           read_ray_slot,
  input  logic [575:0]         triangle_data,
  input  logic [229:0]         ray_record,

  output logic [TILES-1:0]     op_valid,
  output logic                 op_beat,
  output logic [BEAT_BITS-1:0] op_data,
  input  logic [TILES-1:0]     op_credit,
  input  logic [TILES-1:0]     result_valid,
  input  logic [TILES-1:0]     result_release,

  output logic                 reserve_valid,
  output logic [$clog2(TILES)-1:0] reserve_tile,
  output logic [29:0]          reserve_meta,

  output logic                 request_accepted,
  output logic                 fill_conflict
);

  localparam int TILE_BITS = $clog2(TILES);
  localparam int QUEUE_DEPTH = 8;
  localparam int REQUEST_BITS = 62;
  localparam int OPERAND_CREDITS = 2;
  localparam int RESULT_COUNT_BITS = $clog2(RESULT_DEPTH + 1);
  localparam int UPPER_BITS = OPERAND_BITS - BEAT_BITS;

  // Request pin register
  logic                    request_clock;
  logic                    request_valid_q;
  logic [REQUEST_BITS-1:0] request_q;

  // Request queue
  logic [REQUEST_BITS-1:0] queue [QUEUE_DEPTH];
  logic [2:0]              queue_write_pointer_q;
  logic [2:0]              queue_read_pointer_q;
  logic [3:0]              queue_count_q;
  logic [3:0]              pending_q;
  logic [REQUEST_BITS-1:0] head;
  logic                    head_valid;

  // Tile credits
  logic [1:0]                   operand_credits_q [TILES];
  logic [RESULT_COUNT_BITS-1:0] result_credits_q [TILES];
  logic [RESULT_COUNT_BITS-1:0] in_flight_q [TILES];
  logic [TILES-1:0]             eligible;
  logic [TILES-1:0]             idle;
  logic [TILES-1:0]             candidates;
  logic [TILE_BITS-1:0]         next_tile_q;
  logic [TILE_BITS-1:0]         chosen_tile;
  logic                         chosen_found;
  logic                         dispatch;
  logic [TILES-1:0]             taken;

  // Read and data stages
  logic                 read_clock;
  logic                 data_clock;
  logic                 read_valid_q;
  logic [TILE_BITS-1:0] read_tile_q;
  logic [31:0]          read_tmax_q;
  logic                 data_valid_q;
  logic [TILE_BITS-1:0] data_tile_q;
  logic [31:0]          data_tmax_q;

  // Operand bus
  logic                  beat_clock;
  logic                  upper_clock;
  logic [TILES-1:0]      op_valid_q;
  logic                  op_beat_q;
  logic [BEAT_BITS-1:0]  beat_q;
  logic [UPPER_BITS-1:0] upper_q;
  logic                  second_beat_q;

  // Accept a request while the queue and the pin register hold fewer than eight
  assign req_ready = core_active && (pending_q != 4'(QUEUE_DEPTH));
  assign request_accepted = req_valid && req_ready;

  // Register the request pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= request_accepted;
    end
  end

  mti_clock_gate request_gate (
    .clk         (clk),
    .enable      (request_accepted),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_q <= req_data[REQUEST_BITS-1:0];
  end

  // Push into the queue
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue_entries
    logic                    entry_clock;
    logic [REQUEST_BITS-1:0] entry_q;

    mti_clock_gate entry_gate (
      .clk         (clk),
      .enable      (request_valid_q && (queue_write_pointer_q == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= request_q;
    end

    assign queue[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer_q <= '0;
      queue_read_pointer_q <= '0;
      queue_count_q <= '0;
      pending_q <= '0;
    end else begin
      queue_write_pointer_q <= queue_write_pointer_q + 3'(request_valid_q);
      queue_read_pointer_q <= queue_read_pointer_q + 3'(dispatch);
      queue_count_q <= queue_count_q + 4'(request_valid_q) - 4'(dispatch);
      pending_q <= pending_q + 4'(request_accepted) - 4'(dispatch);
    end
  end

  assign head = queue[queue_read_pointer_q];
  assign head_valid = (queue_count_q != '0);

  // Find tiles that hold both credits, preferring tiles with nothing in flight
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      eligible[tile] = (operand_credits_q[tile] != '0) && (result_credits_q[tile] != '0);
      idle[tile] = (in_flight_q[tile] == '0);
    end
  end

  assign candidates = (|(eligible & idle)) ? (eligible & idle) : eligible;

  // Pick the first candidate from the round-robin pointer on
  always_comb begin
    logic [TILE_BITS-1:0] tile_index;
    chosen_found = 1'b0;
    chosen_tile = '0;
    for (int offset = 0; offset < TILES; offset++) begin
      tile_index = next_tile_q + TILE_BITS'(offset);
      if (!chosen_found && candidates[tile_index]) begin
        chosen_found = 1'b1;
        chosen_tile = tile_index;
      end
    end
  end

  // Dispatch when the read stage frees up
  assign read_enable = read_valid_q && !data_valid_q && !fill_write;
  assign dispatch = head_valid && dispatch_enable && chosen_found && (!read_valid_q || read_enable);
  assign fill_conflict = read_valid_q && !data_valid_q && fill_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tile_q <= '0;
    end else if (dispatch) begin
      next_tile_q <= chosen_tile + 1'b1;
    end
  end

  // Count credits and tests in flight
  assign taken = dispatch ? (TILES'(1) << chosen_tile) : '0;

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (!rst_n) begin
        operand_credits_q[tile] <= 2'(OPERAND_CREDITS);
        result_credits_q[tile] <= RESULT_COUNT_BITS'(RESULT_DEPTH);
        in_flight_q[tile] <= '0;
      end else begin
        operand_credits_q[tile] <= operand_credits_q[tile] + 2'(op_credit[tile]) - 2'(taken[tile]);
        result_credits_q[tile] <= result_credits_q[tile] + RESULT_COUNT_BITS'(result_release[tile]) - RESULT_COUNT_BITS'(taken[tile]);
        in_flight_q[tile] <= in_flight_q[tile] + RESULT_COUNT_BITS'(taken[tile]) - RESULT_COUNT_BITS'(result_valid[tile]);
      end
    end
  end

  // Reserve the result entry with the tag and both slots
  assign reserve_valid = dispatch;
  assign reserve_tile = chosen_tile;
  assign reserve_meta = {head[45:38], head[37:32], head[61:46]};

  // Load the read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else if (dispatch) begin
      read_valid_q <= 1'b1;
    end else if (read_enable) begin
      read_valid_q <= 1'b0;
    end
  end

  mti_clock_gate read_gate (
    .clk         (clk),
    .enable      (dispatch),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_tile_q <= chosen_tile;
    read_tmax_q <= head[31:0];
    read_triangle_slot <= head[45:38];
    read_ray_slot <= head[37:32];
  end

  // Follow the SRAM read into the data stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
    end else begin
      data_valid_q <= read_enable;
    end
  end

  mti_clock_gate data_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_tile_q <= read_tile_q;
    data_tmax_q <= read_tmax_q;
  end

  // Drive beat 0 from the SRAM outputs and keep the rest for beat 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= '0;
      op_beat_q <= 1'b0;
      second_beat_q <= 1'b0;
    end else if (data_valid_q) begin
      op_valid_q <= TILES'(1) << data_tile_q;
      op_beat_q <= 1'b0;
      second_beat_q <= 1'b1;
    end else if (second_beat_q) begin
      op_beat_q <= 1'b1;
      second_beat_q <= 1'b0;
    end else begin
      op_valid_q <= '0;
    end
  end

  mti_clock_gate beat_gate (
    .clk         (clk),
    .enable      (data_valid_q || second_beat_q),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  mti_clock_gate upper_gate (
    .clk         (clk),
    .enable      (data_valid_q),
    .test_enable (scan_en),
    .gated_clk   (upper_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_q <= data_valid_q ? triangle_data[BEAT_BITS-1:0] : BEAT_BITS'(upper_q);
  end

  always_ff @(posedge upper_clock) begin
    upper_q <= {data_tmax_q, ray_record, triangle_data[575:BEAT_BITS]};
  end

  assign op_valid = op_valid_q;
  assign op_beat = op_beat_q;
  assign op_data = beat_q;

  // Check the credits and the bus spacing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!dispatch || eligible[chosen_tile]);
      assert (!(data_valid_q && second_beat_q));
      for (int tile = 0; tile < TILES; tile++) begin
        assert (!op_credit[tile] || (operand_credits_q[tile] != 2'(OPERAND_CREDITS)));
        assert (!result_valid[tile] || (in_flight_q[tile] != '0));
      end
    end
  end

endmodule
