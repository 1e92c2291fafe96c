// Two-flop synchronizer

module mti_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  // Resample the asynchronous input twice
  always_ff @(posedge clk) begin
    sync_stage1_q <= data_in;
    sync_stage2_q <= sync_stage1_q;
  end

  assign data_out = sync_stage2_q;

endmodule
