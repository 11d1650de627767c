// One distance lane: squared distance of a point to the centroid against the squared radius.
// Five stages: absolute differences, byte-wide partial products, whole squares, their sum, compare.
// The cross product of the two bytes is split at its middle so that no stage holds a full 8x8 array.
// The point's index travels alongside and leaves with the hit flag.
module bqu_distance_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [63:0] in_point,
  input  logic [47:0] centroid,
  input  logic [31:0] radius_sq,

  output logic        hit,
  output logic [15:0] index
);

  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        valid4;

  logic [15:0] magnitude1 [3];
  logic [15:0] index1;
  logic [14:0] high_sq2   [3];
  logic [14:0] low_sq2    [3];
  logic [11:0] cross_high2 [3];
  logic [11:0] cross_low2  [3];
  logic [15:0] index2;
  logic [30:0] square3    [3];
  logic [15:0] index3;
  logic [33:0] sum4;
  logic [15:0] index4;

  logic [15:0] magnitude  [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      hit    <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      hit    <= valid4 && sum4 <= {2'b00, radius_sq};
    end
  end

  // Stage 1: absolute differences per axis
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic [16:0] forward;
      logic [15:0] backward;
      forward      = {in_point[16*a+15], in_point[16*a +: 16]} - {centroid[16*a+15], centroid[16*a +: 16]};
      backward     = centroid[16*a +: 16] - in_point[16*a +: 16];
      magnitude[a] = forward[16] ? backward : forward[15:0];
    end
  end

  logic clk1;

  bqu_clock_gate u_gate1 (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(clk1)
  );

  always_ff @(posedge clk1) begin
    magnitude1 <= magnitude;
    index1     <= in_point[63:48];
  end

  // Stage 2: partial products of the bytes
  logic clk2;

  bqu_clock_gate u_gate2 (
    .clk      (clk),
    .enable   (valid1),
    .scan_en  (scan_en),
    .gated_clk(clk2)
  );

  // Bit 1 of a square is always zero and bit 0 equals the root's bit 0, so neither is taken
  // from the product
  always_ff @(posedge clk2) begin
    for (int a = 0; a < 3; a++) begin
      logic [15:0] high_square;
      logic [15:0] low_square;
      high_square  = magnitude1[a][15:8] * magnitude1[a][15:8];
      low_square   = magnitude1[a][7:0] * magnitude1[a][7:0];
      high_sq2[a] <= {14'(high_square >> 2), magnitude1[a][8]};
      low_sq2[a]  <= {14'(low_square >> 2), magnitude1[a][0]};
      cross_high2[a] <= magnitude1[a][15:8] * magnitude1[a][7:4];
      cross_low2[a]  <= magnitude1[a][15:8] * magnitude1[a][3:0];
    end
    index2 <= index1;
  end

  // Stage 3: whole squares
  logic clk3;

  bqu_clock_gate u_gate3 (
    .clk      (clk),
    .enable   (valid2),
    .scan_en  (scan_en),
    .gated_clk(clk3)
  );

  always_ff @(posedge clk3) begin
    for (int a = 0; a < 3; a++) begin
      logic [31:0] square;
      square      = {high_sq2[a][14:1], 1'b0, high_sq2[a][0], low_sq2[a][14:1], 1'b0, low_sq2[a][0]}
                  + {7'd0, cross_high2[a], 13'd0}
                  + {11'd0, cross_low2[a], 9'd0};
      square3[a] <= {30'(square >> 2), low_sq2[a][0]};
    end
    index3 <= index2;
  end

  // Stage 4: sum of squares
  logic clk4;

  bqu_clock_gate u_gate4 (
    .clk      (clk),
    .enable   (valid3),
    .scan_en  (scan_en),
    .gated_clk(clk4)
  );

  always_ff @(posedge clk4) begin
    sum4   <= {2'b00, square3[0][30:1], 1'b0, square3[0][0]}
            + {2'b00, square3[1][30:1], 1'b0, square3[1][0]}
            + {2'b00, square3[2][30:1], 1'b0, square3[2][0]};
    index4 <= index3;
  end

  // Stage 5: compare, index out
  logic clk5;

  bqu_clock_gate u_gate5 (
    .clk      (clk),
    .enable   (valid4),
    .scan_en  (scan_en),
    .gated_clk(clk5)
  );

  always_ff @(posedge clk5) begin
    index <= index4;
  end

endmodule
