// Reset synchronizer for assertion and release, bypassed in test mode
module bqu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic stage1_q;
  logic stage2_q;

  // Both edges of the pin pass through the two flops, so the reset reaches the
  // logic as a plain synchronous signal with no asynchronous path.
  always_ff @(posedge clk) begin
    stage1_q <= !reset_n_in;
    stage2_q <= stage1_q;
  end

  // Scan tester drives the reset pin directly
  assign reset_out = test_mode ? !reset_n_in : stage2_q;

endmodule
