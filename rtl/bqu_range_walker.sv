// Walks the non-empty rows of each query in beats of LANES consecutive slots.
// A beat starts at any slot, so a row of n slots takes ceil(n/LANES) beats, and the next row or
// the next query follows in the next cycle. A query starts only when the result queue has room
// for its longest list, which is reserved here and released by the result queue beat by beat.
module bqu_range_walker #(
  parameter int LANES        = 8,
  parameter int RESULT_DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,
  input  logic                   scan_en,

  input  logic [1:0]             reserve,
  input  logic [1:0]             release_count,

  input  logic                   head_valid,
  input  logic [47:0]            head_centroid,
  input  logic [15:0]            head_tag,
  input  logic                   head_error,
  input  logic [107:0]           head_start,
  input  logic [116:0]           head_length,
  input  logic [8:0]             head_nonempty,
  output logic                   pop,

  output logic                   beat_valid,
  output logic                   beat_first,
  output logic                   beat_last,
  output logic [11:0]            beat_slot,
  output logic [$clog2(LANES):0] beat_count,
  output logic [47:0]            beat_centroid,
  output logic [15:0]            beat_tag,
  output logic                   beat_error,
  output logic [1:0]             beat_reserve
);

  localparam int ROWS      = 9;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int CREDIT_W  = $clog2(RESULT_DEPTH + 1);

  logic [95:0]           rows_start;
  logic [103:0]          rows_length;
  logic [8:1]            pending;
  logic [12:0]           remaining;
  logic [CREDIT_W-1:0]   credits;

  logic                  row_more;
  logic                  query_end;
  logic [8:1]            pending_pick;
  logic [8:0]            head_pick;
  logic [11:0]           pending_start;
  logic [12:0]           pending_length;
  logic [11:0]           head_first_start;
  logic [12:0]           head_first_length;

  // Row selection. Row 0 is only ever the first row of a query, so the copy holds rows 1 to 8.
  assign pending_pick = pending & (~pending + 8'd1);
  assign head_pick    = head_nonempty & (~head_nonempty + 9'd1);

  always_comb begin
    pending_start     = '0;
    pending_length    = '0;
    head_first_start  = '0;
    head_first_length = '0;
    for (int r = 1; r < ROWS; r++) begin
      pending_start     = pending_start     | ({12{pending_pick[r]}} & rows_start[12*(r-1) +: 12]);
      pending_length    = pending_length    | ({13{pending_pick[r]}} & rows_length[13*(r-1) +: 13]);
    end
    for (int r = 0; r < ROWS; r++) begin
      head_first_start  = head_first_start  | ({12{head_pick[r]}}    & head_start[12*r +: 12]);
      head_first_length = head_first_length | ({13{head_pick[r]}}    & head_length[13*r +: 13]);
    end
  end

  // Beat sequencing
  assign row_more   = remaining > 13'(LANES);
  assign beat_last  = beat_valid && !row_more && pending == '0;
  assign query_end  = !beat_valid || beat_last;
  assign pop        = query_end && head_valid && credits >= CREDIT_W'(reserve);
  assign beat_count = row_more ? (LANE_BITS+1)'(LANES) : remaining[LANE_BITS:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      credits    <= CREDIT_W'(RESULT_DEPTH);
    end else begin
      if (query_end) begin
        beat_valid <= pop;
      end
      credits <= credits - (pop ? CREDIT_W'(reserve) : '0) + CREDIT_W'(release_count);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      beat_first <= 1'b1;
      beat_slot  <= head_first_start;
      remaining  <= head_first_length;
      pending    <= head_nonempty[8:1] & ~head_pick[8:1];
    end else if (beat_valid) begin
      beat_first <= 1'b0;
      if (row_more) begin
        beat_slot <= beat_slot + 12'(LANES);
        remaining <= remaining - 13'(LANES);
      end else begin
        beat_slot <= pending_start;
        remaining <= pending_length;
        pending   <= pending & ~pending_pick;
      end
    end
  end

  // Query copy
  logic query_clk;

  bqu_clock_gate u_query_gate (
    .clk      (clk),
    .enable   (pop),
    .scan_en  (scan_en),
    .gated_clk(query_clk)
  );

  always_ff @(posedge query_clk) begin
    rows_start    <= head_start[107:12];
    rows_length   <= head_length[116:13];
    beat_centroid <= head_centroid;
    beat_tag      <= head_tag;
    beat_error    <= head_error;
    beat_reserve  <= reserve;
  end

  // Assertions wait for the first reset. From a random start state the reset register can read
  // low before the pin's reset has reached it, while the other registers hold values that no
  // reset has set. The flag is read as sampled, since a disable condition otherwise sees the
  // new values of the edge that sets it. Test mode clears the flag, because shift and capture
  // leave registers in states that no functional run reaches, until the next reset.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (test_mode !== 1'b0)
      reset_seen <= 1'b0;
    else if (reset === 1'b1)
      reset_seen <= 1'b1;
  end

  a_credit_range : assert property (@(posedge clk)
    disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !$sampled(reset_seen))
    credits <= CREDIT_W'(RESULT_DEPTH))
    else $error("result reservation above the queue depth");

endmodule
