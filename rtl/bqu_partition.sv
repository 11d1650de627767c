// Ball-query partition: the whole sorted frame in LANES banks, and the query pipeline
// (queue, range walker, bank read, rotator, distance lanes, compactor, result queue).
// Every functional port is registered at the pin. The functional logic is held in reset
// while the MBIST engine owns the macros.
module bqu_partition #(
  parameter int LANES = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         wr_valid,
  input  logic [11:0]  wr_slot,
  input  logic [63:0]  wr_data,

  input  logic         qry_valid,
  output logic         qry_ready,
  input  logic [298:0] qry_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic         res_last,

  input  logic [31:0]  cfg_radius_sq,
  input  logic [5:0]   cfg_k,

  input  logic         bist_run,
  output logic         bist_done,
  output logic [15:0]  bist_pass,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  localparam int LANE_BITS      = $clog2(LANES);
  localparam int RESULT_DEPTH   = 10;
  localparam int CONTROL_STAGES = 9;
  localparam int CONTROL_WIDTH  = 1 + 1 + 16 + 1 + 2;

  // Scan chains are stitched after placement
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = ^{scan_in, test_mode};

  // Local resets
  logic core_reset;
  logic reset;
  logic mbist_active;
  logic bist_run_q;

  // The functional logic is held while bist_run is high or the engine owns the macros. A
  // restart drops bist_run for one cycle, which the engine's active flag covers.
  always_ff @(posedge clk_core) begin
    core_reset <= !rst_core_n;
    reset      <= !rst_core_n || mbist_active || bist_run_q;
  end

  // Input pin registers
  logic         wr_valid_q;
  logic [11:0]  wr_slot_q;
  logic [63:0]  wr_data_q;
  logic         qry_valid_q;
  logic [298:0] qry_data_q;
  logic         res_ready_q;
  logic [31:0]  radius_sq_q;
  logic [5:0]   k_q;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      wr_valid_q  <= 1'b0;
      qry_valid_q <= 1'b0;
      res_ready_q <= 1'b0;
    end else begin
      wr_valid_q  <= wr_valid;
      qry_valid_q <= qry_valid;
      res_ready_q <= res_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    wr_slot_q   <= wr_slot;
    wr_data_q   <= wr_data;
    qry_data_q  <= qry_data;
    radius_sq_q <= cfg_radius_sq;
    k_q         <= cfg_k;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      bist_run_q <= 1'b0;
    end else begin
      bist_run_q <= bist_run;
    end
  end

  // List length and its result-queue reservation
  logic [5:0] k_limit;
  logic [1:0] reserve;

  always_ff @(posedge clk_core) begin
    if (k_q == 6'd0) begin
      k_limit <= 6'd1;
    end else if (k_q > 6'd32) begin
      k_limit <= 6'd32;
    end else begin
      k_limit <= k_q;
    end
    reserve <= (k_limit <= 6'd14) ? 2'd1 : (k_limit <= 6'd30) ? 2'd2 : 2'd3;
  end

  // Query queue
  logic         queue_room;
  logic         head_valid;
  logic [47:0]  head_centroid;
  logic [15:0]  head_tag;
  logic         head_error;
  logic [107:0] head_start;
  logic [116:0] head_length;
  logic [8:0]   head_nonempty;
  logic         pop;

  bqu_query_queue u_query_queue (
    .clk          (clk_core),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .in_valid     (qry_valid_q),
    .in_data      (qry_data_q),
    .room         (queue_room),
    .head_valid   (head_valid),
    .head_centroid(head_centroid),
    .head_tag     (head_tag),
    .head_error   (head_error),
    .head_start   (head_start),
    .head_length  (head_length),
    .head_nonempty(head_nonempty),
    .pop          (pop)
  );

  // Range walker
  logic                 beat_valid;
  logic                 beat_first;
  logic                 beat_last;
  logic [11:0]          beat_slot;
  logic [LANE_BITS:0]   beat_count;
  logic [47:0]          beat_centroid;
  logic [15:0]          beat_tag;
  logic                 beat_error;
  logic [1:0]           beat_reserve;
  logic [1:0]           release_count;

  bqu_range_walker #(
    .LANES       (LANES),
    .RESULT_DEPTH(RESULT_DEPTH)
  ) u_walker (
    .clk          (clk_core),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .reserve      (reserve),
    .release_count(release_count),
    .head_valid   (head_valid),
    .head_centroid(head_centroid),
    .head_tag     (head_tag),
    .head_error   (head_error),
    .head_start   (head_start),
    .head_length  (head_length),
    .head_nonempty(head_nonempty),
    .pop          (pop),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_slot    (beat_slot),
    .beat_count   (beat_count),
    .beat_centroid(beat_centroid),
    .beat_tag     (beat_tag),
    .beat_error   (beat_error),
    .beat_reserve (beat_reserve)
  );

  // Point store and MBIST
  logic [LANES*64-1:0] bank_data;
  logic                bist_we;
  logic                bist_re;
  logic [7:0]          bist_addr;
  logic                bist_wbit;
  logic                bist_ebit;
  logic                bist_clear;
  logic [15:0]         bist_error;
  logic                mbist_done;
  logic [15:0]         mbist_pass;

  bqu_point_store #(
    .LANES(LANES)
  ) u_store (
    .clk        (clk_core),
    .reset      (reset),
    .test_mode  (test_mode),
    .test_reset (core_reset),
    .scan_en    (scan_en),
    .write_valid(wr_valid_q),
    .write_slot (wr_slot_q),
    .write_data (wr_data_q),
    .read_valid (beat_valid),
    .read_slot  (beat_slot),
    .read_count (beat_count),
    .bank_data  (bank_data),
    .bist_active(mbist_active),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_ebit  (bist_ebit),
    .bist_clear (bist_clear),
    .bist_error (bist_error)
  );

  bqu_mbist_engine #(
    .MACROS    (16),
    .ADDR_WIDTH(8)
  ) u_mbist (
    .clk        (clk_core),
    .reset      (core_reset),
    .run        (bist_run_q),
    .bist_active(mbist_active),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_ebit  (bist_ebit),
    .bist_clear (bist_clear),
    .bist_error (bist_error),
    .done       (mbist_done),
    .pass       (mbist_pass)
  );

  // Beat control from the walker to the compactor
  logic [CONTROL_STAGES:0] control_valid;
  logic [CONTROL_WIDTH-1:0] control [CONTROL_STAGES+1];
  logic [LANE_BITS-1:0]    read_bank [3];
  logic [LANE_BITS:0]      read_count [3];
  logic [47:0]             centroid [4];

  assign control_valid[0] = beat_valid;
  assign control[0]       = {beat_first, beat_last, beat_tag, beat_error, beat_reserve};

  always_ff @(posedge clk_core) begin
    if (reset) begin
      control_valid[CONTROL_STAGES:1] <= '0;
    end else begin
      control_valid[CONTROL_STAGES:1] <= control_valid[CONTROL_STAGES-1:0];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 1; s <= CONTROL_STAGES; s++) begin
      control[s] <= control[s-1];
    end
    read_bank[0]  <= beat_slot[LANE_BITS-1:0];
    read_count[0] <= beat_count;
    centroid[0]   <= beat_centroid;
    for (int s = 1; s < 3; s++) begin
      read_bank[s]  <= read_bank[s-1];
      read_count[s] <= read_count[s-1];
    end
    for (int s = 1; s < 4; s++) begin
      centroid[s] <= centroid[s-1];
    end
  end

  // Rotator
  logic [LANES-1:0]    lane_valid;
  logic [LANES*64-1:0] lane_data;

  bqu_rotator #(
    .LANES(LANES)
  ) u_rotator (
    .clk       (clk_core),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (control_valid[3]),
    .in_bank   (read_bank[2]),
    .in_count  (read_count[2]),
    .bank_data (bank_data),
    .lane_valid(lane_valid),
    .lane_data (lane_data)
  );

  // Distance lanes
  logic [LANES-1:0]    hit;
  logic [LANES*16-1:0] hit_index;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    bqu_distance_lane u_lane (
      .clk      (clk_core),
      .reset    (reset),
      .scan_en  (scan_en),
      .in_valid (lane_valid[i]),
      .in_point (lane_data[64*i +: 64]),
      .centroid (centroid[3]),
      .radius_sq(radius_sq_q),
      .hit      (hit[i]),
      .index    (hit_index[16*i +: 16])
    );
  end

  // Compactor
  logic             list_done;
  logic [5:0]       list_count;
  logic [32*16-1:0] list_index;
  logic [15:0]      list_tag;
  logic             list_error;
  logic [1:0]       list_reserve;
  logic             lane_first;
  logic             lane_last;
  logic [15:0]      lane_tag;
  logic             lane_error;
  logic [1:0]       lane_reserve;

  assign {lane_first, lane_last, lane_tag, lane_error, lane_reserve} = control[CONTROL_STAGES];

  bqu_compactor #(
    .LANES(LANES)
  ) u_compactor (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .k_limit     (k_limit),
    .in_valid    (control_valid[CONTROL_STAGES]),
    .in_first    (lane_first),
    .in_last     (lane_last),
    .in_tag      (lane_tag),
    .in_error    (lane_error),
    .in_reserve  (lane_reserve),
    .in_hit      (hit),
    .in_index    (hit_index),
    .list_done   (list_done),
    .list_count  (list_count),
    .list_index  (list_index),
    .list_tag    (list_tag),
    .list_error  (list_error),
    .list_reserve(list_reserve)
  );

  // Result queue
  logic         send;
  logic [255:0] head_data;
  logic         head_last;

  bqu_result_queue #(
    .DEPTH(RESULT_DEPTH)
  ) u_result_queue (
    .clk          (clk_core),
    .reset        (reset),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .list_done    (list_done),
    .list_count   (list_count),
    .list_index   (list_index),
    .list_tag     (list_tag),
    .list_error   (list_error),
    .list_reserve (list_reserve),
    .send_enable  (res_ready_q),
    .send         (send),
    .head_data    (head_data),
    .head_last    (head_last),
    .release_count(release_count)
  );

  // Output pin registers
  always_ff @(posedge clk_core) begin
    if (reset) begin
      qry_ready <= 1'b0;
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else begin
      qry_ready <= queue_room;
      res_valid <= send;
      res_last  <= send && head_last;
    end
  end

  logic result_clk;

  bqu_clock_gate u_result_gate (
    .clk      (clk_core),
    .enable   (send),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= head_data;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      bist_done <= 1'b0;
      bist_pass <= '0;
    end else begin
      bist_done <= mbist_done;
      bist_pass <= mbist_pass;
    end
  end

endmodule
