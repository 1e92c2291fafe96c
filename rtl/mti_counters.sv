// Event counters and counter handshake

module mti_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  events,

  input  logic        access_request,
  input  logic [2:0]  access_index,
  input  logic        access_clear,
  output logic        access_acknowledge,
  output logic [31:0] snapshot,
  output logic        link_ready
);

  localparam int COUNTERS = 8;
  localparam int SETTLE_CYCLES = 7;

  logic [7:0]  events_q;
  logic [31:0] counts [COUNTERS];
  logic        request_seen;
  logic        armed_q;
  logic        acknowledge_q;
  logic        capture;
  logic        clear;
  logic        snapshot_clock;
  logic [2:0]  settle_count_q;
  logic        link_ready_q;
  logic [31:0] snapshot_q;

  // Register the events to keep the port paths short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  // Hold off the handshake for a few cycles after reset, so that even a short
  // core reset is long enough for the hclk side to see
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count_q <= '0;
      link_ready_q <= 1'b0;
    end else begin
      if (settle_count_q != 3'(SETTLE_CYCLES)) begin
        settle_count_q <= settle_count_q + 1'b1;
      end
      link_ready_q <= (settle_count_q == 3'(SETTLE_CYCLES));
    end
  end

  assign link_ready = link_ready_q;

  // Synchronize the request, whose index and clear are held while it is high
  mti_sync request_sync (
    .clk      (clk),
    .data_in  (access_request),
    .data_out (request_seen)
  );

  // Answer a request only after it has been seen low since the reset, so
  // that a request abandoned by the reset is never answered
  assign capture = request_seen && armed_q && !acknowledge_q && link_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed_q <= 1'b1;
        acknowledge_q <= 1'b0;
      end else if (capture) begin
        acknowledge_q <= 1'b1;
      end
    end
  end

  assign access_acknowledge = acknowledge_q;

  // Hold the snapshot while the acknowledge is high
  mti_clock_gate snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_q <= counts[access_index];
  end

  assign snapshot = snapshot_q;

  // Count events, cleared by reset and by a clear request
  assign clear = !rst_n || (capture && access_clear);

  for (genvar index = 0; index < COUNTERS; index++) begin : counters
    logic        count_clock;
    logic [31:0] count_q;

    mti_clock_gate count_gate (
      .clk         (clk),
      .enable      (clear || events_q[index]),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (clear) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 1'b1;
      end
    end

    assign counts[index] = count_q;
  end

endmodule
