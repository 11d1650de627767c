// Frame copy of K and the squared radius for the partitions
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
  logic [15:0] product_low;
  logic [15:0] product_high;
  logic        product_carry;
  logic [16:0] low_sum;
  logic [15:0] low_addend;
  logic [15:0] high_addend;
  logic [5:0]  k;

  // Shift-and-add square, accumulated in two 16-bit halves. The carry out of the low half
  // is registered and enters the high half a cycle later, so the square is complete 17
  // cycles after the frame start; the partitions first use it in the query phase, at least
  // the prefix phase of about 1,030 cycles later.
  assign low_addend  = multiplier[0] ? multiplicand[15:0] : 16'd0;
  assign high_addend = multiplier[0] ? multiplicand[31:16] : 16'd0;
  assign low_sum     = {1'b0, product_low} + {1'b0, low_addend};

  always_ff @(posedge clk) begin
    if (reset) begin
      multiplicand  <= '0;
      multiplier    <= '0;
      product_low   <= '0;
      product_high  <= '0;
      product_carry <= 1'b0;
    end else if (frame_start) begin
      multiplicand  <= {16'd0, cfg_radius};
      multiplier    <= cfg_radius;
      product_low   <= '0;
      product_high  <= '0;
      product_carry <= 1'b0;
    end else begin
      multiplicand  <= {multiplicand[30:0], 1'b0};
      multiplier    <= {1'b0, multiplier[15:1]};
      product_low   <= low_sum[15:0];
      product_carry <= low_sum[16];
      product_high  <= product_high + high_addend + 16'(product_carry);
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
      part_radius_sq[p] <= {product_high, product_low};
      part_k[p]         <= k;
    end
  end

endmodule
