// Appends the hits of each beat, in lane order, to the query's list of up to K indices.
// The first stage packs a beat's hits to the front. The second writes them behind the
// list's count and saturates the count at K, the only loop in the datapath, kept to one
// adder and a compare. A query's first beat restarts the list and clears its unused fields.
module bqu_compactor #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [5:0]           k_limit,

  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [15:0]          in_tag,
  input  logic                 in_error,
  input  logic [1:0]           in_reserve,
  input  logic [LANES-1:0]     in_hit,
  input  logic [LANES*16-1:0]  in_index,

  output logic                 list_done,
  output logic [5:0]           list_count,
  output logic [32*16-1:0]     list_index,
  output logic [15:0]          list_tag,
  output logic                 list_error,
  output logic [1:0]           list_reserve
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int ENTRIES   = 32;

  logic [LANE_BITS:0]   position [LANES];
  logic [LANE_BITS:0]   total;
  logic [LANES*16-1:0]  packed_index;

  logic                 valid1;
  logic                 first1;
  logic                 last1;
  logic [15:0]          tag1;
  logic                 error1;
  logic [1:0]           reserve1;
  logic [LANE_BITS:0]   total1;
  logic [LANES*16-1:0]  packed1;
  logic [ENTRIES-1:0]   k_mask;

  // Stage 1: hit positions and packing
  always_comb begin
    logic [LANE_BITS:0] running;
    running = '0;
    for (int i = 0; i < LANES; i++) begin
      position[i] = running;
      running     = running + (LANE_BITS+1)'(in_hit[i]);
    end
    total = running;
  end

  always_comb begin
    packed_index = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int i = k; i < LANES; i++) begin
        if (in_hit[i] && position[i] == (LANE_BITS+1)'(k)) begin
          packed_index[16*k +: 16] = packed_index[16*k +: 16] | in_index[16*i +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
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
    first1   <= in_first;
    last1    <= in_last;
    tag1     <= in_tag;
    error1   <= in_error;
    reserve1 <= in_reserve;
    total1   <= total;
    packed1  <= packed_index;
  end

  // K as a mask of list entries, steady through the query phase
  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      k_mask[j] <= 6'(j) < k_limit;
    end
  end

  // Stage 2: append behind the count
  logic [5:0] base;
  logic [6:0] end_sum;
  logic [6:0] limit;

  assign base    = first1 ? 6'd0 : list_count;
  assign end_sum = {1'b0, base} + 7'(total1);
  assign limit   = {1'b0, k_limit};

  always_ff @(posedge clk) begin
    if (reset) begin
      list_done  <= 1'b0;
      list_count <= '0;
    end else begin
      list_done <= valid1 && last1;
      if (valid1) begin
        list_count <= (end_sum > limit) ? k_limit : end_sum[5:0];
      end
    end
  end

  logic list_clk;

  bqu_clock_gate u_list_gate (
    .clk      (clk),
    .enable   (valid1),
    .scan_en  (scan_en),
    .gated_clk(list_clk)
  );

  always_ff @(posedge list_clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      logic                 take;
      logic [LANE_BITS-1:0] select;
      take   = k_mask[j] && 6'(j) >= base && 7'(j) < end_sum;
      select = LANE_BITS'(j) - base[LANE_BITS-1:0];
      if (take) begin
        list_index[16*j +: 16] <= packed1[16*select +: 16];
      end else if (first1) begin
        list_index[16*j +: 16] <= 16'd0;
      end
    end
    list_tag     <= tag1;
    list_error   <= error1;
    list_reserve <= reserve1;
  end

endmodule
