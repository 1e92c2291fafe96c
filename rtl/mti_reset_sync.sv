// Core reset synchronizer

module mti_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic reset_sync_stage1_q;
  logic reset_sync_stage2_q;

  // Use plain flops, because no ASAP7 scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    reset_sync_stage1_q <= rst_n;
    reset_sync_stage2_q <= reset_sync_stage1_q;
  end

  // Bypass in test mode so that the tester drives the reset directly
  assign rst_sync_n = test_mode ? rst_n : reset_sync_stage2_q;

endmodule
