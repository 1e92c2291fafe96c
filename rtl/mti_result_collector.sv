// Result collector

module mti_result_collector
  import mti_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     reserve_valid,
  input  logic [$clog2(TILES)-1:0] reserve_tile,
  input  logic [29:0]              reserve_meta,

  input  logic [TILES-1:0]         result_valid,
  input  logic [RESULT_BITS-1:0]   result_data [TILES],
  output logic [TILES-1:0]         result_release,

  output logic                     res_valid,
  output logic [191:0]             res_data,
  input  logic                     res_ready
);

  localparam int TILE_BITS = $clog2(TILES);
  localparam int ENTRY_BITS = $clog2(RESULT_DEPTH);
  localparam int ORDER_DEPTH = TILES * RESULT_DEPTH;
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);
  localparam int META_BITS = 30;
  localparam int OUTPUT_BITS = 1 + META_BITS + 128;

  // Entries of each tile, a FIFO because a tile finishes in start order
  logic [META_BITS-1:0]   entry_meta [TILES][RESULT_DEPTH];
  logic [RESULT_BITS-1:0] entry_result [TILES][RESULT_DEPTH];
  logic [ENTRY_BITS-1:0]  reserve_pointer_q [TILES];
  logic [ENTRY_BITS-1:0]  complete_pointer_q [TILES];
  logic [ENTRY_BITS-1:0]  release_pointer_q [TILES];

  // Completion order, one mask of finishing tiles per cycle with results
  logic [TILES-1:0]      order_mask [ORDER_DEPTH];
  logic [ORDER_BITS-1:0] order_write_pointer_q;
  logic [ORDER_BITS-1:0] order_read_pointer_q;
  logic [ORDER_BITS:0]   order_count_q;
  logic [TILES-1:0]      order_taken_q;
  logic [TILES-1:0]      head_mask_q;
  logic [ORDER_BITS-1:0] order_next_read;
  logic [TILES-1:0]      order_head;
  logic                  order_push;
  logic                  order_pop;
  logic                  order_head_done;

  // Selection of the next result
  logic [TILE_BITS-1:0]   selected_tile;
  logic [TILES-1:0]       selected_mask;
  logic [OUTPUT_BITS-1:0] selected_entry;

  // Output register and skid register
  logic                   output_valid_q;
  logic [OUTPUT_BITS-1:0] output_q;
  logic                   skid_valid_q;
  logic [OUTPUT_BITS-1:0] skid_q;
  logic                   delivered;
  logic                   skid_load;
  logic                   output_load;
  logic                   skid_clock;
  logic                   output_clock;

  function automatic logic [ENTRY_BITS-1:0] next_entry(input logic [ENTRY_BITS-1:0] pointer);
    return (pointer == ENTRY_BITS'(RESULT_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [ORDER_BITS-1:0] next_order(input logic [ORDER_BITS-1:0] pointer);
    return (pointer == ORDER_BITS'(ORDER_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Write the reserved tag and slots, then the tile's result, each entry on
  // its own gated clock
  for (genvar tile = 0; tile < TILES; tile++) begin : tiles
    logic reserve_here;

    assign reserve_here = reserve_valid && (reserve_tile == TILE_BITS'(tile));

    for (genvar entry = 0; entry < RESULT_DEPTH; entry++) begin : entries
      logic                   meta_clock;
      logic                   result_clock;
      logic [META_BITS-1:0]   meta_q;
      logic [RESULT_BITS-1:0] result_q;

      mti_clock_gate meta_gate (
        .clk         (clk),
        .enable      (reserve_here && (reserve_pointer_q[tile] == ENTRY_BITS'(entry))),
        .test_enable (scan_en),
        .gated_clk   (meta_clock)
      );

      mti_clock_gate result_gate (
        .clk         (clk),
        .enable      (result_valid[tile] && (complete_pointer_q[tile] == ENTRY_BITS'(entry))),
        .test_enable (scan_en),
        .gated_clk   (result_clock)
      );

      always_ff @(posedge meta_clock) begin
        meta_q <= reserve_meta;
      end

      always_ff @(posedge result_clock) begin
        result_q <= result_data[tile];
      end

      assign entry_meta[tile][entry] = meta_q;
      assign entry_result[tile][entry] = result_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserve_pointer_q[tile] <= '0;
        complete_pointer_q[tile] <= '0;
        release_pointer_q[tile] <= '0;
      end else begin
        if (reserve_here) begin
          reserve_pointer_q[tile] <= next_entry(reserve_pointer_q[tile]);
        end
        if (result_valid[tile]) begin
          complete_pointer_q[tile] <= next_entry(complete_pointer_q[tile]);
        end
        if (result_release[tile]) begin
          release_pointer_q[tile] <= next_entry(release_pointer_q[tile]);
        end
      end
    end
  end

  // Record which tiles finished in this cycle
  assign order_push = |result_valid;

  for (genvar slot = 0; slot < ORDER_DEPTH; slot++) begin : order_slots
    logic             order_clock;
    logic [TILES-1:0] mask_q;

    mti_clock_gate order_gate (
      .clk         (clk),
      .enable      (order_push && (order_write_pointer_q == ORDER_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (order_clock)
    );

    always_ff @(posedge order_clock) begin
      mask_q <= result_valid;
    end

    assign order_mask[slot] = mask_q;
  end

  // Keep the oldest mask in a register, so that the selection starts from
  // flops rather than from the 32-slot read mux. A mask written in this cycle
  // to the slot that becomes the head is taken from result_valid directly.
  assign order_next_read = next_order(order_read_pointer_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_mask_q <= '0;
    end else if (order_pop && order_head_done) begin
      if (order_push && (order_write_pointer_q == order_next_read)) begin
        head_mask_q <= result_valid;
      end else begin
        head_mask_q <= order_mask[order_next_read];
      end
    end else if (order_push && (order_write_pointer_q == order_read_pointer_q)) begin
      head_mask_q <= result_valid;
    end
  end

  // Take the lowest tile of the oldest mask
  assign order_head = head_mask_q & ~order_taken_q;

  always_comb begin
    selected_tile = '0;
    for (int tile = TILES - 1; tile >= 0; tile--) begin
      if (order_head[tile]) begin
        selected_tile = TILE_BITS'(tile);
      end
    end
  end

  assign selected_mask = TILES'(1) << selected_tile;
  assign order_pop = (order_count_q != '0) && !skid_valid_q;
  assign order_head_done = ((order_head & ~selected_mask) == '0);
  assign result_release = order_pop ? selected_mask : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_pointer_q <= '0;
      order_read_pointer_q <= '0;
      order_count_q <= '0;
      order_taken_q <= '0;
    end else begin
      if (order_push) begin
        order_write_pointer_q <= next_order(order_write_pointer_q);
      end
      if (order_pop && order_head_done) begin
        order_read_pointer_q <= order_next_read;
        order_taken_q <= '0;
      end else if (order_pop) begin
        order_taken_q <= order_taken_q | selected_mask;
      end
      order_count_q <= order_count_q + (ORDER_BITS + 1)'(order_push) - (ORDER_BITS + 1)'(order_pop && order_head_done);
    end
  end

  // Read the head entry of the selected tile
  assign selected_entry = {
    entry_result[selected_tile][release_pointer_q[selected_tile]][128],
    entry_meta[selected_tile][release_pointer_q[selected_tile]],
    entry_result[selected_tile][release_pointer_q[selected_tile]][127:0]
  };

  // Pop into the skid register, then move it to the output register once
  // that is empty. The selection thus ends at the skid register, and
  // res_ready reaches neither clock gate's enable, nor the pop, nor the
  // output register's load, since it arrives late in the cycle and a gate's
  // enable is checked at the root of its branch. The output register empties
  // at a transfer and loads again at the next edge at the earliest, so
  // results leave at most every second cycle.
  assign delivered = res_valid && res_ready;
  assign skid_load = order_pop;
  assign output_load = skid_valid_q && !output_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (order_pop) begin
        skid_valid_q <= 1'b1;
      end else if (output_load) begin
        skid_valid_q <= 1'b0;
      end
      if (output_load) begin
        output_valid_q <= 1'b1;
      end else if (delivered) begin
        output_valid_q <= 1'b0;
      end
    end
  end

  mti_clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  mti_clock_gate output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_q <= selected_entry;
  end

  always_ff @(posedge output_clock) begin
    output_q <= skid_q;
  end

  // Drop res_valid as soon as the synchronized reset arrives
  assign res_valid = output_valid_q && rst_n;
  assign res_data = {{(192 - OUTPUT_BITS){1'b0}}, output_q};

  // Check that a pop always finds a finished tile
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!order_pop || (order_head != '0));
    end
  end

endmodule
