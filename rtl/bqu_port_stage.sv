// Register stage at a west stream port, placed at the pins. The beat is registered here and
// reaches the slice in the spine a cycle after its handshake, and the port's ready leaves from
// a register here, so the channel's wire lies between two registers both ways. The close after
// a beat that ends a pass or a query phase is decided here from the raw port inputs, because
// the phase control sees the beat two cycles after it was taken.
module bqu_port_stage #(
  parameter bit QUERY = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        close_next,

  // Port
  input  logic        port_valid,
  output logic        port_ready,
  input  logic [63:0] port_data,
  input  logic [4:0]  port_user,
  input  logic        port_last,

  // Beat to the slice in the spine
  output logic        beat_valid,
  output logic [69:0] beat,

  // Slice and phase control
  input  logic [2:0]  slice_fill,
  input  logic        slice_drain,
  input  logic        open_level,
  input  logic        scatter_phase,
  input  logic [3:0]  frame_number
);

  logic        valid_q;
  logic [69:0] beat_q;
  logic        ready_q;

  logic [2:0]  level;
  logic        room_taken;
  logic        room_idle;
  logic        allowed;
  (* keep *)
  logic        ready_idle;
  logic        ready_taken;
  (* keep *)
  logic        ready_pass;
  (* keep *)
  logic        ready_stop;
  (* keep *)
  logic        armed;
  logic        ready_next;

  assign port_ready = ready_q;

  // The port inputs arrive late, so they only select among candidates for the next values,
  // resets included, that are made from registers alone. The candidates are kept as nets so
  // that synthesis does not fold them back behind the port inputs.
  assign armed = ready_q && !reset;

  // Beat register
  always_ff @(posedge clk) begin
    valid_q <= port_valid && armed;
  end

  always_ff @(posedge clk) begin
    beat_q <= {port_last, port_user, port_data};
  end

  assign beat_valid = valid_q;
  assign beat       = beat_q;

  // Room in the slice. Its three registers fill in order (slice_fill is a thermometer). A beat
  // let in at the next edge lands there two edges from now, behind the beat held here and the
  // one taken at this edge, and only a drain already known at this edge is counted, so the
  // slice always has room for it.
  assign level      = slice_drain ? {1'b0, slice_fill[2:1]} : slice_fill;
  assign room_taken = valid_q ? !level[0] : !level[1];
  assign room_idle  = valid_q ? !level[1] : !level[2];

  // Ready candidates: no beat taken, a beat taken that keeps the port open, one that stops it
  assign ready_idle  = allowed && room_idle;
  assign ready_taken = allowed && room_taken;
  assign ready_pass  = ready_q ? ready_taken : ready_idle;
  assign ready_stop  = ready_q ? 1'b0 : ready_idle;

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

  // Close after a stopping beat
  if (QUERY) begin : g_query
    logic [3:0] frame_q;
    logic       shut_q;
    logic       mismatch;
    logic       ending;
    logic       ready_other;
    logic       ready_frame;
    (* keep *)
    logic       shut_keep;
    (* keep *)
    logic       shut_set;
    logic       shut_frame;

    always_ff @(posedge clk) begin
      frame_q <= frame_number;
    end

    // The frame's last centroid or its end marker shuts the port until the query phase is over
    assign allowed   = !reset && !close_next && open_level && !shut_q;
    assign shut_keep = !reset && open_level && shut_q;
    assign shut_set  = !reset && open_level && (shut_q || ready_q);

    assign mismatch = |(port_user[4:1] ^ frame_q);
    assign ending   = port_valid && (port_user[0] || port_last);

    assign ready_other = port_valid ? ready_pass : ready_idle;
    assign ready_frame = ending ? ready_stop : ready_other;
    assign ready_next  = mismatch ? ready_other : ready_frame;

    assign shut_frame = ending ? shut_set : shut_keep;

    always_ff @(posedge clk) begin
      shut_q <= mismatch ? shut_keep : shut_frame;
    end

    // A beat let in after the last one would still wait here or in the slice
    a_drained : assert property (@(posedge clk)
      disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !$sampled(reset_seen))
      $fell(open_level) |-> slice_fill == 3'b000 && !valid_q)
      else $error("query beat taken after the frame's last");
  end else begin : g_point
    logic       scatter_q;
    logic [1:0] hold_q;
    (* keep *)
    logic       ready_user1;
    (* keep *)
    logic       ready_user0;
    logic       ready_beat;
    (* keep *)
    logic       hold_user1;
    (* keep *)
    logic       hold_user0;
    logic       hold_beat;

    always_ff @(posedge clk) begin
      scatter_q <= scatter_phase;
    end

    // A beat that may end a pass (pts_tlast, or the other pass bit) closes the port for three
    // cycles. The binning judges it two edges after it was taken here, and its registered open
    // level arrives one edge after that, so no beat of a closed phase is let in.
    assign allowed = !reset && !close_next && open_level && hold_q == 2'b00;

    assign ready_user1 = scatter_q ? ready_pass : ready_stop;
    assign ready_user0 = scatter_q ? ready_stop : ready_pass;
    assign ready_beat  = port_last ? ready_stop : port_user[0] ? ready_user1 : ready_user0;
    assign ready_next  = port_valid ? ready_beat : ready_idle;

    assign hold_user1 = armed && !scatter_q;
    assign hold_user0 = armed && scatter_q;
    assign hold_beat  = port_last ? armed : port_user[0] ? hold_user1 : hold_user0;

    always_ff @(posedge clk) begin
      hold_q <= {hold_q[0] && !reset, port_valid && hold_beat};
    end

    // The hold is long enough only if the binning takes every beat from the slice the cycle
    // after it arrives there, in a phase that is still open
    a_straight : assert property (@(posedge clk)
      disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !$sampled(reset_seen))
      valid_q |=> slice_fill == 3'b001 && slice_drain)
      else $error("point beat not taken by the binning two cycles after the port");
  end

  // Ready, a single register at the pin. It also takes the synchronized reset beside the
  // logic's own reset register, so the port closes at the edge the logic enters reset.
  always_ff @(posedge clk) begin
    ready_q <= ready_next;
  end

endmodule
