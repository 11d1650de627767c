// Result merge. Each partition's result beats land in a queue of their own, and the queues
// are read in the order queries were dealt (0, 1, 2, 3, 0, ...), a whole packet at a time,
// so results leave in query order. A packet is started only once all its beats are queued,
// because a partition can pause inside a packet and res_tvalid must not drop there.
// A queue holds only what the credit loop to its partition needs for one beat a cycle, five
// beats, and the slack for the query order stays in the partitions' own result queues.
module bqu_result_merge #(
  parameter int DEPTH = 5
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_mode,

  // Partition results, registered at the pins
  input  logic [3:0]        part_res_valid,
  input  logic [3:0][255:0] part_res_data,
  input  logic [3:0]        part_res_last,
  output logic [3:0]        part_res_ready,

  // Merged stream to the east slice
  output logic              out_valid,
  input  logic              out_ready,
  output logic [255:0]      out_data,
  output logic              out_last,
  output logic              out_user,

  output logic              result_done,
  output logic              empty
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [3:0]          pin_valid;
  logic [3:0][255:0]   pin_data;
  logic [3:0]          pin_last;

  logic [256:0]        storage [4][DEPTH];
  logic [3:0][PW-1:0]  write_pointer;
  logic [3:0][PW-1:0]  read_pointer;
  logic [3:0][CW-1:0]  count;
  logic [3:0][CW-1:0]  count_next;
  logic [3:0][CW-1:0]  received_next;
  logic [3:0]          ready_sent;
  logic [3:0]          pop;
  logic [3:0][CW-1:0]  packets;
  logic [3:0]          packet_start;

  logic [1:0]          turn;
  logic                restart;
  logic                in_packet;
  logic [256:0]        head;
  logic                available;
  logic                load;

  // Pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= part_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= part_res_data;
    pin_last <= part_res_last;
  end

  // Queues
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pop[p]           = load && turn == 2'(p);
      count_next[p]    = count[p] + CW'(pin_valid[p]) - CW'(pop[p]);
      received_next[p] = count_next[p] + CW'(part_res_valid[p]);
      packet_start[p]  = pop[p] && !in_packet;
    end
  end

  // Whole packets queued and not yet started, counted by their last beats
  always_ff @(posedge clk) begin
    if (reset) begin
      packets <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        packets[p] <= packets[p] + CW'(pin_valid[p] && pin_last[p]) - CW'(packet_start[p]);
      end
    end
  end

  // A ready reaches the partition's send a cycle after it leaves here, so the partition can
  // still send on this ready and on the one before it. Both count against the room, and the
  // new ready is raised only if its own beat fits as well.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      count          <= '0;
      part_res_ready <= '0;
      ready_sent     <= '0;
    end else begin
      ready_sent <= part_res_ready;
      for (int p = 0; p < 4; p++) begin
        count[p]          <= count_next[p];
        part_res_ready[p] <= int'(received_next[p]) + int'(part_res_ready[p]) + int'(ready_sent[p]) < DEPTH;
        if (pin_valid[p]) begin
          write_pointer[p] <= int'(write_pointer[p]) == DEPTH - 1 ? '0 : write_pointer[p] + 1'b1;
        end
        if (pop[p]) begin
          read_pointer[p] <= int'(read_pointer[p]) == DEPTH - 1 ? '0 : read_pointer[p] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (pin_valid[p] && int'(write_pointer[p]) == e) begin
          storage[p][e] <= {pin_last[p], pin_data[p]};
        end
      end
    end
  end

  // Head of the turn's queue, one AND-OR over every entry of the four queues. A pointer past
  // the last entry reads 0, so the read holds no x.
  always_comb begin
    head = '0;
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < DEPTH; e++) begin
        head |= {257{turn == 2'(p) && int'(read_pointer[p]) == e}} & storage[p][e];
      end
    end
  end

  // Packet order. The head beat leaves through a plain output register, loaded every
  // cycle, which keeps the wide queue read mux apart from the bus to the east slice and
  // gives that bus a cycle of its own across the channel. The beat can't be held there,
  // so a beat is sent only on the slice's ready, which allows for the one in flight.
  assign available = in_packet || packets[turn] != '0;
  assign load      = available && out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn      <= '0;
      restart   <= 1'b1;
      in_packet <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (load) begin
        restart   <= 1'b0;
        in_packet <= !head[256];
        if (head[256]) begin
          turn <= turn + 2'd1;
        end
      end
      out_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= head[255:0];
    out_last <= head[256];
    out_user <= restart;
  end

  assign result_done = load && head[256];
  assign empty       = count == '0 && pin_valid == '0 && !out_valid;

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

  // A queue never takes more beats than it holds
  for (genvar p = 0; p < 4; p++) begin : g_check
    a_no_overrun : assert property (@(posedge clk)
      disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !$sampled(reset_seen))
      int'(count[p]) + int'(pin_valid[p]) - int'(pop[p]) <= DEPTH)
      else $error("result queue %0d overrun", p);
  end

endmodule
