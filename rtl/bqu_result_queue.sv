// Finished lists as result beats, one to three a list, all written in one cycle.
// Beats leave one a cycle while the registered ready is high. When nothing is stored, a new
// list's first beat leaves at once and only the rest are stored. Every beat sent, and every
// reserved beat that a short list did not need, is released back to the walker.
module bqu_result_queue #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic             list_done,
  input  logic [5:0]       list_count,
  input  logic [32*16-1:0] list_index,
  input  logic [15:0]      list_tag,
  input  logic             list_error,
  input  logic [1:0]       list_reserve,

  input  logic             send_enable,
  output logic             send,
  output logic [255:0]     head_data,
  output logic             head_last,

  output logic [1:0]       release_count
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  logic [255:0]         beat [3];
  logic [1:0]           beats;
  logic [256:0]         storage [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0]   write_end;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   stored_count;
  logic                 stored_any;
  logic                 bypass;
  logic [1:0]           stored_beats;

  // Beat format
  assign beat[0] = {list_index[14*16-1:0], 9'd0, list_error, list_count, list_tag};
  assign beat[1] = list_index[30*16-1:14*16];
  assign beat[2] = {224'd0, list_index[32*16-1:30*16]};
  assign beats   = (list_count <= 6'd14) ? 2'd1 : (list_count <= 6'd30) ? 2'd2 : 2'd3;

  // Bypass of an empty queue
  assign stored_any   = stored_count != '0;
  assign bypass       = list_done && !stored_any && send_enable;
  assign stored_beats = beats - 2'(bypass);
  assign send         = send_enable && (stored_any || list_done);

  // Pointers wrap at DEPTH, which need not be a power of two
  assign write_end = (POINTER_W+1)'(write_pointer) + (POINTER_W+1)'(stored_beats);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_count  <= '0;
      release_count <= '0;
    end else begin
      if (list_done) begin
        write_pointer <= POINTER_W'(int'(write_end) >= DEPTH ? int'(write_end) - DEPTH : int'(write_end));
      end
      if (send && !bypass) begin
        read_pointer <= int'(read_pointer) == DEPTH - 1 ? '0 : read_pointer + 1'b1;
      end
      stored_count  <= stored_count + (list_done ? COUNT_W'(stored_beats) : '0) - COUNT_W'(send && !bypass);
      release_count <= (list_done ? list_reserve - beats : 2'd0) + 2'(send);
    end
  end

  // Storage, up to three entries written together
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [POINTER_W-1:0] offset;
    logic [1:0]           index;
    logic                 write;
    logic                 entry_clk;
    logic [256:0]         entry_q;

    assign offset = POINTER_W'(e >= int'(write_pointer) ? e - int'(write_pointer) : e + DEPTH - int'(write_pointer));
    assign index  = offset[1:0] + 2'(bypass);
    assign write  = list_done && offset < POINTER_W'(stored_beats);

    bqu_clock_gate u_gate (
      .clk      (clk),
      .enable   (write),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {index == beats - 2'd1, index[1] ? beat[2] : index[0] ? beat[1] : beat[0]};
    end

    assign storage[e] = entry_q;
  end

  // Head entry. A pointer past the last entry selects entry 0, so the read holds no x.
  logic [256:0] stored_head;

  always_comb begin
    stored_head = storage[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (int'(read_pointer) == e) begin
        stored_head = storage[e];
      end
    end
  end

  assign head_data = stored_any ? stored_head[255:0] : beat[0];
  assign head_last = stored_any ? stored_head[256] : beats == 2'd1;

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

  a_no_overflow : assert property (@(posedge clk)
    disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !$sampled(reset_seen))
    !(list_done && 32'(stored_count) + 32'(stored_beats) > DEPTH))
    else $error("result queue overflow");

  a_reserve_covers_list : assert property (@(posedge clk)
    disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !$sampled(reset_seen))
    !(list_done && list_reserve < beats))
    else $error("list longer than its reservation");

endmodule
