// Turns bank order into slot order: lane i gets the bank of slot start + i
module bqu_rotator #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [$clog2(LANES)-1:0] in_bank,
  input  logic [$clog2(LANES):0] in_count,
  input  logic [LANES*64-1:0]    bank_data,

  output logic [LANES-1:0]       lane_valid,
  output logic [LANES*64-1:0]    lane_data
);

  localparam int LANE_BITS = $clog2(LANES);

  logic [LANES*64-1:0] stage [LANE_BITS+1];
  logic [LANES-1:0]    valid_next;

  // Logarithmic rotate right by the start bank
  assign stage[0] = bank_data;

  for (genvar level = 0; level < LANE_BITS; level++) begin : g_level
    localparam int SHIFT = 64 * (1 << level);

    assign stage[level+1] = in_bank[level]
                          ? {stage[level][SHIFT-1:0], stage[level][LANES*64-1:SHIFT]}
                          : stage[level];
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      valid_next[i] = in_valid && in_count > (LANE_BITS+1)'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= valid_next;
    end
  end

  logic data_clk;

  bqu_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    lane_data <= stage[LANE_BITS];
  end

endmodule
