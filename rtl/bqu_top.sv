// Crestview-BQU ball-query unit: binning, dispatch and result merge around four partitions
module bqu_top (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         tck,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         trst_n,

  input  logic         pts_tvalid,
  output logic         pts_tready,
  input  logic [63:0]  pts_tdata,
  input  logic [4:0]   pts_tuser,
  input  logic         pts_tlast,

  input  logic         qry_tvalid,
  output logic         qry_tready,
  input  logic [63:0]  qry_tdata,
  input  logic [4:0]   qry_tuser,
  input  logic         qry_tlast,

  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [255:0] res_tdata,
  output logic         res_tlast,
  output logic         res_tuser,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,

  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // Clocks, resets, test mode
  logic clk;
  logic clk_ring_root;
  logic test_mode;
  logic test_mode_tap;
  logic core_reset;
  logic ring_reset;
  logic mbist_active;
  logic func_reset;
  logic port_close_next;

  bqu_clock_reset u_clock_reset (
    .clk_core_in    (clk_core),
    .clk_ring_in    (clk_ring),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode_in   (test_mode_tap),
    .clk_core       (clk),
    .clk_ring       (clk_ring_root),
    .test_mode      (test_mode),
    .core_reset     (core_reset),
    .ring_reset     (ring_reset)
  );

  // MBIST holds the functional logic in reset. Each stream port is gated by a flop of its
  // own in its port stage, loaded from the synchronized reset beside the logic's own reset
  // register, so the port closes at the edge the logic enters reset. The copies hang on
  // the synchronizer's output, never on its first stage, to keep that stage a plain chain.
  assign port_close_next = core_reset || mbist_active;

  always_ff @(posedge clk) begin
    func_reset <= core_reset || mbist_active;
  end

  // Partition reset, two pipeline flops from the synchronizer
  logic       part_reset_n_stage;
  logic [3:0] part_reset_n;

  always_ff @(posedge clk) begin
    part_reset_n_stage <= !core_reset;
    part_reset_n       <= {4{part_reset_n_stage}};
  end

  // Ring node
  logic [15:0] cfg_radius;
  logic [15:0] cfg_origin_x;
  logic [15:0] cfg_origin_y;
  logic [15:0] cfg_origin_z;
  logic [3:0]  cfg_cell_shift;
  logic [5:0]  cfg_k;

  bqu_ring_node u_ring (
    .clk_ring      (clk_ring_root),
    .ring_reset    (ring_reset),
    .clk_core      (clk),
    .core_reset    (core_reset),
    .ring_in_valid (ring_in_valid),
    .ring_in_addr  (ring_in_addr),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data),
    .cfg_radius    (cfg_radius),
    .cfg_origin_x  (cfg_origin_x),
    .cfg_origin_y  (cfg_origin_y),
    .cfg_origin_z  (cfg_origin_z),
    .cfg_cell_shift(cfg_cell_shift),
    .cfg_k         (cfg_k)
  );

  // TAP and MBIST
  logic        mbist_request;
  logic        mbist_restart;
  logic        mbist_done;
  logic [71:0] mbist_pass;
  logic        mbist_ack;

  bqu_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .test_mode (test_mode_tap),
    .mbist_run    (mbist_request),
    .mbist_restart(mbist_restart),
    .mbist_done   (mbist_done),
    .mbist_pass   (mbist_pass),
    .mbist_ack    (mbist_ack)
  );

  logic [3:0]       part_bist_run;
  logic [3:0]       part_bist_done;
  logic [3:0][15:0] part_bist_pass;
  logic             table_bist_active;
  logic             table_bist_we;
  logic             table_bist_re;
  logic [6:0]       table_bist_addr;
  logic             table_bist_wbit;
  logic             table_bist_ebit;
  logic             table_bist_clear;
  logic [7:0]       table_bist_error;

  bqu_mbist_seq u_mbist (
    .clk              (clk),
    .core_reset       (core_reset),
    .run_request      (mbist_request),
    .restart_request  (mbist_restart),
    .active           (mbist_active),
    .part_bist_run    (part_bist_run),
    .part_bist_done   (part_bist_done),
    .part_bist_pass   (part_bist_pass),
    .table_bist_active(table_bist_active),
    .table_bist_we    (table_bist_we),
    .table_bist_re    (table_bist_re),
    .table_bist_addr  (table_bist_addr),
    .table_bist_wbit  (table_bist_wbit),
    .table_bist_ebit  (table_bist_ebit),
    .table_bist_clear (table_bist_clear),
    .table_bist_error (table_bist_error),
    .done             (mbist_done),
    .pass             (mbist_pass),
    .restart_ack      (mbist_ack)
  );

  // West port stages at the pins, and slices in the spine
  logic        pts_scatter;
  logic        pts_stage_valid;
  logic [69:0] pts_stage_beat;
  logic [2:0]  pts_fill;
  logic        pts_drain;
  logic        pts_valid;
  logic        pts_ready;
  logic [69:0] pts_beat;

  bqu_port_stage #(
    .QUERY(1'b0)
  ) u_pts_port (
    .clk          (clk),
    .reset        (func_reset),
    .test_mode    (test_mode),
    .close_next   (port_close_next),
    .port_valid   (pts_tvalid),
    .port_ready   (pts_tready),
    .port_data    (pts_tdata),
    .port_user    (pts_tuser),
    .port_last    (pts_tlast),
    .beat_valid   (pts_stage_valid),
    .beat         (pts_stage_beat),
    .slice_fill   (pts_fill),
    .slice_drain  (pts_drain),
    .open_level   (pts_ready),
    .scatter_phase(pts_scatter),
    .frame_number (4'd0)
  );

  bqu_stream_slice #(
    .WIDTH      (70),
    .INPUT_STAGE(1'b1),
    .OPEN_GATE  (1'b0)
  ) u_pts_slice (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (func_reset),
    .test_mode   (test_mode),
    .open_next   (1'b0),
    .close_next  (1'b0),
    .in_valid    (pts_stage_valid),
    .in_ready    (),
    .in_data     (pts_stage_beat),
    .out_valid   (pts_valid),
    .out_ready   (pts_ready),
    .out_data    (pts_beat),
    .port_ready  (),
    .port_valid  (),
    .fill        (pts_fill),
    .empty       (),
    .pair_count  (2'd0),
    .pair_pointer(1'b0),
    .pair_waiting(),
    .pair_entry0 (),
    .pair_entry1 ()
  );

  // The binning's ready is a register, so the point port stage can count the drain in the
  // same cycle and keep the full rate
  assign pts_drain = pts_valid && pts_ready;

  logic        query_phase;
  logic [3:0]  frame_number;
  logic        qry_stage_valid;
  logic [69:0] qry_stage_beat;
  logic [2:0]  qry_fill;
  logic        qry_valid;
  logic        qry_ready;
  logic [69:0] qry_beat;

  bqu_port_stage #(
    .QUERY(1'b1)
  ) u_qry_port (
    .clk          (clk),
    .reset        (func_reset),
    .test_mode    (test_mode),
    .close_next   (port_close_next),
    .port_valid   (qry_tvalid),
    .port_ready   (qry_tready),
    .port_data    (qry_tdata),
    .port_user    (qry_tuser),
    .port_last    (qry_tlast),
    .beat_valid   (qry_stage_valid),
    .beat         (qry_stage_beat),
    .slice_fill   (qry_fill),
    .slice_drain  (1'b0),
    .open_level   (query_phase),
    .scatter_phase(1'b0),
    .frame_number (frame_number)
  );

  bqu_stream_slice #(
    .WIDTH      (70),
    .INPUT_STAGE(1'b1),
    .OPEN_GATE  (1'b0)
  ) u_qry_slice (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (func_reset),
    .test_mode   (test_mode),
    .open_next   (1'b0),
    .close_next  (1'b0),
    .in_valid    (qry_stage_valid),
    .in_ready    (),
    .in_data     (qry_stage_beat),
    .out_valid   (qry_valid),
    .out_ready   (qry_ready),
    .out_data    (qry_beat),
    .port_ready  (),
    .port_valid  (),
    .fill        (qry_fill),
    .empty       (),
    .pair_count  (2'd0),
    .pair_pointer(1'b0),
    .pair_waiting(),
    .pair_entry0 (),
    .pair_entry1 ()
  );

  // Binning, dispatch and frame configuration
  logic                frame_start;
  logic [15:0]         frame_origin_x;
  logic [15:0]         frame_origin_y;
  logic [15:0]         frame_origin_z;
  logic [3:0]          frame_cell_shift;
  logic                frame_error;
  logic                query_done;
  logic [7:0]          table_ren;
  logic [7:0][6:0]     table_raddr;
  logic [7:0][63:0]    table_rdata;
  logic                table_load;
  logic [3:0]          part_wr_valid;
  logic [3:0][11:0]    part_wr_slot;
  logic [3:0][63:0]    part_wr_data;
  logic [3:0]          part_qry_valid;
  logic [3:0][298:0]   part_qry_data;
  logic [3:0]          part_qry_ready;
  logic [3:0][31:0]    part_radius_sq;
  logic [3:0][5:0]     part_k;
  logic                result_done;
  logic                merge_empty;
  logic                res_slice_empty;

  bqu_binning u_binning (
    .clk             (clk),
    .reset           (func_reset),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .pts_valid       (pts_valid),
    .pts_ready       (pts_ready),
    .pts_data        (pts_beat[63:0]),
    .pts_user        (pts_beat[68:64]),
    .pts_last        (pts_beat[69]),
    .cfg_origin_x    (cfg_origin_x),
    .cfg_origin_y    (cfg_origin_y),
    .cfg_origin_z    (cfg_origin_z),
    .cfg_cell_shift  (cfg_cell_shift),
    .frame_start     (frame_start),
    .frame_origin_x  (frame_origin_x),
    .frame_origin_y  (frame_origin_y),
    .frame_origin_z  (frame_origin_z),
    .frame_cell_shift(frame_cell_shift),
    .scatter_phase   (pts_scatter),
    .query_phase     (query_phase),
    .frame_number    (frame_number),
    .frame_error     (frame_error),
    .query_done      (query_done),
    .table_ren       (table_ren),
    .table_raddr     (table_raddr),
    .table_rdata     (table_rdata),
    .table_load      (table_load),
    .wr_valid        (part_wr_valid),
    .wr_slot         (part_wr_slot),
    .wr_data         (part_wr_data),
    .bist_active     (table_bist_active),
    .bist_we         (table_bist_we),
    .bist_re         (table_bist_re),
    .bist_addr       (table_bist_addr),
    .bist_wbit       (table_bist_wbit),
    .bist_ebit       (table_bist_ebit),
    .bist_clear      (table_bist_clear),
    .bist_error      (table_bist_error)
  );

  bqu_frame_config u_frame_config (
    .clk           (clk),
    .reset         (func_reset),
    .frame_start   (frame_start),
    .cfg_radius    (cfg_radius),
    .cfg_k         (cfg_k),
    .part_radius_sq(part_radius_sq),
    .part_k        (part_k)
  );

  bqu_dispatch u_dispatch (
    .clk             (clk),
    .reset           (func_reset),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .qry_valid       (qry_valid),
    .qry_ready       (qry_ready),
    .qry_data        (qry_beat[63:0]),
    .qry_user        (qry_beat[68:64]),
    .qry_last        (qry_beat[69]),
    .query_phase     (query_phase),
    .frame_number    (frame_number),
    .frame_error     (frame_error),
    .frame_origin_x  (frame_origin_x),
    .frame_origin_y  (frame_origin_y),
    .frame_origin_z  (frame_origin_z),
    .frame_cell_shift(frame_cell_shift),
    .query_done      (query_done),
    .table_ren       (table_ren),
    .table_raddr     (table_raddr),
    .table_rdata     (table_rdata),
    .table_load      (table_load),
    .part_qry_valid  (part_qry_valid),
    .part_qry_data   (part_qry_data),
    .part_qry_ready  (part_qry_ready),
    .result_done     (result_done),
    .results_empty   (merge_empty && res_slice_empty)
  );

  // Partitions
  logic [3:0]        part_res_valid;
  logic [3:0][255:0] part_res_data;
  logic [3:0]        part_res_last;
  logic [3:0]        part_res_ready;

  bqu_partition u_part0 (
    .clk_core     (clk),
    .rst_core_n   (part_reset_n[0]),
    .wr_valid     (part_wr_valid[0]),
    .wr_slot      (part_wr_slot[0]),
    .wr_data      (part_wr_data[0]),
    .qry_valid    (part_qry_valid[0]),
    .qry_ready    (part_qry_ready[0]),
    .qry_data     (part_qry_data[0]),
    .res_valid    (part_res_valid[0]),
    .res_ready    (part_res_ready[0]),
    .res_data     (part_res_data[0]),
    .res_last     (part_res_last[0]),
    .cfg_radius_sq(part_radius_sq[0]),
    .cfg_k        (part_k[0]),
    .bist_run     (part_bist_run[0]),
    .bist_done    (part_bist_done[0]),
    .bist_pass    (part_bist_pass[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:0]),
    .scan_out     (scan_out[5:0])
  );

  bqu_partition u_part1 (
    .clk_core     (clk),
    .rst_core_n   (part_reset_n[1]),
    .wr_valid     (part_wr_valid[1]),
    .wr_slot      (part_wr_slot[1]),
    .wr_data      (part_wr_data[1]),
    .qry_valid    (part_qry_valid[1]),
    .qry_ready    (part_qry_ready[1]),
    .qry_data     (part_qry_data[1]),
    .res_valid    (part_res_valid[1]),
    .res_ready    (part_res_ready[1]),
    .res_data     (part_res_data[1]),
    .res_last     (part_res_last[1]),
    .cfg_radius_sq(part_radius_sq[1]),
    .cfg_k        (part_k[1]),
    .bist_run     (part_bist_run[1]),
    .bist_done    (part_bist_done[1]),
    .bist_pass    (part_bist_pass[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:6]),
    .scan_out     (scan_out[11:6])
  );

  bqu_partition u_part2 (
    .clk_core     (clk),
    .rst_core_n   (part_reset_n[2]),
    .wr_valid     (part_wr_valid[2]),
    .wr_slot      (part_wr_slot[2]),
    .wr_data      (part_wr_data[2]),
    .qry_valid    (part_qry_valid[2]),
    .qry_ready    (part_qry_ready[2]),
    .qry_data     (part_qry_data[2]),
    .res_valid    (part_res_valid[2]),
    .res_ready    (part_res_ready[2]),
    .res_data     (part_res_data[2]),
    .res_last     (part_res_last[2]),
    .cfg_radius_sq(part_radius_sq[2]),
    .cfg_k        (part_k[2]),
    .bist_run     (part_bist_run[2]),
    .bist_done    (part_bist_done[2]),
    .bist_pass    (part_bist_pass[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[17:12]),
    .scan_out     (scan_out[17:12])
  );

  bqu_partition u_part3 (
    .clk_core     (clk),
    .rst_core_n   (part_reset_n[3]),
    .wr_valid     (part_wr_valid[3]),
    .wr_slot      (part_wr_slot[3]),
    .wr_data      (part_wr_data[3]),
    .qry_valid    (part_qry_valid[3]),
    .qry_ready    (part_qry_ready[3]),
    .qry_data     (part_qry_data[3]),
    .res_valid    (part_res_valid[3]),
    .res_ready    (part_res_ready[3]),
    .res_data     (part_res_data[3]),
    .res_last     (part_res_last[3]),
    .cfg_radius_sq(part_radius_sq[3]),
    .cfg_k        (part_k[3]),
    .bist_run     (part_bist_run[3]),
    .bist_done    (part_bist_done[3]),
    .bist_pass    (part_bist_pass[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:18]),
    .scan_out     (scan_out[23:18])
  );

  // Top chains are stitched after placement
  assign scan_out[31:24] = '0;

  // Result merge, slice and east port stage
  logic         merge_valid;
  logic         merge_ready;
  logic [255:0] merge_data;
  logic         merge_last;
  logic         merge_user;

  bqu_result_merge u_merge (
    .clk           (clk),
    .reset         (func_reset),
    .test_mode     (test_mode),
    .part_res_valid(part_res_valid),
    .part_res_data (part_res_data),
    .part_res_last (part_res_last),
    .part_res_ready(part_res_ready),
    .out_valid     (merge_valid),
    .out_ready     (merge_ready),
    .out_data      (merge_data),
    .out_last      (merge_last),
    .out_user      (merge_user),
    .result_done   (result_done),
    .empty         (merge_empty)
  );

  logic [1:0]   res_count;
  logic         res_pointer;
  logic         res_waiting;
  logic [257:0] res_entry0;
  logic [257:0] res_entry1;
  logic [257:0] res_beat;

  bqu_stream_slice #(
    .WIDTH      (258),
    .INPUT_STAGE(1'b1),
    .OPEN_GATE  (1'b0),
    .OUTPUT_PAIR(1'b1)
  ) u_res_slice (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (func_reset),
    .test_mode   (test_mode),
    .open_next   (1'b0),
    .close_next  (1'b0),
    .in_valid    (merge_valid),
    .in_ready    (merge_ready),
    .in_data     ({merge_user, merge_last, merge_data}),
    .out_valid   (),
    .out_ready   (1'b0),
    .out_data    (),
    .port_ready  (),
    .port_valid  (),
    .fill        (),
    .empty       (res_slice_empty),
    .pair_count  (res_count),
    .pair_pointer(res_pointer),
    .pair_waiting(res_waiting),
    .pair_entry0 (res_entry0),
    .pair_entry1 (res_entry1)
  );

  // Result port stage at the east pins, the only registers that res_tready reaches
  bqu_res_port #(
    .WIDTH(258)
  ) u_res_port (
    .clk         (clk),
    .reset       (func_reset),
    .test_mode   (test_mode),
    .close_next  (port_close_next),
    .port_valid  (res_tvalid),
    .port_ready  (res_tready),
    .port_data   (res_beat),
    .beat_waiting(res_waiting),
    .entry0      (res_entry0),
    .entry1      (res_entry1),
    .count       (res_count),
    .read_pointer(res_pointer)
  );

  assign res_tdata = res_beat[255:0];
  assign res_tlast = res_beat[256];
  assign res_tuser = res_beat[257];

endmodule
