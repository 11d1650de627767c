// Query dispatcher. Each centroid gets its cell, then the 18 offset reads of its nine rows
// in three read cycles, one dy group a cycle (the table interleave puts the six reads of a
// group on six different macros). The row ranges are resolved into an entry of a three-deep
// queue, and entries are dealt one a beat to partitions 0, 1, 2, 3, 0, ... under the
// partitions' flow control. The unit also decides when the query phase is over. Register
// groups without a reset are clocked through gates of their own, enabled by each group's own
// load condition and throughout the core reset.
module bqu_dispatch (
  input  logic              clk,
  input  logic              reset,
  input  logic              core_reset,
  input  logic              scan_en,

  // Centroid stream from the west slice
  input  logic              qry_valid,
  output logic              qry_ready,
  input  logic [63:0]       qry_data,
  input  logic [4:0]        qry_user,
  input  logic              qry_last,

  // Frame state
  input  logic              query_phase,
  input  logic [3:0]        frame_number,
  input  logic              frame_error,
  input  logic [15:0]       frame_origin_x,
  input  logic [15:0]       frame_origin_y,
  input  logic [15:0]       frame_origin_z,
  input  logic [3:0]        frame_cell_shift,
  output logic              query_done,

  // Table read port
  output logic [7:0]        table_ren,
  output logic [7:0][6:0]   table_raddr,
  input  logic [7:0][63:0]  table_rdata,
  output logic              table_load,

  // Partition queries, registered at the pins
  output logic [3:0]        part_qry_valid,
  output logic [3:0][298:0] part_qry_data,
  input  logic [3:0]        part_qry_ready,

  // Results leaving the unit
  input  logic              result_done,
  input  logic              results_empty
);

  localparam int ENTRIES = 3;

  // Gated clocks of the register groups
  logic                    cell_clk;
  logic                    plan_clk;
  logic                    r1_clk;
  logic                    r2_clk;
  logic                    r3_clk;
  logic                    s_clk;
  logic [ENTRIES-1:0]      data_clk;
  logic [ENTRIES-1:0][2:0] rows_clk;
  logic [3:0]              deal_clk;

  // Input classification
  logic        frame_match;
  logic        end_marker;
  logic        centroid;
  logic        take;
  logic        last_seen;
  logic [7:0]  outstanding;

  // Stage I: centroid as taken
  logic        i_valid;
  logic [63:0] i_data;
  logic        i_free;
  logic        i_release;

  // Stage C: centroid cell
  logic [16:0] i_diff_x;
  logic [16:0] i_diff_y;
  logic [16:0] i_diff_z;
  logic        c_valid;
  logic [63:0] c_data;
  logic [3:0]  c_cell_x;
  logic [3:0]  c_cell_y;
  logic [3:0]  c_cell_z;
  logic [3:0]  cell_x;
  logic [3:0]  cell_y;
  logic [3:0]  cell_z;
  logic [3:0]  cell_shift;
  logic        c_release;

  // Row plan, combinational from stage C
  logic [8:0]      plan_row_valid;
  logic [8:0]      plan_start_needed;
  logic [8:0][2:0] plan_start_macro;
  logic [8:0][6:0] plan_start_addr;
  logic [8:0][1:0] plan_start_field;
  logic [8:0][2:0] plan_end_macro;
  logic [8:0][6:0] plan_end_addr;
  logic [8:0][1:0] plan_end_field;

  // Stage P: plan held through the three read cycles
  logic            p_valid;
  logic [1:0]      p_group;
  logic [1:0]      p_entry;
  logic [63:0]     p_data;
  logic [8:0]      p_row_valid;
  logic [8:0]      p_start_needed;
  logic [8:0][2:0] p_start_macro;
  logic [8:0][6:0] p_start_addr;
  logic [8:0][1:0] p_start_field;
  logic [8:0][2:0] p_end_macro;
  logic [8:0][6:0] p_end_addr;
  logic [8:0][1:0] p_end_field;
  logic            p_issue;
  logic            p_release;
  logic            p_load;
  logic [1:0]      issue_entry;

  // Rows of the current group, one for each dz
  logic [2:0]      group_row_valid;
  logic [2:0]      group_start_needed;
  logic [2:0][2:0] group_start_macro;
  logic [2:0][6:0] group_start_addr;
  logic [2:0][1:0] group_start_field;
  logic [2:0][2:0] group_end_macro;
  logic [2:0][6:0] group_end_addr;
  logic [2:0][1:0] group_end_field;

  // Read requests of the current group: index 2j + 0 is the start read of row dz = j - 1,
  // 2j + 1 its end read
  logic [5:0]      request_valid;
  logic [5:0][2:0] request_macro;
  logic [5:0][6:0] request_addr;
  logic [5:0][1:0] request_field;
  logic [7:0]      ren_next;
  logic [7:0][6:0] raddr_next;

  // Read metadata, aligned with the registered table word two cycles later
  logic            r1_valid;
  logic [1:0]      r1_group;
  logic [1:0]      r1_entry;
  logic [2:0]      r1_row_valid;
  logic [2:0]      r1_start_needed;
  logic [5:0][2:0] r1_macro;
  logic [5:0][1:0] r1_field;
  logic            r2_valid;
  logic [1:0]      r2_group;
  logic [1:0]      r2_entry;
  logic [2:0]      r2_row_valid;
  logic [2:0]      r2_start_needed;
  logic [5:0][2:0] r2_macro;
  logic [5:0][1:0] r2_field;
  logic            r3_valid;
  logic [1:0]      r3_group;
  logic [1:0]      r3_entry;
  logic [2:0]      r3_row_valid;
  logic [2:0]      r3_start_needed;
  logic [5:0][2:0] r3_macro;
  logic [5:0][1:0] r3_field;

  // Stage S: selected offsets
  logic             s_valid;
  logic [1:0]       s_group;
  logic [1:0]       s_entry;
  logic [2:0]       s_row_valid;
  logic [2:0]       s_start_needed;
  logic [5:0][15:0] s_offset;
  logic [2:0][12:0] resolved_start;
  logic [2:0][12:0] resolved_end;

  // Queue of resolved queries
  logic [ENTRIES-1:0]      entry_complete;
  logic [ENTRIES-1:0][63:0]       entry_data;
  logic [ENTRIES-1:0][8:0][25:0] entry_rows;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [1:0]              entries_used;
  logic                    credit;
  logic                    allocate;
  logic                    head_complete;
  logic [63:0]             head_data;
  logic [8:0][25:0]        head_rows;

  // Deal
  logic [1:0]              deal_target;
  logic [3:0]              ready_copy;
  logic                    deal;

  // Input classification
  assign frame_match = qry_user[4:1] == frame_number;
  assign end_marker  = qry_user[0];
  assign centroid    = frame_match && !end_marker;
  assign qry_ready   = query_phase && !last_seen && (i_free || !centroid);
  assign take        = qry_valid && qry_ready;

  // The port stage closes the port at the edge that takes the frame's last beat. The slice
  // and the port stage can still hold centroids of the frame at that point, so the dispatcher
  // keeps reading until its own copy of the last beat arrives.
  always_ff @(posedge clk) begin
    if (reset || !query_phase) begin
      last_seen <= 1'b0;
    end else if (take && frame_match && (end_marker || qry_last)) begin
      last_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 8'(take && centroid) - 8'(result_done);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      query_done <= 1'b0;
    end else begin
      query_done <= query_phase && last_seen && outstanding == '0 && results_empty;
    end
  end

  // Stage I
  assign i_release = i_valid && (!c_valid || c_release);
  assign i_free    = !i_valid || i_release;

  always_ff @(posedge clk) begin
    if (reset) begin
      i_valid <= 1'b0;
    end else if (take && centroid) begin
      i_valid <= 1'b1;
    end else if (i_release) begin
      i_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && centroid) begin
      i_data <= qry_data;
    end
  end

  // Stage C, with a local copy of the frame's cell size. The distances to the origin are
  // formed here rather than before stage I, where the centroid arrives from the west slice
  // across the channel and its take enable already fills the cycle.
  always_ff @(posedge clk) begin
    cell_shift <= frame_cell_shift;
  end

  assign i_diff_x = {i_data[15], i_data[15:0]} - {frame_origin_x[15], frame_origin_x};
  assign i_diff_y = {i_data[31], i_data[31:16]} - {frame_origin_y[15], frame_origin_y};
  assign i_diff_z = {i_data[47], i_data[47:32]} - {frame_origin_z[15], frame_origin_z};

  bqu_axis_cell u_cell_x (
    .difference(i_diff_x),
    .cell_shift(cell_shift),
    .index     (cell_x)
  );

  bqu_axis_cell u_cell_y (
    .difference(i_diff_y),
    .cell_shift(cell_shift),
    .index     (cell_y)
  );

  bqu_axis_cell u_cell_z (
    .difference(i_diff_z),
    .cell_shift(cell_shift),
    .index     (cell_z)
  );

  assign c_release = c_valid && p_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
    end else if (i_release) begin
      c_valid <= 1'b1;
    end else if (c_release) begin
      c_valid <= 1'b0;
    end
  end

  bqu_clock_gate u_cell_gate (
    .clk      (clk),
    .enable   (i_release || core_reset),
    .scan_en  (scan_en),
    .gated_clk(cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    c_data   <= i_data;
    c_cell_x <= cell_x;
    c_cell_y <= cell_y;
    c_cell_z <= cell_z;
  end

  // Row plan. Row r = 3 (dz + 1) + (dy + 1) covers x from cx - 1 to cx + 1 cut to the grid.
  // Its start is the end of the cell before its first cell, which for x = 0 lies at the
  // end of the previous y row, or of the previous z plane.
  always_comb begin
    logic [4:0]  row_y;
    logic [4:0]  row_z;
    logic [3:0]  last_x;
    logic [11:0] start_cell;
    logic [11:0] end_cell;
    logic [9:0]  start_word;
    logic [9:0]  end_word;

    last_x  = c_cell_x == 4'd15 ? 4'd15 : c_cell_x + 4'd1;

    for (int dz = 0; dz < 3; dz++) begin
      for (int dy = 0; dy < 3; dy++) begin
        row_y = {1'b0, c_cell_y} + 5'(dy) - 5'd1;
        row_z = {1'b0, c_cell_z} + 5'(dz) - 5'd1;

        plan_row_valid[3 * dz + dy] = !row_y[4] && !row_z[4];

        if (c_cell_x >= 4'd2) begin
          start_cell = {row_z[3:0], row_y[3:0], c_cell_x - 4'd2};
          plan_start_needed[3 * dz + dy] = 1'b1;
        end else if (row_y[3:0] != 4'd0) begin
          start_cell = {row_z[3:0], row_y[3:0] - 4'd1, 4'd15};
          plan_start_needed[3 * dz + dy] = 1'b1;
        end else begin
          start_cell = {row_z[3:0] - 4'd1, 4'd15, 4'd15};
          plan_start_needed[3 * dz + dy] = row_z[3:0] != 4'd0;
        end
        end_cell = {row_z[3:0], row_y[3:0], last_x};

        start_word = start_cell[11:2];
        end_word   = end_cell[11:2];
        plan_start_macro[3 * dz + dy] = start_word[2:0] + {start_word[7:6], 1'b0};
        plan_start_addr[3 * dz + dy]  = start_word[9:3];
        plan_start_field[3 * dz + dy] = start_cell[1:0];
        plan_end_macro[3 * dz + dy]   = end_word[2:0] + {end_word[7:6], 1'b0};
        plan_end_addr[3 * dz + dy]    = end_word[9:3];
        plan_end_field[3 * dz + dy]   = end_cell[1:0];
      end
    end
  end

  // Stage P
  assign credit    = entries_used != 2'(ENTRIES);
  assign p_issue   = p_valid && (p_group != 2'd0 || credit);
  assign p_release = p_issue && p_group == 2'd2;
  assign p_load    = c_valid && (!p_valid || p_release);
  assign allocate  = p_issue && p_group == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid <= 1'b0;
      p_group <= 2'd0;
    end else begin
      if (p_load) begin
        p_valid <= 1'b1;
      end else if (p_release) begin
        p_valid <= 1'b0;
      end
      if (p_release) begin
        p_group <= 2'd0;
      end else if (p_issue) begin
        p_group <= p_group + 2'd1;
      end
    end
  end

  bqu_clock_gate u_plan_gate (
    .clk      (clk),
    .enable   (p_load || core_reset),
    .scan_en  (scan_en),
    .gated_clk(plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    p_data         <= c_data;
    p_row_valid    <= plan_row_valid;
    p_start_needed <= plan_start_needed;
    p_start_macro  <= plan_start_macro;
    p_start_addr   <= plan_start_addr;
    p_start_field  <= plan_start_field;
    p_end_macro    <= plan_end_macro;
    p_end_addr     <= plan_end_addr;
    p_end_field    <= plan_end_field;
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      p_entry <= write_pointer;
    end
  end

  assign issue_entry = p_group == 2'd0 ? write_pointer : p_entry;

  // Read requests of group p_group (dy = p_group - 1). The group counter never holds 3. Its
  // high bit alone selects group 2, so that a counter at 3 reads group 2 and every read of the
  // plan stays inside its nine rows.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      if (p_group[1]) begin
        group_row_valid[j]    = p_row_valid[3 * j + 2];
        group_start_needed[j] = p_start_needed[3 * j + 2];
        group_start_macro[j]  = p_start_macro[3 * j + 2];
        group_start_addr[j]   = p_start_addr[3 * j + 2];
        group_start_field[j]  = p_start_field[3 * j + 2];
        group_end_macro[j]    = p_end_macro[3 * j + 2];
        group_end_addr[j]     = p_end_addr[3 * j + 2];
        group_end_field[j]    = p_end_field[3 * j + 2];
      end else begin
        group_row_valid[j]    = p_row_valid[3 * j + int'(p_group[0])];
        group_start_needed[j] = p_start_needed[3 * j + int'(p_group[0])];
        group_start_macro[j]  = p_start_macro[3 * j + int'(p_group[0])];
        group_start_addr[j]   = p_start_addr[3 * j + int'(p_group[0])];
        group_start_field[j]  = p_start_field[3 * j + int'(p_group[0])];
        group_end_macro[j]    = p_end_macro[3 * j + int'(p_group[0])];
        group_end_addr[j]     = p_end_addr[3 * j + int'(p_group[0])];
        group_end_field[j]    = p_end_field[3 * j + int'(p_group[0])];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      request_valid[2 * j]     = group_row_valid[j] && group_start_needed[j];
      request_macro[2 * j]     = group_start_macro[j];
      request_addr[2 * j]      = group_start_addr[j];
      request_field[2 * j]     = group_start_field[j];
      request_valid[2 * j + 1] = group_row_valid[j];
      request_macro[2 * j + 1] = group_end_macro[j];
      request_addr[2 * j + 1]  = group_end_addr[j];
      request_field[2 * j + 1] = group_end_field[j];
    end
  end

  // Two requests on one macro in a group always name the same word, so an OR merges them.
  always_comb begin
    ren_next   = '0;
    raddr_next = '0;
    for (int m = 0; m < 8; m++) begin
      for (int k = 0; k < 6; k++) begin
        if (request_valid[k] && request_macro[k] == 3'(m)) begin
          ren_next[m]   = 1'b1;
          raddr_next[m] = raddr_next[m] | request_addr[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_ren <= '0;
    end else begin
      table_ren <= p_issue ? ren_next : '0;
    end
  end

  // Read addresses and the read metadata, loaded with each read issued and passed on with it
  bqu_clock_gate u_r1_gate (
    .clk      (clk),
    .enable   (p_issue || core_reset),
    .scan_en  (scan_en),
    .gated_clk(r1_clk)
  );

  bqu_clock_gate u_r2_gate (
    .clk      (clk),
    .enable   (r1_valid || core_reset),
    .scan_en  (scan_en),
    .gated_clk(r2_clk)
  );

  bqu_clock_gate u_r3_gate (
    .clk      (clk),
    .enable   (r2_valid || core_reset),
    .scan_en  (scan_en),
    .gated_clk(r3_clk)
  );

  bqu_clock_gate u_s_gate (
    .clk      (clk),
    .enable   (r3_valid || core_reset),
    .scan_en  (scan_en),
    .gated_clk(s_clk)
  );

  always_ff @(posedge r1_clk) begin
    table_raddr <= raddr_next;
  end

  // The words read at the edge that set r2_valid are loaded into the table's output register
  // at the next
  assign table_load = r2_valid;

  // Read metadata pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      s_valid  <= 1'b0;
    end else begin
      r1_valid <= p_issue;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      s_valid  <= r3_valid;
    end
  end

  always_ff @(posedge r1_clk) begin
    r1_group <= p_group;
    r1_entry <= issue_entry;
    r1_row_valid    <= group_row_valid;
    r1_start_needed <= group_start_needed;
    r1_macro        <= request_macro;
    r1_field        <= request_field;
  end

  always_ff @(posedge r2_clk) begin
    r2_group        <= r1_group;
    r2_entry        <= r1_entry;
    r2_row_valid    <= r1_row_valid;
    r2_start_needed <= r1_start_needed;
    r2_macro        <= r1_macro;
    r2_field        <= r1_field;
  end

  always_ff @(posedge r3_clk) begin
    r3_group        <= r2_group;
    r3_entry        <= r2_entry;
    r3_row_valid    <= r2_row_valid;
    r3_start_needed <= r2_start_needed;
    r3_macro        <= r2_macro;
    r3_field        <= r2_field;
  end

  // Stage S: offsets out of the registered table words
  always_ff @(posedge s_clk) begin
    logic [63:0] word;
    s_group        <= r3_group;
    s_entry        <= r3_entry;
    s_row_valid    <= r3_row_valid;
    s_start_needed <= r3_start_needed;
    for (int k = 0; k < 6; k++) begin
      word        = table_rdata[r3_macro[k]];
      s_offset[k] <= word[16 * r3_field[k] +: 16];
    end
  end

  // Range resolution: bounds limited to 4,096 at full width, empty when end <= start.
  // Every row of a frame with the error flag is sent empty, because pass 2 may have left
  // slots of its ranges unwritten. Its results then carry a count of 0, which the error
  // flag allows.
  always_comb begin
    logic [15:0] start_value;
    logic [15:0] end_value;
    for (int j = 0; j < 3; j++) begin
      start_value = s_start_needed[j] ? s_offset[2 * j] : 16'd0;
      end_value   = s_offset[2 * j + 1];
      if (start_value > 16'd4096) begin
        start_value = 16'd4096;
      end
      if (end_value > 16'd4096) begin
        end_value = 16'd4096;
      end
      if (!s_row_valid[j] || frame_error || end_value <= start_value) begin
        resolved_start[j] = '0;
        resolved_end[j]   = '0;
      end else begin
        resolved_start[j] = start_value[12:0];
        resolved_end[j]   = end_value[12:0];
      end
    end
  end

  // Query queue
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_complete <= '0;
      write_pointer  <= '0;
      read_pointer   <= '0;
      entries_used   <= '0;
    end else begin
      if (allocate) begin
        write_pointer <= write_pointer == 2'(ENTRIES - 1) ? 2'd0 : write_pointer + 2'd1;
      end
      if (deal) begin
        read_pointer <= read_pointer == 2'(ENTRIES - 1) ? 2'd0 : read_pointer + 2'd1;
      end
      entries_used <= entries_used + 2'(allocate) - 2'(deal);
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate && write_pointer == 2'(e)) begin
          entry_complete[e] <= 1'b0;
        end else if (s_valid && s_group == 2'd2 && s_entry == 2'(e)) begin
          entry_complete[e] <= 1'b1;
        end else if (deal && read_pointer == 2'(e)) begin
          entry_complete[e] <= 1'b0;
        end
      end
    end
  end

  // Each entry's centroid is loaded when the entry is allocated, and each of its three row
  // groups (dy) when that group's offsets are resolved
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    bqu_clock_gate u_data_gate (
      .clk      (clk),
      .enable   ((allocate && write_pointer == 2'(e)) || core_reset),
      .scan_en  (scan_en),
      .gated_clk(data_clk[e])
    );

    always_ff @(posedge data_clk[e]) begin
      entry_data[e] <= p_data;
    end

    for (genvar g = 0; g < 3; g++) begin : g_group
      bqu_clock_gate u_rows_gate (
        .clk      (clk),
        .enable   ((s_valid && s_entry == 2'(e) && s_group == 2'(g)) || core_reset),
        .scan_en  (scan_en),
        .gated_clk(rows_clk[e][g])
      );

      always_ff @(posedge rows_clk[e][g]) begin
        for (int j = 0; j < 3; j++) begin
          entry_rows[e][3 * j + g] <= {resolved_end[j], resolved_start[j]};
        end
      end
    end
  end

  // Head of the queue. The read pointer wraps at 2, and a pointer at 3 reads entry 2, so that
  // the head is defined for every pointer value.
  assign head_complete = read_pointer[1] ? entry_complete[2] : entry_complete[read_pointer[0]];
  assign head_data     = read_pointer[1] ? entry_data[2] : entry_data[read_pointer[0]];
  assign head_rows     = read_pointer[1] ? entry_rows[2] : entry_rows[read_pointer[0]];

  // Deal, in order, to the next partition when its registered ready is high
  assign deal = head_complete && ready_copy[deal_target];

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_copy     <= '0;
      deal_target    <= '0;
      part_qry_valid <= '0;
    end else begin
      ready_copy <= part_qry_ready;
      if (deal) begin
        deal_target <= deal_target + 2'd1;
      end
      for (int p = 0; p < 4; p++) begin
        part_qry_valid[p] <= deal && deal_target == 2'(p);
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_deal
    bqu_clock_gate u_deal_gate (
      .clk      (clk),
      .enable   ((deal && deal_target == 2'(p)) || core_reset),
      .scan_en  (scan_en),
      .gated_clk(deal_clk[p])
    );

    always_ff @(posedge deal_clk[p]) begin
      part_qry_data[p] <= {head_rows, frame_error, head_data};
    end
  end

endmodule
