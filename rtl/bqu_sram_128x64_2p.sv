// 128x64 two-port register file with its March C- request mux and compare. The write clock
// runs only in cycles whose edge writes (the registered write enable, or MBIST's), and
// throughout the core reset; the read clock runs free.
module bqu_sram_128x64_2p (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  input  logic        bist_active,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [6:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_ebit,
  input  logic        bist_clear,
  output logic        bist_error
);

  logic        test_active;
  logic        test_we;
  logic        test_re;
  logic        test_clear;
  logic [6:0]  test_addr;
  logic        test_wbit;
  logic        test_ebit;

  logic        compare_valid;
  logic        compare_ebit;
  logic        mismatch;

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  // BIST request register
  always_ff @(posedge clk) begin
    if (reset) begin
      test_active <= 1'b0;
      test_we     <= 1'b0;
      test_re     <= 1'b0;
      test_clear  <= 1'b0;
    end else begin
      test_active <= bist_active;
      test_we     <= bist_we;
      test_re     <= bist_re;
      test_clear  <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    test_addr <= bist_addr;
    test_wbit <= bist_wbit;
    test_ebit <= bist_ebit;
  end

  // Macro input mux
  assign macro_ren   = test_active ? test_re : ren;
  assign macro_raddr = test_active ? test_addr : raddr;
  assign macro_wen   = test_active ? test_we : wen;
  assign macro_waddr = test_active ? test_addr : waddr;
  assign macro_wdata = test_active ? {64{test_wbit}} : wdata;
  assign macro_wmask = test_active ? {64{1'b1}} : wmask;

  // Write clock gate, enabled by the write request that the next edge carries out. The layout
  // gives it a cell strong enough to drive the pin beside it.
  logic write_clk;

  bqu_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (macro_wen || reset),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out(rdata),
    .raddr_in (macro_raddr),
    .ren_in   (macro_ren),
    .rclk     (clk),
    .waddr_in (macro_waddr),
    .wdata_in (macro_wdata),
    .wmask_in (macro_wmask),
    .wen_in   (macro_wen),
    .wclk     (write_clk)
  );

  // Read compare, one cycle after the read, then a sticky flag
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      mismatch      <= 1'b0;
      bist_error    <= 1'b0;
    end else begin
      compare_valid <= test_active && test_re;
      mismatch      <= compare_valid && (rdata != {64{compare_ebit}});
      if (test_clear) begin
        bist_error <= 1'b0;
      end else if (mismatch) begin
        bist_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    compare_ebit <= test_ebit;
  end

endmodule
