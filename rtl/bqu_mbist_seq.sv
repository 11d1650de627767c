// MBIST sequencer. The TAP's request is synchronized into clk_core, where it starts the
// partitions' engines and the engine of the eight table macros at once, and holds the
// functional logic in reset. A toggle of the restart request while the request stays high
// drops the engines' run for one cycle, so that they start again. Done rises when all five
// engines are done, together with the 72 pass bits that the TAP copies. restart_ack returns the
// restart toggle whose run the next rise of done ends, so that the TAP takes no done of a run
// that a later load has restarted.
module bqu_mbist_seq (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             run_request,
  input  logic             restart_request,
  output logic             active,

  // Partitions
  output logic [3:0]       part_bist_run,
  input  logic [3:0]       part_bist_done,
  input  logic [3:0][15:0] part_bist_pass,

  // Table macros
  output logic             table_bist_active,
  output logic             table_bist_we,
  output logic             table_bist_re,
  output logic [6:0]       table_bist_addr,
  output logic             table_bist_wbit,
  output logic             table_bist_ebit,
  output logic             table_bist_clear,
  input  logic [7:0]       table_bist_error,

  // Status for the TAP
  output logic             done,
  output logic [71:0]      pass,
  output logic             restart_ack
);

  // Cycles from a restart until done may rise again. They cover the engines' pipelines, which
  // clear a finished run's done at most six cycles after the toggle changes here.
  localparam int SETTLE_CYCLES = 15;

  logic             run_core;
  logic             restart_core;
  logic             restart_q;
  logic             restart_seen;
  logic [3:0]       settle;
  logic             engine_run;
  logic             run_q;
  logic [3:0]       part_done_q;
  logic [3:0][15:0] part_pass_q;
  logic             engine_done;
  logic [7:0]       engine_pass;

  bqu_sync u_run_sync (
    .clk     (clk),
    .data_in (run_request),
    .data_out(run_core)
  );

  bqu_sync u_restart_sync (
    .clk     (clk),
    .data_in (restart_request),
    .data_out(restart_core)
  );

  always_ff @(posedge clk) begin
    restart_q <= restart_core;
  end

  assign restart_seen = restart_core != restart_q;

  // The functional logic stays in reset until the table engine has let go of the macros,
  // so that the clear phase that follows is not masked by the wrappers' BIST mux. A restart
  // keeps it there, because the request stays high.
  assign active = run_core || table_bist_active;

  // The partitions hold their functional logic while bist_run is high or their engine is
  // active, which covers a drop of exactly one cycle.
  assign engine_run = run_core && !restart_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      run_q         <= 1'b0;
      part_bist_run <= '0;
    end else begin
      run_q         <= engine_run;
      part_bist_run <= {4{engine_run}};
    end
  end

  bqu_mbist_engine #(
    .MACROS    (8),
    .ADDR_WIDTH(7)
  ) u_engine (
    .clk        (clk),
    .reset      (core_reset),
    .run        (run_q),
    .bist_active(table_bist_active),
    .bist_we    (table_bist_we),
    .bist_re    (table_bist_re),
    .bist_addr  (table_bist_addr),
    .bist_wbit  (table_bist_wbit),
    .bist_ebit  (table_bist_ebit),
    .bist_clear (table_bist_clear),
    .bist_error (table_bist_error),
    .done       (engine_done),
    .pass       (engine_pass)
  );

  // Status: pass[16p + m] for partition p, pass[64 + m] for table macro m. done stays low from
  // the cycle after a restart toggle until SETTLE_CYCLES later, so that a done of the run before
  // the toggle, still in the engines' pipelines, is never passed on. restart_ack then takes the
  // toggle, with done low all that time: in the TAP, where the two cross apart, a done that
  // arrives together with the new acknowledge belongs to the restarted run.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      part_done_q <= '0;
      part_pass_q <= '0;
      done        <= 1'b0;
      pass        <= '0;
      settle      <= 4'(SETTLE_CYCLES);
      restart_ack <= 1'b0;
    end else begin
      part_done_q <= part_bist_done;
      part_pass_q <= part_bist_pass;
      done        <= engine_done && part_done_q == 4'hF && settle == '0 && !restart_seen;
      pass        <= {engine_pass, part_pass_q[3], part_pass_q[2], part_pass_q[1], part_pass_q[0]};
      if (restart_seen) begin
        settle <= 4'(SETTLE_CYCLES);
      end else if (settle != '0) begin
        settle <= settle - 4'd1;
      end else begin
        restart_ack <= restart_q;
      end
    end
  end

endmodule
