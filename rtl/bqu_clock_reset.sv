// Clock roots, test-mode buffer and reset synchronizers
module bqu_clock_reset (
  input  logic clk_core_in,
  input  logic clk_ring_in,
  input  logic scan_clk,
  input  logic rst_core_n,
  input  logic rst_ring_n,
  input  logic test_mode_in,
  output logic clk_core,
  output logic clk_ring,
  output logic test_mode,
  output logic core_reset,
  output logic ring_reset
);

  BUFx2_ASAP7_75t_R u_test_mode_buf (
    .A(test_mode_in),
    .Y(test_mode)
  );

  bqu_clock_mux u_core_clock_mux (
    .clk_a  (clk_core_in),
    .clk_b  (scan_clk),
    .select (test_mode),
    .clk_out(clk_core)
  );

  bqu_clock_mux u_ring_clock_mux (
    .clk_a  (clk_ring_in),
    .clk_b  (scan_clk),
    .select (test_mode),
    .clk_out(clk_ring)
  );

  bqu_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .reset_n_in(rst_core_n),
    .test_mode (test_mode),
    .reset_out (core_reset)
  );

  bqu_reset_sync u_ring_reset_sync (
    .clk       (clk_ring),
    .reset_n_in(rst_ring_n),
    .test_mode (test_mode),
    .reset_out (ring_reset)
  );

endmodule
