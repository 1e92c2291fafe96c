// Ray-triangle tile
module mti_tile
  import mti_tile_pkg::*;
#(
  parameter int MAC_UNITS = mti_pkg::MAC_UNITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_valid,
  input  logic         op_beat,
  input  logic [419:0] op_data,
  output logic         op_credit,
  output logic         result_valid,
  output logic [128:0] result_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int INTERVAL = mti_pkg::START_INTERVAL;
  localparam int HIT_STEP = hit_step(MAC_UNITS);
  localparam int CREDIT_STEP = last_buffer_step(MAC_UNITS);
  localparam int NUM_STAGES = HIT_STEP / INTERVAL + 1;
  localparam int LAST_PHASE = HIT_STEP % INTERVAL;

  // Check the table against the package sizes
  if (MAC_UNITS != mti_pkg::MAC_UNITS) begin : unit_count_mismatch
    $error("mti_tile: MAC_UNITS %0d differs from the package's %0d", MAC_UNITS, mti_pkg::MAC_UNITS);
  end
  if (!schedule_valid(MAC_UNITS, INTERVAL)) begin : schedule_conflict
    $error("mti_tile: the schedule for %0d units does not fit an interval of %0d", MAC_UNITS, INTERVAL);
  end

  // Pin registers. In test mode the tester drives the reset directly.
  logic         rst_n_pin;
  logic         reset;
  logic         valid_pin;
  logic         beat_pin;
  logic [419:0] data_pin;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
  end

  assign reset = test_mode ? !rst_n : !rst_n_pin;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pin <= 1'b0;
    end else begin
      valid_pin <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_pin <= op_beat;
    data_pin <= op_data;
  end

  // Gate the datapath clock. Reset opens the gate, so that the gated control
  // registers reset from any power-up state, and a test that waits for its
  // start slot keeps it open.
  logic                  gated_clk;
  logic [4:0]            phase;
  logic [NUM_STAGES-1:0] stage_valid;
  logic [NUM_STAGES-1:0] stage_buffer;
  logic                  write_pointer;
  logic                  start_pointer;
  logic [1:0]            loaded;
  logic                  in_flight;

  mti_clock_gate gate (
    .clk        (clk),
    .enable     (valid_pin || in_flight || loaded != '0 || reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Decide the start of the next test
  logic first_beat;
  logic second_beat;
  logic pending;
  logic slot;
  logic start;

  assign first_beat = valid_pin && !beat_pin;
  assign second_beat = valid_pin && beat_pin;
  assign in_flight = (stage_valid[NUM_STAGES-2:0] != '0) || (stage_valid[NUM_STAGES-1] && phase <= 5'(LAST_PHASE));
  assign pending = loaded[start_pointer] || (first_beat && write_pointer == start_pointer);
  assign slot = phase == 5'(INTERVAL - 1);
  assign start = pending && (!in_flight || slot);

  // Step the schedule. A start with nothing in flight restarts the interval.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      phase <= '0;
      stage_valid <= '0;
      stage_buffer <= '0;
    end else if (start && !in_flight) begin
      phase <= '0;
      stage_valid <= NUM_STAGES'(1);
      stage_buffer[0] <= start_pointer;
    end else if (slot) begin
      phase <= '0;
      stage_valid <= {stage_valid[NUM_STAGES-2:0], start};
      stage_buffer <= {stage_buffer[NUM_STAGES-2:0], start_pointer};
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // Track the operand buffers
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      start_pointer <= 1'b0;
      loaded <= '0;
    end else begin
      if (first_beat) begin
        write_pointer <= !write_pointer;
      end
      if (start) begin
        start_pointer <= !start_pointer;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (start && start_pointer == 1'(buffer)) begin
          loaded[buffer] <= 1'b0;
        end else if (first_beat && write_pointer == 1'(buffer)) begin
          loaded[buffer] <= 1'b1;
        end
      end
    end
  end

  // Datapath
  logic        hit;
  logic [31:0] u;
  logic [31:0] v;
  logic [31:0] t;
  logic [31:0] det;

  mti_tile_datapath #(
    .MAC_UNITS (MAC_UNITS),
    .INTERVAL  (INTERVAL),
    .NUM_STAGES(NUM_STAGES)
  ) datapath (
    .clk         (gated_clk),
    .phase       (phase),
    .stage_valid (stage_valid),
    .stage_buffer(stage_buffer),
    .load_low    (first_beat),
    .load_high   (second_beat),
    .load_buffer (first_beat ? write_pointer : !write_pointer),
    .beat        (data_pin),
    .hit         (hit),
    .u           (u),
    .v           (v),
    .t           (t),
    .det         (det)
  );

  // Return the operand credit once the test has read its buffer
  logic       credit;
  logic       credit_buffer;
  logic [1:0] in_use;

  assign credit = stage_valid[CREDIT_STEP / INTERVAL] && phase == 5'(CREDIT_STEP % INTERVAL);
  assign credit_buffer = stage_buffer[CREDIT_STEP / INTERVAL];

  always_ff @(posedge clk) begin
    if (reset) begin
      op_credit <= 1'b0;
      in_use <= '0;
    end else begin
      op_credit <= credit;
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (first_beat && write_pointer == 1'(buffer)) begin
          in_use[buffer] <= 1'b1;
        end else if (credit && credit_buffer == 1'(buffer)) begin
          in_use[buffer] <= 1'b0;
        end
      end
    end
  end

  // Result register
  logic finish;

  assign finish = stage_valid[NUM_STAGES-1] && phase == 5'(LAST_PHASE);

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      result_data <= {hit, det, t, v, u};
    end
  end

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Check the operand protocol
  logic first_beat_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_beat_before <= 1'b0;
    end else begin
      first_beat_before <= first_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!first_beat || !in_use[write_pointer]);
      assert (!second_beat || first_beat_before);
      assert (!first_beat_before || second_beat);
    end
  end

endmodule
