// Full register slice for a valid/ready stream: an output register and a skid register,
// so that neither valid nor ready passes combinationally from one side to the other.
// The input ready is a register, ANDed with the open level that the phase control
// gives the port, registered here. The port side of the handshake is also closed by
// a local copy of the reset state. A port stage ahead of a staged slice can instead pace its
// beats by the fill flags. With OUTPUT_PAIR the slice fills two entries that a port stage at
// the pins reads, and never sees that port's ready.
module bqu_stream_slice #(
  parameter int WIDTH       = 64,
  parameter bit INPUT_STAGE = 1'b0,
  parameter bit OPEN_GATE   = 1'b1,
  parameter bit OUTPUT_PAIR = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             open_next,
  input  logic             close_next,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             port_ready,
  output logic             port_valid,
  output logic [2:0]       fill,
  output logic             empty,

  // Entries read by the port stage (OUTPUT_PAIR)
  input  logic [1:0]       pair_count,
  input  logic             pair_pointer,
  output logic             pair_waiting,
  output logic [WIDTH-1:0] pair_entry0,
  output logic [WIDTH-1:0] pair_entry1
);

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

  if (OUTPUT_PAIR) begin : g_pair
    // The beat from the staged input goes straight into a free entry, or waits in a two-beat
    // skid (head, then tail) while both entries are full. An entry counts as free only once
    // the port stage's count, a cycle old here, shows it read. That costs a cycle of the
    // loop, so the input ready allows for four beats: the entries, the skid, the beat in
    // flight and the one that the ready may still let in.
    logic             head_valid_q;
    logic [WIDTH-1:0] head_data_q;
    logic             tail_valid_q;
    logic [WIDTH-1:0] tail_data_q;
    logic [WIDTH-1:0] entry0_q;
    logic [WIDTH-1:0] entry1_q;
    logic             ready_q;

    logic             open_level;
    logic             write;
    logic             write_pointer;
    logic             push;
    logic             pop;
    logic             head_load;
    logic             head_valid_next;
    logic             tail_load;
    logic             tail_valid_next;
    logic [WIDTH-1:0] head_data_next;
    logic [WIDTH-1:0] entry_data;
    logic [2:0]       held;

    if (OPEN_GATE) begin : g_open
      logic open_q;

      always_ff @(posedge clk) begin
        open_q <= open_next;
      end

      assign open_level = open_q;
    end else begin : g_always_open
      assign open_level = 1'b1;
    end

    assign in_ready = ready_q && open_level;

    // Entry write, decided as the port stage decides it
    assign pair_waiting  = head_valid_q || in_valid;
    assign write         = pair_waiting && pair_count != 2'd2;
    assign write_pointer = pair_pointer ^ pair_count[0];
    assign entry_data    = head_valid_q ? head_data_q : in_data;

    // Skid
    assign pop  = write && head_valid_q;
    assign push = in_valid && (head_valid_q || !write);

    assign head_load       = pop ? tail_valid_q || push : !head_valid_q && push;
    assign head_valid_next = pop ? tail_valid_q || push : head_valid_q || push;
    assign head_data_next  = tail_valid_q ? tail_data_q : in_data;
    assign tail_load       = push && head_valid_q && (pop == tail_valid_q);
    assign tail_valid_next = pop ? tail_valid_q && push : tail_valid_q || (head_valid_q && push);

    // Ready, counting every beat that may still need a place
    assign held = 3'(pair_count) + 3'(head_valid_q) + 3'(tail_valid_q) + 3'(in_valid) + 3'(ready_q);

    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid_q <= 1'b0;
        tail_valid_q <= 1'b0;
        ready_q      <= 1'b0;
      end else begin
        head_valid_q <= head_valid_next;
        tail_valid_q <= tail_valid_next;
        ready_q      <= held <= 3'd3;
      end
    end

    // Data, behind clock gates
    logic head_clk;
    logic tail_clk;
    logic entry0_clk;
    logic entry1_clk;

    bqu_clock_gate u_head_gate (
      .clk      (clk),
      .enable   (head_load),
      .scan_en  (scan_en),
      .gated_clk(head_clk)
    );

    bqu_clock_gate u_tail_gate (
      .clk      (clk),
      .enable   (tail_load),
      .scan_en  (scan_en),
      .gated_clk(tail_clk)
    );

    bqu_clock_gate u_entry0_gate (
      .clk      (clk),
      .enable   (write && !write_pointer),
      .scan_en  (scan_en),
      .gated_clk(entry0_clk)
    );

    bqu_clock_gate u_entry1_gate (
      .clk      (clk),
      .enable   (write && write_pointer),
      .scan_en  (scan_en),
      .gated_clk(entry1_clk)
    );

    always_ff @(posedge head_clk) begin
      head_data_q <= head_data_next;
    end

    always_ff @(posedge tail_clk) begin
      tail_data_q <= in_data;
    end

    always_ff @(posedge entry0_clk) begin
      entry0_q <= entry_data;
    end

    always_ff @(posedge entry1_clk) begin
      entry1_q <= entry_data;
    end

    assign pair_entry0 = entry0_q;
    assign pair_entry1 = entry1_q;

    assign out_valid  = 1'b0;
    assign out_data   = '0;
    assign port_ready = 1'b0;
    assign port_valid = 1'b0;
    assign fill       = {tail_valid_q, head_valid_q, pair_count != 2'd0};
    assign empty      = !head_valid_q && !tail_valid_q && pair_count == 2'd0;

    // A staged beat always finds room
    a_skid_room : assert property (@(posedge clk)
      disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !$sampled(reset_seen))
      !(push && !pop && tail_valid_q))
      else $error("result beat arrived with both entries and the skid full");
  end else begin : g_skid
    assign pair_waiting = 1'b0;
    assign pair_entry0  = '0;
    assign pair_entry1  = '0;

    logic             main_valid_q;
    logic [WIDTH-1:0] main_data_q;
    logic             skid_valid_q;
    logic [WIDTH-1:0] skid_data_q;
    logic             ready_q;
    logic             closed_q;

    logic             accept;
    logic             main_free;
    logic             main_load;
    logic             main_valid_next;
    logic             skid_load;
    logic [WIDTH-1:0] skid_data_next;
    logic             skid_valid_next;
    logic             ready_next;
    logic             spare_empty;
    logic             open_level;

    // Open level, a copy next to the port of the phase control's register
    if (OPEN_GATE) begin : g_open
      logic open_q;

      always_ff @(posedge clk) begin
        open_q <= open_next;
      end

      assign open_level = open_q;
    end else begin : g_always_open
      assign open_level = 1'b1;
    end

    assign in_ready        = ready_q && open_level;
    assign main_free       = !main_valid_q || out_ready;
    assign main_load       = main_free && (skid_valid_q || accept);
    assign main_valid_next = main_free ? (skid_valid_q || accept) : 1'b1;

    if (INPUT_STAGE) begin : g_staged
      // The input comes through a plain register, so a beat arrives a cycle after the ready
      // that let it in and can't be refused. A spare register behind the skid holds it, and
      // ready stays high while the beat in flight and one more both fit, which keeps the
      // full rate while the output streams.
      logic             spare_valid_q;
      logic [WIDTH-1:0] spare_data_q;
      logic             spare_load;
      logic             spare_valid_next;

      assign accept = in_valid;

      assign skid_load = main_free ? skid_valid_q && (spare_valid_q || accept)
                                   : !skid_valid_q && accept;
      // A valid spare implies a valid skid, which loads only when the output frees, so the
      // select needs no output ready and the port's ready stays off the 258 data selects
      assign skid_data_next  = spare_valid_q ? spare_data_q : in_data;
      assign skid_valid_next = main_free ? skid_valid_q && (spare_valid_q || accept)
                                         : skid_valid_q || accept;

      assign spare_load       = accept && skid_valid_q && (main_free == spare_valid_q);
      assign spare_valid_next = main_free ? skid_valid_q && spare_valid_q && accept
                                          : spare_valid_q || (skid_valid_q && accept);
      assign spare_empty      = !spare_valid_q;

      assign ready_next = in_ready ? !skid_valid_next : !spare_valid_next;

      always_ff @(posedge clk) begin
        if (reset) begin
          spare_valid_q <= 1'b0;
        end else begin
          spare_valid_q <= spare_valid_next;
        end
      end

      logic spare_clk;

      bqu_clock_gate u_spare_gate (
        .clk      (clk),
        .enable   (spare_load),
        .scan_en  (scan_en),
        .gated_clk(spare_clk)
      );

      always_ff @(posedge spare_clk) begin
        spare_data_q <= in_data;
      end

      // A staged beat always finds room
      a_room : assert property (@(posedge clk)
        disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !$sampled(reset_seen))
        !(in_valid && !main_free && spare_valid_q))
        else $error("staged beat arrived with every slice register full");
    end else begin : g_direct
      assign accept          = in_valid && in_ready;
      assign skid_load       = !main_free && accept;
      assign skid_data_next  = in_data;
      assign skid_valid_next = main_free ? 1'b0 : (skid_valid_q || accept);
      assign spare_empty     = 1'b1;
      assign ready_next      = !skid_valid_next;
    end

    // Valid flags and ready
    always_ff @(posedge clk) begin
      if (reset) begin
        main_valid_q <= 1'b0;
        skid_valid_q <= 1'b0;
        ready_q      <= 1'b0;
      end else begin
        main_valid_q <= main_valid_next;
        skid_valid_q <= skid_valid_next;
        ready_q      <= ready_next;
      end
    end

    // Port gate. The copy takes the synchronized reset, so the port closes at the edge its
    // logic enters reset, and the port's own flop drives only this gate.
    always_ff @(posedge clk) begin
      closed_q <= close_next;
    end

    assign port_ready = in_ready && !closed_q;
    assign port_valid = main_valid_q && !closed_q;

    // Data, behind clock gates so that the output ready reaches two gate enables and not
    // every data register's enable
    logic main_clk;
    logic skid_clk;

    bqu_clock_gate u_main_gate (
      .clk      (clk),
      .enable   (main_load),
      .scan_en  (scan_en),
      .gated_clk(main_clk)
    );

    bqu_clock_gate u_skid_gate (
      .clk      (clk),
      .enable   (skid_load),
      .scan_en  (scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge main_clk) begin
      main_data_q <= skid_valid_q ? skid_data_q : in_data;
    end

    always_ff @(posedge skid_clk) begin
      skid_data_q <= skid_data_next;
    end

    assign out_valid = main_valid_q;
    assign out_data  = main_data_q;
    assign fill      = {!spare_empty, skid_valid_q, main_valid_q};
    assign empty     = !main_valid_q && !skid_valid_q && spare_empty;

  end

endmodule
