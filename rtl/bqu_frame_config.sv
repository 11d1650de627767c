// Frame copy of K and the squared radius for the partitions. The square is formed by
// shift and add in 16 cycles after the frame start, long before the query phase uses it.
module bqu_frame_config (
  input  logic             clk,
  input  logic             reset,
  input  logic             frame_start,
  input  logic [15:0]      cfg_radius,
  input  logic [5:0]       cfg_k,

  output logic [3:0][31:0] part_radius_sq,
  output logic [3:0][5:0]  part_k
);

  logic [31:0] multiplicand;
  logic [15:0] multiplier;
  logic [31:0] product;
  logic [5:0]  k;

  // Shift-and-add square
  always_ff @(posedge clk) begin
    if (reset) begin
      multiplicand <= '0;
      multiplier   <= '0;
      product      <= '0;
    end else if (frame_start) begin
      multiplicand <= {16'd0, cfg_radius};
      multiplier   <= cfg_radius;
      product      <= '0;
    end else begin
      multiplicand <= {multiplicand[30:0], 1'b0};
      multiplier   <= {1'b0, multiplier[15:1]};
      if (multiplier[0]) begin
        product <= product + multiplicand;
      end
    end
  end

  // K of 0 is taken as 1 and values above 32 as 32
  always_ff @(posedge clk) begin
    if (reset) begin
      k <= 6'd32;
    end else if (frame_start) begin
      if (cfg_k == 6'd0) begin
        k <= 6'd1;
      end else if (cfg_k > 6'd32) begin
        k <= 6'd32;
      end else begin
        k <= cfg_k;
      end
    end
  end

  // Register copies at the partitions' pins
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      part_radius_sq[p] <= product;
      part_k[p]         <= k;
    end
  end

endmodule
