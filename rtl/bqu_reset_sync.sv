// Reset synchronizer for assertion and release, bypassed in test mode
module bqu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic stage1_q;
  logic stage2_q;
  logic pin_reset;
  logic test_mode_n;

  // Both edges of the pin pass through the two flops, so the reset reaches the
  // logic as a plain synchronous signal with no asynchronous path.
  always_ff @(posedge clk) begin
    stage1_q <= !reset_n_in;
    stage2_q <= stage1_q;
  end

  // Scan tester drives the reset pin directly. The bypass is built from kit cells so that
  // synthesis can't fold it into the logic behind it, and case analysis on test_mode cuts
  // the raw pin at u_bypass in the functional modes.
  INVx1_ASAP7_75t_R u_pin_inv (
    .A(reset_n_in),
    .Y(pin_reset)
  );

  INVx1_ASAP7_75t_R u_mode_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(pin_reset),
    .A2(test_mode),
    .B1(stage2_q),
    .B2(test_mode_n),
    .Y (reset_out)
  );

endmodule
