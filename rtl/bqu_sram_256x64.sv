// 256x64 single-port macro with its March C- request mux and compare
module bqu_sram_256x64 (
  input  logic        clk,
  input  logic        reset,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_active,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_ebit,
  input  logic        bist_clear,
  output logic        bist_error
);

  logic        test_active;
  logic        test_we;
  logic        test_re;
  logic [7:0]  test_addr;
  logic        test_wbit;
  logic        test_ebit;
  logic        test_clear;

  logic        compare_valid;
  logic        compare_ebit;
  logic        mismatch;

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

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
  assign macro_ce    = test_active ? (test_we || test_re) : ce;
  assign macro_we    = test_active ? test_we : we;
  assign macro_addr  = test_active ? test_addr : addr;
  assign macro_wdata = test_active ? {64{test_wbit}} : wdata;

  fakeram_256x64 u_macro (
    .rd_out (rdata),
    .addr_in(macro_addr),
    .we_in  (macro_we),
    .wd_in  (macro_wdata),
    .clk    (clk),
    .ce_in  (macro_ce)
  );

  // Read compare, one cycle after the read, then a sticky flag
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      mismatch      <= 1'b0;
      bist_error    <= 1'b0;
    end else begin
      compare_valid <= test_active && test_re && !test_we;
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
