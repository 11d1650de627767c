// Register stage at the result port, placed at the east pins. The beats wait in two entries
// held by the result slice in the spine, and this stage keeps the read pointer with its select
// copies, the count of full entries and the valid flag, the only registers that res_tready
// reaches. The slice writes an entry only while the count shows a free one, so its enables
// never see res_tready.
module bqu_res_port #(
  parameter int WIDTH = 258
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             close_next,

  // Port
  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data,

  // Entries in the spine
  input  logic             beat_waiting,
  input  logic [WIDTH-1:0] entry0,
  input  logic [WIDTH-1:0] entry1,
  output logic [1:0]       count,
  output logic             read_pointer
);

  // The beat is {restart, last, data}. Each select copy serves a group of 32 bits.
  localparam int LAST   = WIDTH - 2;
  localparam int GROUP  = 32;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic              pointer_q;
  logic [1:0]        count_q;
  logic              valid_q;
  logic              closed_q;
  logic [GROUPS-1:0] select0_q;
  logic [GROUPS-1:0] select1_q;

  logic              shown;
  logic              write;
  (* keep *)
  logic [1:0]        count_kept;
  (* keep *)
  logic [1:0]        count_read;
  (* keep *)
  logic              valid_kept;
  (* keep *)
  logic              valid_read;
  (* keep *)
  logic              pointer_read;
  (* keep *)
  logic              pointer_kept;

  // Port gate. The copy takes the synchronized reset, so the port closes at the edge its
  // logic enters reset.
  always_ff @(posedge clk) begin
    closed_q <= close_next;
  end

  assign port_valid = valid_q && !closed_q;
  assign shown      = port_valid;

  // The slice writes an entry at this edge exactly when a beat waits and the count, as it
  // stood at the start of the cycle, shows a free entry. The same decision is made there.
  assign write = beat_waiting && count_q != 2'd2;

  // Candidates from registers, without and with a beat read now, kept as nets so that
  // res_tready only selects. The reset is folded in for the same reason.
  assign count_kept   = reset ? 2'd0 : count_q + 2'(write);
  assign count_read   = reset ? 2'd0 : count_q + 2'(write) - 2'(shown);
  assign valid_kept   = count_kept != 2'd0;
  assign valid_read   = count_read != 2'd0;
  assign pointer_kept = pointer_q && !reset;
  assign pointer_read = !reset && (pointer_q ^ shown);

  always_ff @(posedge clk) begin
    count_q   <= port_ready ? count_read : count_kept;
    valid_q   <= port_ready ? valid_read : valid_kept;
    pointer_q <= port_ready ? pointer_read : pointer_kept;
  end

  // Output select. The pointer is copied once per group in both polarities, so each copy
  // drives the selects of 32 bits and needs no deep buffer tree on the way to the pins.
  always_ff @(posedge clk) begin
    select1_q <= {GROUPS{port_ready ? pointer_read : pointer_kept}};
    select0_q <= {GROUPS{port_ready ? !pointer_read : !pointer_kept}};
  end

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      port_data[i] = (select0_q[i / GROUP] && entry0[i]) || (select1_q[i / GROUP] && entry1[i]);
    end
  end

  assign count        = count_q;
  assign read_pointer = pointer_q;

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

  // Count and flag in step, and never more than two entries full
  a_count : assert property (@(posedge clk)
    disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !$sampled(reset_seen))
    count_q != 2'd3 && valid_q == (count_q != 2'd0))
    else $error("result entry count out of range or out of step with the valid flag");

  // Select copies follow the pointer. The reset brings them in step, and the check starts
  // from there because a simulator may start every register at zero before the first reset.
  a_select_reset : assert property (@(posedge clk) disable iff (test_mode !== 1'b0)
    reset === 1'b1 |=> select1_q == {GROUPS{pointer_q}} && select0_q == {GROUPS{!pointer_q}})
    else $error("result select copies not in step with the read pointer after reset");

  a_select : assert property (@(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0)
    select1_q == {GROUPS{pointer_q}} && select0_q == {GROUPS{!pointer_q}}
    |=> select1_q == {GROUPS{pointer_q}} && select0_q == {GROUPS{!pointer_q}})
    else $error("result select copy out of step with the read pointer");

  // A beat offered and not taken stays, with its data
  a_hold : assert property (@(posedge clk)
    disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !$sampled(reset_seen))
    port_valid && !port_ready && !close_next |=> port_valid && $stable(port_data))
    else $error("result beat changed or withdrawn before it was taken");

  // A packet is sent without a gap
  a_packet : assert property (@(posedge clk)
    disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !$sampled(reset_seen))
    port_valid && port_ready && !port_data[LAST] && !close_next |=> port_valid)
    else $error("res_tvalid dropped inside a packet");

endmodule
