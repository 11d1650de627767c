// IEEE 1149.1 test access port with a 4-bit instruction register. It selects test mode and
// MBIST, and holds the MBIST status in tck registers. Each load of MBIST_RUN toggles
// mbist_restart, so that a load while it is current starts the engines again without dropping
// the request. The status is copied when the synchronized done rises after an MBIST_RUN loaded
// since the last trst_n, with the synchronized mbist_ack equal to mbist_restart: only a done of
// the run that the latest load requested.
// tdo is a rising-edge register that presents the bit a standard TAP would drive on the
// following falling edge.
module bqu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        test_mode,
  output logic        mbist_run,
  output logic        mbist_restart,
  input  logic        mbist_done,
  input  logic [71:0] mbist_pass,
  input  logic        mbist_ack
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'd0,
    RUN_TEST_IDLE    = 4'd1,
    SELECT_DR        = 4'd2,
    CAPTURE_DR       = 4'd3,
    SHIFT_DR         = 4'd4,
    EXIT1_DR         = 4'd5,
    PAUSE_DR         = 4'd6,
    EXIT2_DR         = 4'd7,
    UPDATE_DR        = 4'd8,
    SELECT_IR        = 4'd9,
    CAPTURE_IR       = 4'd10,
    SHIFT_IR         = 4'd11,
    EXIT1_IR         = 4'd12,
    PAUSE_IR         = 4'd13,
    EXIT2_IR         = 4'd14,
    UPDATE_IR        = 4'd15
  } tap_state_t;

  localparam logic [3:0]  INSTR_IDCODE       = 4'b0001;
  localparam logic [3:0]  INSTR_SCAN         = 4'b0010;
  localparam logic [3:0]  INSTR_MBIST_RUN    = 4'b0011;
  localparam logic [3:0]  INSTR_MBIST_STATUS = 4'b0100;
  localparam logic [31:0] IDCODE_VALUE       = 32'h0B0C1001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_shift_next;
  logic [72:0] dr_shift;
  logic [72:0] dr_shift_next;

  logic        done_tck;
  logic        done_tck_q;
  logic        ack_tck;
  logic        run_loaded;
  logic        run_load;
  logic        status_done;
  logic [71:0] status_pass;

  // State transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // Instruction register
  always_comb begin
    ir_shift_next = ir_shift;
    ir_next       = ir;
    case (state)
      TEST_LOGIC_RESET: ir_next = INSTR_IDCODE;
      CAPTURE_IR:       ir_shift_next = 4'b0001;
      SHIFT_IR:         ir_shift_next = {tdi, ir_shift[3:1]};
      UPDATE_IR:        ir_next = ir_shift;
      default:          ;
    endcase
  end

  // Data registers share one shift register; tdi enters at the selected length
  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      case (ir)
        INSTR_IDCODE:       dr_shift_next = {41'd0, IDCODE_VALUE};
        INSTR_MBIST_STATUS: dr_shift_next = {status_pass, status_done};
        default:            dr_shift_next = '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        INSTR_IDCODE:       dr_shift_next = {41'd0, tdi, dr_shift[31:1]};
        INSTR_MBIST_STATUS: dr_shift_next = {tdi, dr_shift[72:1]};
        default:            dr_shift_next = {72'd0, tdi};
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state     <= TEST_LOGIC_RESET;
      ir        <= INSTR_IDCODE;
      ir_shift  <= 4'b0001;
      dr_shift  <= '0;
      tdo       <= 1'b0;
      test_mode <= 1'b0;
      mbist_run <= 1'b0;
    end else begin
      state     <= state_next;
      ir        <= ir_next;
      ir_shift  <= ir_shift_next;
      dr_shift  <= dr_shift_next;
      test_mode <= ir_next == INSTR_SCAN;
      mbist_run <= ir_next == INSTR_MBIST_RUN;
      if (state_next == SHIFT_DR) begin
        tdo <= dr_shift_next[0];
      end else if (state_next == SHIFT_IR) begin
        tdo <= ir_shift_next[0];
      end else begin
        tdo <= 1'b0;
      end
    end
  end

  // MBIST status
  assign run_load = state == UPDATE_IR && ir_shift == INSTR_MBIST_RUN;

  bqu_sync u_done_sync (
    .clk     (tck),
    .data_in (mbist_done),
    .data_out(done_tck)
  );

  bqu_sync u_ack_sync (
    .clk     (tck),
    .data_in (mbist_ack),
    .data_out(ack_tck)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    // The synchronizers keep their state through trst_n, and the core's done stays high after a
    // run, so only a rise after an MBIST_RUN loaded since the TAP reset is copied. A rise that
    // was crossing when MBIST_RUN was loaded again ends the run before it: it comes out while
    // the acknowledge still differs from the new toggle. The core changes the acknowledge only
    // with done held low, so a rise seen with the new acknowledge ends the restarted run.
    if (!trst_n) begin
      done_tck_q    <= 1'b1;
      run_loaded    <= 1'b0;
      mbist_restart <= 1'b0;
      status_done   <= 1'b0;
      status_pass   <= '0;
    end else begin
      done_tck_q <= done_tck;
      if (run_load) begin
        run_loaded    <= 1'b1;
        mbist_restart <= !mbist_restart;
        status_done   <= 1'b0;
        status_pass   <= '0;
      end else if (run_loaded && ack_tck == mbist_restart && done_tck && !done_tck_q) begin
        status_done <= 1'b1;
        status_pass <= mbist_pass;
      end
    end
  end

endmodule
