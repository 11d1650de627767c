// Binning unit: frame control, cell index of each point, and the offset table of 4,096
// 16-bit entries in eight two-port macros (four entries a word). Pass 1 increments each
// point's cell count by read-modify-write, the prefix phase turns the counts into start
// offsets, and pass 2 takes each cell's pointer as the point's slot, increments it and
// broadcasts the write to the partitions. The table is cleared after a reset and after
// every query phase. Points of one cell in consecutive cycles see each other's increments
// through a forwarding path, because a table write lands five cycles after its read.
// Each register group without a reset is clocked through a gate of its own, enabled by the
// group's own load condition and throughout the core reset; the table macros' write clocks
// run only in cycles that write.
module bqu_binning (
  input  logic             clk,
  input  logic             reset,
  input  logic             core_reset,
  input  logic             scan_en,

  // Point stream from the west slice
  input  logic             pts_valid,
  output logic             pts_ready,
  input  logic [63:0]      pts_data,
  input  logic [4:0]       pts_user,
  input  logic             pts_last,

  // Configuration last received, and the frame's copy
  input  logic [15:0]      cfg_origin_x,
  input  logic [15:0]      cfg_origin_y,
  input  logic [15:0]      cfg_origin_z,
  input  logic [3:0]       cfg_cell_shift,
  output logic             frame_start,
  output logic [15:0]      frame_origin_x,
  output logic [15:0]      frame_origin_y,
  output logic [15:0]      frame_origin_z,
  output logic [3:0]       frame_cell_shift,

  // Frame state
  output logic             scatter_phase,
  output logic             query_phase,
  output logic [3:0]       frame_number,
  output logic             frame_error,
  input  logic             query_done,

  // Table read port of the query phase
  input  logic [7:0]       table_ren,
  input  logic [7:0][6:0]  table_raddr,
  output logic [7:0][63:0] table_rdata,
  input  logic             table_load,

  // Write broadcast, one register copy per partition
  output logic [3:0]       wr_valid,
  output logic [3:0][11:0] wr_slot,
  output logic [3:0][63:0] wr_data,

  // MBIST of the table macros
  input  logic             bist_active,
  input  logic             bist_we,
  input  logic             bist_re,
  input  logic [6:0]       bist_addr,
  input  logic             bist_wbit,
  input  logic             bist_ebit,
  input  logic             bist_clear,
  output logic [7:0]       bist_error
);

  typedef enum logic [3:0] {
    PHASE_CLEAR         = 4'd0,
    PHASE_WAIT          = 4'd1,
    PHASE_HIST          = 4'd2,
    PHASE_HIST_DRAIN    = 4'd3,
    PHASE_PREFIX        = 4'd4,
    PHASE_PREFIX_DRAIN  = 4'd5,
    PHASE_SCATTER       = 4'd6,
    PHASE_SCATTER_DRAIN = 4'd7,
    PHASE_CHECK         = 4'd8,
    PHASE_QUERY         = 4'd9
  } phase_t;

  localparam int          DRAIN_CYCLES = 12;
  localparam logic [12:0] PASS_LIMIT   = 13'd4096;

  phase_t      phase;
  phase_t      phase_next;
  logic        pts_open_q;
  logic        prev_last;
  logic [3:0]  frame_q;
  logic        error_q;
  logic [12:0] count_q;
  logic [12:0] count_pass1;
  logic [7:0]  clear_count;
  logic [3:0]  drain_count;
  logic        drain_done;
  logic [9:0]  prefix_word;

  logic [3:0][15:0] checksum;
  logic [2:0]       checksum_carry;
  logic [3:0][16:0] checksum_sum;
  logic [3:0][16:0] checksum_add;
  logic [3:0][16:0] checksum_subtract;
  logic [3:0][16:0] checksum_idle;
  logic [3:0]       checksum_carry_in;

  // Stage A: beat classification
  logic        take;
  logic        beat_pass;
  logic        in_pass;
  logic        pass_match;
  logic        frame_match;
  logic        own_beat;
  logic        start;
  logic        wrong_pass;
  logic        wrong_frame;
  logic        over_limit;
  logic        accept;
  logic        pass_end;

  logic        waiting;
  logic [15:0] origin_x;
  logic [15:0] origin_y;
  logic [15:0] origin_z;

  // Stage P1: cell index
  logic        p1_valid;
  logic        p1_start;
  logic        p1_scatter;
  logic [15:0] p1_origin_x;
  logic [15:0] p1_origin_y;
  logic [15:0] p1_origin_z;
  logic [63:0] p1_data;
  logic [16:0] p1_diff_x;
  logic [16:0] p1_diff_y;
  logic [16:0] p1_diff_z;
  logic [3:0]  cell_x;
  logic [3:0]  cell_y;
  logic [3:0]  cell_z;
  logic [11:0] p1_cell;
  logic [2:0]  p1_macro;

  // Stage S0: table read issue
  logic        s0_valid;
  logic        s0_prefix;
  logic        s0_scatter;
  logic [9:0]  s0_word;
  logic [1:0]  s0_field;
  logic [2:0]  s0_macro;
  logic [63:0] s0_data;
  logic [7:0]  read_enable;
  logic [6:0]  read_address;
  logic [2:0]  prefix_macro;

  // Stage M: macro read
  logic        m_valid;
  logic        m_prefix;
  logic        m_scatter;
  logic [9:0]  m_word;
  logic [1:0]  m_field;
  logic [2:0]  m_macro;
  logic [63:0] m_data;

  // Stage T: registered macro word
  logic        t_valid;
  logic        t_prefix;
  logic        t_scatter;
  logic [9:0]  t_word;
  logic [1:0]  t_field;
  logic [2:0]  t_macro;
  logic [63:0] t_data;
  logic [11:0] t_cell;
  logic [63:0] t_word_data;
  logic [15:0] t_old;
  logic        match1;
  logic        match2;
  logic        match3;
  logic        match4;
  logic [15:0] t_rest;

  // Stage F: increment with forwarding
  logic        f_valid;
  logic        f_scatter;
  logic [11:0] f_cell;
  logic [2:0]  f_macro;
  logic [63:0] f_data;
  logic        f_match1;
  logic [15:0] f_rest;
  logic [15:0] f_base;
  logic [15:0] f_next;

  // Stage W and the forwarding history
  logic        w_valid;
  logic [11:0] w_cell;
  logic [15:0] w_value;
  logic        h2_valid;
  logic [11:0] h2_cell;
  logic [15:0] h2_value;
  logic        h3_valid;
  logic [11:0] h3_cell;
  logic [15:0] h3_value;

  // Prefix pipeline
  logic        q1_valid;
  logic [9:0]  q1_word;
  logic [12:0] q1_count [4];
  logic        q2_valid;
  logic [9:0]  q2_word;
  logic [12:0] q2_count0;
  logic [12:0] q2_sum01;
  logic [12:0] q2_count2;
  logic [12:0] q2_sum23;
  logic        q3_valid;
  logic [9:0]  q3_word;
  logic [12:0] q3_prefix1;
  logic [12:0] q3_prefix2;
  logic [12:0] q3_prefix3;
  logic [12:0] q3_total;
  logic [12:0] running;
  logic        q4_valid;
  logic [9:0]  q4_word;
  logic [12:0] q4_out0;
  logic [12:0] q4_out1;
  logic [12:0] q4_out2;
  logic [12:0] q4_out3;

  // Table write registers
  logic [7:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Broadcast
  logic        bc_valid;
  logic [11:0] bc_slot;
  logic [63:0] bc_data;

  // Macro ports
  logic [7:0]       macro_ren;
  logic [7:0][6:0]  macro_raddr;
  logic [7:0][63:0] macro_rdata;

  // Gated clocks of the register groups
  logic frame_clk;
  logic p1_clk;
  logic s0_clk;
  logic m_clk;
  logic t_clk;
  logic rdata_clk;
  logic f_clk;
  logic w_clk;
  logic h2_clk;
  logic h3_clk;
  logic q1_clk;
  logic q2_clk;
  logic q3_clk;
  logic q4_clk;
  logic write_clk;
  logic bc_clk;
  logic copy_clk;

  // Stage A
  assign beat_pass     = pts_user[0];
  assign scatter_phase = phase == PHASE_SCATTER;
  assign in_pass       = phase == PHASE_HIST || scatter_phase;
  assign pass_match    = beat_pass == scatter_phase;
  assign frame_match   = pts_user[4:1] == frame_q;
  assign take          = pts_valid && pts_open_q;
  assign own_beat      = take && in_pass && pass_match && frame_match;

  assign start       = take && phase == PHASE_WAIT && !beat_pass && prev_last;
  assign wrong_pass  = take && in_pass && !pass_match;
  assign wrong_frame = take && in_pass && pass_match && !frame_match;
  assign over_limit  = own_beat && count_q == PASS_LIMIT;
  assign accept      = start || (own_beat && count_q != PASS_LIMIT);
  assign pass_end    = (start && pts_last) || wrong_pass || (own_beat && pts_last);

  // The open level is also the port stage's, which closes the port itself after a beat that
  // may end a pass, until this level has caught up with it
  assign pts_ready   = pts_open_q;
  assign frame_start = start;

  // The frame's first beat is binned with the configuration it starts
  assign origin_x = waiting ? cfg_origin_x : frame_origin_x;
  assign origin_y = waiting ? cfg_origin_y : frame_origin_y;
  assign origin_z = waiting ? cfg_origin_z : frame_origin_z;

  // Phase sequence
  assign drain_done = drain_count == 4'(DRAIN_CYCLES - 1);

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_CLEAR: begin
        if (clear_count == 8'd127) begin
          phase_next = PHASE_WAIT;
        end
      end
      PHASE_WAIT: begin
        if (start) begin
          phase_next = pts_last ? PHASE_HIST_DRAIN : PHASE_HIST;
        end
      end
      PHASE_HIST: begin
        if (pass_end) begin
          phase_next = PHASE_HIST_DRAIN;
        end
      end
      PHASE_HIST_DRAIN: begin
        if (drain_done) begin
          phase_next = PHASE_PREFIX;
        end
      end
      PHASE_PREFIX: begin
        if (prefix_word == 10'd1023) begin
          phase_next = PHASE_PREFIX_DRAIN;
        end
      end
      PHASE_PREFIX_DRAIN: begin
        if (drain_done) begin
          phase_next = PHASE_SCATTER;
        end
      end
      PHASE_SCATTER: begin
        if (pass_end) begin
          phase_next = PHASE_SCATTER_DRAIN;
        end
      end
      PHASE_SCATTER_DRAIN: begin
        if (drain_done) begin
          phase_next = PHASE_CHECK;
        end
      end
      PHASE_CHECK: begin
        phase_next = PHASE_QUERY;
      end
      PHASE_QUERY: begin
        if (query_done) begin
          phase_next = PHASE_CLEAR;
        end
      end
      default: begin
        phase_next = PHASE_CLEAR;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase       <= PHASE_CLEAR;
      waiting     <= 1'b0;
      pts_open_q  <= 1'b0;
      query_phase <= 1'b0;
      clear_count <= '0;
      drain_count <= '0;
      prefix_word <= '0;
    end else begin
      phase       <= phase_next;
      waiting     <= phase_next == PHASE_WAIT;
      pts_open_q  <= phase_next == PHASE_WAIT || phase_next == PHASE_HIST || phase_next == PHASE_SCATTER;
      query_phase <= phase_next == PHASE_QUERY;
      clear_count <= phase == PHASE_CLEAR ? clear_count + 8'd1 : 8'd0;
      drain_count <= phase_next == phase ? drain_count + 4'd1 : 4'd0;
      prefix_word <= phase == PHASE_PREFIX ? prefix_word + 10'd1 : 10'd0;
    end
  end

  // Frame number, error flag and pass length
  always_ff @(posedge clk) begin
    if (reset) begin
      prev_last   <= 1'b1;
      frame_q     <= '0;
      error_q     <= 1'b0;
      count_q     <= '0;
      count_pass1 <= '0;
    end else begin
      if (take) begin
        prev_last <= pts_last;
      end
      if (start) begin
        frame_q <= pts_user[4:1];
      end
      if (start) begin
        error_q <= 1'b0;
      end else if (wrong_pass || wrong_frame || over_limit) begin
        error_q <= 1'b1;
      end else if (phase == PHASE_CHECK) begin
        if (count_q != count_pass1 || checksum != '0) begin
          error_q <= 1'b1;
        end
      end
      if (start) begin
        count_q <= 13'd1;
      end else if (phase == PHASE_PREFIX) begin
        count_q <= '0;
      end else if (accept) begin
        count_q <= count_q + 13'd1;
      end
      if (phase == PHASE_HIST_DRAIN) begin
        count_pass1 <= count_q;
      end
    end
  end

  assign frame_number = frame_q;
  assign frame_error  = error_q;

  // Checksum of the two passes: pass 1 adds and pass 2 subtracts, so a matching pair
  // leaves zero. It runs on the P1 registers in four 16-bit slices, each taking the
  // registered carry of the slice below. A carry needs three cycles to reach the top
  // slice, well inside the drain that ends pass 2 before the comparison. Each slice forms
  // the sum, the difference and the bare carry side by side and picks one at the end, so
  // the wide fan-out of p1_valid and p1_scatter stays off the adders.
  assign checksum_carry_in = {checksum_carry, 1'b0};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      checksum_add[i]      = {1'b0, checksum[i]} + {1'b0, p1_data[16 * i +: 16]}
                             + 17'(checksum_carry_in[i]);
      checksum_subtract[i] = {1'b0, checksum[i]} + {1'b0, ~p1_data[16 * i +: 16]}
                             + 17'(checksum_carry_in[i] || i == 0);
      checksum_idle[i]     = {1'b0, checksum[i]} + 17'(checksum_carry_in[i]);
      if (!p1_valid) begin
        checksum_sum[i] = checksum_idle[i];
      end else if (p1_scatter) begin
        checksum_sum[i] = checksum_subtract[i];
      end else begin
        checksum_sum[i] = checksum_add[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      checksum       <= '0;
      checksum_carry <= '0;
    end else if (p1_start) begin
      checksum       <= p1_data;
      checksum_carry <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        checksum[i] <= checksum_sum[i][15:0];
      end
      for (int i = 0; i < 3; i++) begin
        checksum_carry[i] <= checksum_sum[i][16];
      end
    end
  end

  // Frame configuration, taken at the frame start. The gates of this group and of P1 open on
  // every beat taken, of which the frame's start and the accepted beats are a part.
  bqu_clock_gate u_frame_gate (
    .clk      (clk),
    .enable   (take || reset || core_reset),
    .scan_en  (scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (reset) begin
      frame_origin_x   <= '0;
      frame_origin_y   <= '0;
      frame_origin_z   <= '0;
      frame_cell_shift <= '0;
    end else if (start) begin
      frame_origin_x   <= cfg_origin_x;
      frame_origin_y   <= cfg_origin_y;
      frame_origin_z   <= cfg_origin_z;
      frame_cell_shift <= cfg_cell_shift;
    end
  end

  // Stage P1
  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
      p1_start <= 1'b0;
    end else begin
      p1_valid <= accept;
      p1_start <= start;
    end
  end

  bqu_clock_gate u_p1_gate (
    .clk      (clk),
    .enable   (take || core_reset),
    .scan_en  (scan_en),
    .gated_clk(p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_scatter  <= scatter_phase;
    p1_origin_x <= origin_x;
    p1_origin_y <= origin_y;
    p1_origin_z <= origin_z;
    p1_data     <= pts_data;
  end

  // The distances are formed after P1, next to the cell shift: the beat arrives from the
  // west slice across the channel, and the origin choice fans out to 48 bits, which left
  // no room for the ripple of a 17-bit subtraction in the same cycle.
  assign p1_diff_x = {p1_data[15], p1_data[15:0]} - {p1_origin_x[15], p1_origin_x};
  assign p1_diff_y = {p1_data[31], p1_data[31:16]} - {p1_origin_y[15], p1_origin_y};
  assign p1_diff_z = {p1_data[47], p1_data[47:32]} - {p1_origin_z[15], p1_origin_z};

  bqu_axis_cell u_cell_x (
    .difference(p1_diff_x),
    .cell_shift(frame_cell_shift),
    .index     (cell_x)
  );

  bqu_axis_cell u_cell_y (
    .difference(p1_diff_y),
    .cell_shift(frame_cell_shift),
    .index     (cell_y)
  );

  bqu_axis_cell u_cell_z (
    .difference(p1_diff_z),
    .cell_shift(frame_cell_shift),
    .index     (cell_z)
  );

  // Word w = cell / 4 sits in macro (w + 2 * (w / 64)) mod 8 at address w / 8
  assign p1_cell      = {cell_z, cell_y, cell_x};
  assign p1_macro     = p1_cell[4:2] + {p1_cell[9:8], 1'b0};
  assign prefix_macro = prefix_word[2:0] + {prefix_word[7:6], 1'b0};

  // Stage S0
  always_ff @(posedge clk) begin
    if (reset) begin
      s0_valid     <= 1'b0;
      s0_prefix    <= 1'b0;
      read_enable  <= '0;
    end else begin
      s0_valid  <= p1_valid;
      s0_prefix <= phase == PHASE_PREFIX;
      if (phase == PHASE_PREFIX) begin
        read_enable <= 8'(1) << prefix_macro;
      end else if (p1_valid) begin
        read_enable <= 8'(1) << p1_macro;
      end else begin
        read_enable <= '0;
      end
    end
  end

  bqu_clock_gate u_s0_gate (
    .clk      (clk),
    .enable   (p1_valid || phase == PHASE_PREFIX || core_reset),
    .scan_en  (scan_en),
    .gated_clk(s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_scatter <= p1_scatter;
    s0_data    <= p1_data;
    if (phase == PHASE_PREFIX) begin
      s0_word      <= prefix_word;
      s0_field     <= 2'd0;
      s0_macro     <= prefix_macro;
      read_address <= prefix_word[9:3];
    end else begin
      s0_word      <= p1_cell[11:2];
      s0_field     <= p1_cell[1:0];
      s0_macro     <= p1_macro;
      read_address <= p1_cell[11:5];
    end
  end

  // Stage M
  always_ff @(posedge clk) begin
    if (reset) begin
      m_valid  <= 1'b0;
      m_prefix <= 1'b0;
    end else begin
      m_valid  <= s0_valid;
      m_prefix <= s0_prefix;
    end
  end

  bqu_clock_gate u_m_gate (
    .clk      (clk),
    .enable   (s0_valid || s0_prefix || core_reset),
    .scan_en  (scan_en),
    .gated_clk(m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_scatter <= s0_scatter;
    m_word    <= s0_word;
    m_field   <= s0_field;
    m_macro   <= s0_macro;
    m_data    <= s0_data;
  end

  // Stage T
  always_ff @(posedge clk) begin
    if (reset) begin
      t_valid  <= 1'b0;
      t_prefix <= 1'b0;
    end else begin
      t_valid  <= m_valid;
      t_prefix <= m_prefix;
    end
  end

  bqu_clock_gate u_t_gate (
    .clk      (clk),
    .enable   (m_valid || m_prefix || core_reset),
    .scan_en  (scan_en),
    .gated_clk(t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_scatter   <= m_scatter;
    t_word      <= m_word;
    t_field     <= m_field;
    t_macro     <= m_macro;
    t_data      <= m_data;
  end

  // Table words, loaded in the cycle after a read: one of pass 1, the prefix or pass 2 (stage
  // M), or one of the dispatcher's (its table_load)
  bqu_clock_gate u_rdata_gate (
    .clk      (clk),
    .enable   (m_valid || m_prefix || table_load || core_reset),
    .scan_en  (scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    table_rdata <= macro_rdata;
  end

  assign t_cell      = {t_word, t_field};
  assign t_word_data = table_rdata[t_macro];
  assign t_old       = t_word_data[16 * t_field +: 16];

  // Forwarding: the points one to four cycles ahead have not yet written the table
  // when this point read it. The nearest one carries every earlier increment.
  assign match1 = f_valid && f_cell == t_cell;
  assign match2 = w_valid && w_cell == t_cell;
  assign match3 = h2_valid && h2_cell == t_cell;
  assign match4 = h3_valid && h3_cell == t_cell;

  always_comb begin
    if (match2) begin
      t_rest = w_value;
    end else if (match3) begin
      t_rest = h2_value;
    end else if (match4) begin
      t_rest = h3_value;
    end else begin
      t_rest = t_old;
    end
  end

  // Stage F
  always_ff @(posedge clk) begin
    if (reset) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= t_valid;
    end
  end

  bqu_clock_gate u_f_gate (
    .clk      (clk),
    .enable   (t_valid || core_reset),
    .scan_en  (scan_en),
    .gated_clk(f_clk)
  );

  always_ff @(posedge f_clk) begin
    f_scatter <= t_scatter;
    f_cell    <= t_cell;
    f_macro   <= t_macro;
    f_data    <= t_data;
    f_match1  <= match1;
    f_rest    <= t_rest;
  end

  assign f_base = f_match1 ? w_value : f_rest;
  assign f_next = f_base + 16'd1;

  // Stage W and history
  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid  <= 1'b0;
      h2_valid <= 1'b0;
      h3_valid <= 1'b0;
    end else begin
      w_valid  <= f_valid;
      h2_valid <= w_valid;
      h3_valid <= h2_valid;
    end
  end

  bqu_clock_gate u_w_gate (
    .clk      (clk),
    .enable   (f_valid || core_reset),
    .scan_en  (scan_en),
    .gated_clk(w_clk)
  );

  bqu_clock_gate u_h2_gate (
    .clk      (clk),
    .enable   (w_valid || core_reset),
    .scan_en  (scan_en),
    .gated_clk(h2_clk)
  );

  bqu_clock_gate u_h3_gate (
    .clk      (clk),
    .enable   (h2_valid || core_reset),
    .scan_en  (scan_en),
    .gated_clk(h3_clk)
  );

  always_ff @(posedge w_clk) begin
    w_cell   <= f_cell;
    w_value  <= f_next;
  end

  always_ff @(posedge h2_clk) begin
    h2_cell  <= w_cell;
    h2_value <= w_value;
  end

  always_ff @(posedge h3_clk) begin
    h3_cell  <= h2_cell;
    h3_value <= h2_value;
  end

  // Prefix: counts of a word, pair sums, prefix within the word, then the running sum added
  always_ff @(posedge clk) begin
    if (reset) begin
      q1_valid <= 1'b0;
      q2_valid <= 1'b0;
      q3_valid <= 1'b0;
      q4_valid <= 1'b0;
      running  <= '0;
    end else begin
      q1_valid <= t_prefix;
      q2_valid <= q1_valid;
      q3_valid <= q2_valid;
      q4_valid <= q3_valid;
      if (phase == PHASE_HIST_DRAIN) begin
        running <= '0;
      end else if (q3_valid) begin
        running <= running + q3_total;
      end
    end
  end

  bqu_clock_gate u_q1_gate (
    .clk      (clk),
    .enable   (t_prefix || core_reset),
    .scan_en  (scan_en),
    .gated_clk(q1_clk)
  );

  bqu_clock_gate u_q2_gate (
    .clk      (clk),
    .enable   (q1_valid || core_reset),
    .scan_en  (scan_en),
    .gated_clk(q2_clk)
  );

  bqu_clock_gate u_q3_gate (
    .clk      (clk),
    .enable   (q2_valid || core_reset),
    .scan_en  (scan_en),
    .gated_clk(q3_clk)
  );

  bqu_clock_gate u_q4_gate (
    .clk      (clk),
    .enable   (q3_valid || core_reset),
    .scan_en  (scan_en),
    .gated_clk(q4_clk)
  );

  always_ff @(posedge q1_clk) begin
    q1_word <= t_word;
    for (int f = 0; f < 4; f++) begin
      q1_count[f] <= t_word_data[16 * f +: 13];
    end
  end

  always_ff @(posedge q2_clk) begin
    q2_word    <= q1_word;
    q2_count0  <= q1_count[0];
    q2_sum01   <= q1_count[0] + q1_count[1];
    q2_count2  <= q1_count[2];
    q2_sum23   <= q1_count[2] + q1_count[3];
  end

  always_ff @(posedge q3_clk) begin
    q3_word    <= q2_word;
    q3_prefix1 <= q2_count0;
    q3_prefix2 <= q2_sum01;
    q3_prefix3 <= q2_sum01 + q2_count2;
    q3_total   <= q2_sum01 + q2_sum23;
  end

  always_ff @(posedge q4_clk) begin
    q4_word <= q3_word;
    q4_out0 <= running;
    q4_out1 <= running + q3_prefix1;
    q4_out2 <= running + q3_prefix2;
    q4_out3 <= running + q3_prefix3;
  end

  // Table writes: clear, prefix or increment
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end else if (phase == PHASE_CLEAR) begin
      write_enable <= '1;
    end else if (q4_valid) begin
      write_enable <= 8'(1) << (q4_word[2:0] + {q4_word[7:6], 1'b0});
    end else if (f_valid) begin
      write_enable <= 8'(1) << f_macro;
    end else begin
      write_enable <= '0;
    end
  end

  bqu_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (phase == PHASE_CLEAR || q4_valid || f_valid || core_reset),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (phase == PHASE_CLEAR) begin
      write_address <= clear_count[6:0];
      write_data    <= '0;
      write_mask    <= '1;
    end else if (q4_valid) begin
      write_address <= q4_word[9:3];
      write_data    <= {3'd0, q4_out3, 3'd0, q4_out2, 3'd0, q4_out1, 3'd0, q4_out0};
      write_mask    <= '1;
    end else begin
      write_address <= f_cell[11:5];
      write_data    <= {4{f_next}};
      write_mask    <= 64'hFFFF << (16 * f_cell[1:0]);
    end
  end

  // Scatter output: a slot that has reached 4,096 is not written
  always_ff @(posedge clk) begin
    if (reset) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= f_valid && f_scatter && f_base[15:12] == 4'd0;
    end
  end

  bqu_clock_gate u_bc_gate (
    .clk      (clk),
    .enable   ((f_valid && f_scatter) || core_reset),
    .scan_en  (scan_en),
    .gated_clk(bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_slot <= f_base[11:0];
    bc_data <= f_data;
  end

  // Register copies at the partitions' pins
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= {4{bc_valid}};
    end
  end

  bqu_clock_gate u_copy_gate (
    .clk      (clk),
    .enable   (bc_valid || core_reset),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int p = 0; p < 4; p++) begin
      wr_slot[p] <= bc_slot;
      wr_data[p] <= bc_data;
    end
  end

  // Offset table
  for (genvar m = 0; m < 8; m++) begin : g_table
    assign macro_ren[m]   = query_phase ? table_ren[m] : read_enable[m];
    assign macro_raddr[m] = query_phase ? table_raddr[m] : read_address;

    bqu_sram_128x64_2p u_ram (
      .clk        (clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .ren        (macro_ren[m]),
      .raddr      (macro_raddr[m]),
      .rdata      (macro_rdata[m]),
      .wen        (write_enable[m]),
      .waddr      (write_address),
      .wdata      (write_data),
      .wmask      (write_mask),
      .bist_active(bist_active),
      .bist_we    (bist_we),
      .bist_re    (bist_re),
      .bist_addr  (bist_addr),
      .bist_wbit  (bist_wbit),
      .bist_ebit  (bist_ebit),
      .bist_clear (bist_clear),
      .bist_error (bist_error[m])
    );
  end

endmodule
