// Partition query FIFO with a registered head.
// On the way in, every row's start and end slots become a length and a non-empty flag, registered
// once, so the walker only picks rows. The head register takes the oldest stored entry, or the
// prepared query directly when nothing is stored. The room output follows the flow-control rule of the query port: it is
// high only while at least six more queries fit than have been received.
module bqu_query_queue #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [298:0] in_data,
  output logic         room,

  output logic         head_valid,
  output logic [47:0]  head_centroid,
  output logic [15:0]  head_tag,
  output logic         head_error,
  output logic [107:0] head_start,
  output logic [116:0] head_length,
  output logic [8:0]   head_nonempty,
  input  logic         pop
);

  localparam int ROWS        = 9;
  localparam int ENTRY_WIDTH = 48 + 16 + 1 + 108 + 117 + 9;
  localparam int POINTER_W   = $clog2(DEPTH);
  localparam int COUNT_W     = $clog2(DEPTH + 1);
  localparam int ROOM_BEATS  = 6;

  logic [ENTRY_WIDTH-1:0] in_entry;
  logic                   prepared_valid;
  logic [ENTRY_WIDTH-1:0] prepared;
  logic [107:0]           in_start;
  logic [116:0]           in_length;
  logic [8:0]             in_nonempty;

  logic [ENTRY_WIDTH-1:0] storage [DEPTH];
  logic [ENTRY_WIDTH-1:0] head;
  logic [POINTER_W-1:0]   write_pointer;
  logic [POINTER_W-1:0]   read_pointer;
  logic [COUNT_W-1:0]     stored_count;

  logic                   head_free;
  logic                   stored_any;
  logic                   head_load;
  logic                   from_storage;
  logic                   bypass;
  logic                   store_write;
  logic [COUNT_W:0]       received;

  // Row lengths
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic [13:0] difference;
      difference              = {1'b0, in_data[78 + 26*r +: 13]} - {1'b0, in_data[65 + 26*r +: 13]};
      in_nonempty[r]          = !difference[13] && (difference[12:0] != 13'd0);
      in_length[13*r +: 13]   = difference[12:0];
      in_start[12*r +: 12]    = in_data[65 + 26*r +: 12];
    end
  end

  assign in_entry = {in_nonempty, in_length, in_start, in_data[64], in_data[63:48], in_data[47:0]};

  // Prepared query register
  logic prepared_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      prepared_valid <= 1'b0;
    end else begin
      prepared_valid <= in_valid;
    end
  end

  bqu_clock_gate u_prepared_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(prepared_clk)
  );

  always_ff @(posedge prepared_clk) begin
    prepared <= in_entry;
  end

  // Flow control
  assign head_free    = !head_valid || pop;
  assign stored_any   = stored_count != '0;
  assign from_storage = head_free && stored_any;
  assign bypass       = head_free && !stored_any && prepared_valid;
  assign head_load    = from_storage || bypass;
  assign store_write  = prepared_valid && !bypass;
  assign received     = (COUNT_W+1)'(stored_count) + (COUNT_W+1)'(head_valid)
                      + (COUNT_W+1)'(prepared_valid) + (COUNT_W+1)'(in_valid);
  assign room         = (COUNT_W+1)'(DEPTH + 1) - received >= (COUNT_W+1)'(ROOM_BEATS);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid    <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_count  <= '0;
    end else begin
      if (head_free) begin
        head_valid <= stored_any || prepared_valid;
      end
      if (store_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (from_storage) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored_count <= stored_count + COUNT_W'(store_write) - COUNT_W'(from_storage);
    end
  end

  // Storage, one clock gate an entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_q;

    bqu_clock_gate u_gate (
      .clk      (clk),
      .enable   (prepared_valid && write_pointer == POINTER_W'(e)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= prepared;
    end

    assign storage[e] = entry_q;
  end

  // Head register
  logic head_clk;

  bqu_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= stored_any ? storage[read_pointer] : prepared;
  end

  assign head_centroid = head[47:0];
  assign head_tag      = head[63:48];
  assign head_error    = head[64];
  assign head_start    = head[65 +: 108];
  assign head_length   = head[173 +: 117];
  assign head_nonempty = head[290 +: 9];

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

  // A query that finds the storage full is lost.
  a_no_overflow : assert property (@(posedge clk)
    disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !$sampled(reset_seen))
    !(store_write && stored_count == COUNT_W'(DEPTH) && !from_storage))
    else $error("query queue overflow");

endmodule
