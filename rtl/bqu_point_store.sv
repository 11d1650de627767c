// Sorted points of the frame in LANES banks, bank = slot mod LANES.
// A scatter write goes to one macro. A read beat takes LANES consecutive slots from any start,
// one slot from every bank: banks below the start's bank read the next bank row. Writes and reads
// never meet because the scatter and query phases are exclusive, so each macro's single port is
// shared by a mux. Requests are registered before the macros and bank data right at their outputs,
// so read data arrives three cycles after the request, in bank order.
module bqu_point_store #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,
  input  logic                    test_reset,
  input  logic                    scan_en,

  input  logic                    write_valid,
  input  logic [11:0]             write_slot,
  input  logic [63:0]             write_data,

  input  logic                    read_valid,
  input  logic [11:0]             read_slot,
  input  logic [$clog2(LANES):0]  read_count,
  output logic [LANES*64-1:0]     bank_data,

  input  logic                    bist_active,
  input  logic                    bist_we,
  input  logic                    bist_re,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_wbit,
  input  logic                    bist_ebit,
  input  logic                    bist_clear,
  output logic [15:0]             bist_error
);

  localparam int LANE_BITS  = $clog2(LANES);
  localparam int BANK_BITS  = 12 - LANE_BITS;
  localparam int MACROS     = 16 / LANES;
  localparam int MACRO_BITS = $clog2(MACROS);

  logic [LANE_BITS-1:0] write_bank;
  logic [BANK_BITS-1:0] write_row;
  logic [LANE_BITS-1:0] read_bank;
  logic [BANK_BITS-1:0] read_row;

  assign write_bank = write_slot[LANE_BITS-1:0];
  assign write_row  = write_slot[11:LANE_BITS];
  assign read_bank  = read_slot[LANE_BITS-1:0];
  assign read_row   = read_slot[11:LANE_BITS];

  for (genvar b = 0; b < LANES; b++) begin : g_bank
    logic [LANE_BITS:0]    offset;
    logic [LANE_BITS-1:0]  lane;
    logic                  lane_used;
    logic                  read_enable;
    logic                  write_enable;
    logic [BANK_BITS-1:0]  row;
    logic [BANK_BITS-1:0]  address;

    logic [MACROS-1:0]     request_ce;
    logic                  request_we;
    logic                  request_read;
    logic [7:0]            request_address;
    logic [63:0]           request_data;
    logic [MACRO_BITS-1:0] request_macro;

    logic                  read_q;
    logic [MACRO_BITS-1:0] macro_q;
    logic [63:0]           macro_data [MACROS];
    logic [63:0]           data_q;

    // Bank address
    assign offset       = (LANE_BITS+1)'(b) - {1'b0, read_bank};
    assign lane         = offset[LANE_BITS-1:0];
    assign lane_used    = read_count > (LANE_BITS+1)'(lane);
    assign read_enable  = read_valid && lane_used;
    assign row          = read_row + BANK_BITS'(offset[LANE_BITS]);
    assign write_enable = write_valid && write_bank == LANE_BITS'(b);
    assign address      = write_valid ? write_row : row;

    // Request register beside the bank's macros
    always_ff @(posedge clk) begin
      if (reset) begin
        request_ce   <= '0;
        request_read <= 1'b0;
      end else begin
        for (int h = 0; h < MACROS; h++) begin
          request_ce[h] <= (write_enable || (read_enable && !write_valid))
                        && address[BANK_BITS-1 -: MACRO_BITS] == MACRO_BITS'(h);
        end
        request_read <= read_enable && !write_valid;
      end
    end

    always_ff @(posedge clk) begin
      request_we      <= write_enable;
      request_address <= address[7:0];
      request_macro   <= address[BANK_BITS-1 -: MACRO_BITS];
    end

    logic write_clk;

    bqu_clock_gate u_write_gate (
      .clk      (clk),
      .enable   (write_enable),
      .scan_en  (scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      request_data <= write_data;
    end

    for (genvar h = 0; h < MACROS; h++) begin : g_half
      bqu_sram_256x64 u_sram (
        .clk        (clk),
        .reset      (test_reset),
        .ce         (request_ce[h]),
        .we         (request_we),
        .addr       (request_address),
        .wdata      (request_data),
        .rdata      (macro_data[h]),
        .bist_active(bist_active),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_wbit  (bist_wbit),
        .bist_ebit  (bist_ebit),
        .bist_clear (bist_clear),
        .bist_error (bist_error[MACROS*b + h])
      );
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_q <= 1'b0;
      end else begin
        read_q <= request_read;
      end
    end

    always_ff @(posedge clk) begin
      macro_q <= request_macro;
    end

    // Output register, loaded only after a read
    logic data_clk;

    bqu_clock_gate u_data_gate (
      .clk      (clk),
      .enable   (read_q),
      .scan_en  (scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= macro_data[macro_q];
    end

    assign bank_data[64*b +: 64] = data_q;
  end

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

  a_phases_exclusive : assert property (@(posedge clk)
    disable iff (reset !== 1'b0 || test_mode !== 1'b0 || !$sampled(reset_seen))
    !(write_valid && read_valid))
    else $error("scatter write during a query read");

endmodule
