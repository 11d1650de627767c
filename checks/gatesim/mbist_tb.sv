// MBIST of all 72 macros through the TAP, on the netlist
`timescale 1ns/1ps

module mbist_tb;

  localparam real CORE_PERIOD_NS = 0.6667;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int RUN_TCK = 160;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire [31:0] scan_out;

  initial forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  initial forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  initial forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;

  wire pts_tready;
  wire qry_tready;
  wire res_tvalid;
  wire [255:0] res_tdata;
  wire res_tlast;
  wire res_tuser;
  wire ring_out_valid;
  wire [7:0] ring_out_addr;
  wire [31:0] ring_out_data;

  bqu_top dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .tck(tck),
    .scan_clk(1'b0),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .trst_n(trst_n),
    .pts_tvalid(1'b0),
    .pts_tready(pts_tready),
    .pts_tdata(64'd0),
    .pts_tuser(5'd0),
    .pts_tlast(1'b0),
    .qry_tvalid(1'b0),
    .qry_tready(qry_tready),
    .qry_tdata(64'd0),
    .qry_tuser(5'd0),
    .qry_tlast(1'b0),
    .res_tvalid(res_tvalid),
    .res_tready(1'b1),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .res_tuser(res_tuser),
    .ring_in_valid(1'b0),
    .ring_in_addr(8'd0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  `include "tap.svh"

  // Macro names by status bit
  function automatic string macro_name(input int bit_index);
    if (bit_index < 64)
      return $sformatf("u_part%0d bank %0d half %0d", bit_index / 16, bit_index % 16 / 2, bit_index % 2);
    return $sformatf("table macro %0d", bit_index - 64);
  endfunction

  // Faulty macros the run must find: none, u_part<p>, u_part<p>.u_store.g_bank[<b>].g_half[<h>]
  // or g_table[<m>]
  function automatic logic [71:0] expected_pass(input string fault);
    logic [71:0] pass;
    int index;
    int bank;
    int half;
    pass = '1;
    if (fault == "none")
      return pass;
    if ($sscanf(fault, "u_part%d.u_store.g_bank[%d].g_half[%d]", index, bank, half) == 3
        && index >= 0 && index < 4 && bank >= 0 && bank < 8 && half >= 0 && half < 2)
      pass[16 * index + 2 * bank + half] = 1'b0;
    else if ($sscanf(fault, "u_part%d", index) == 1 && index >= 0 && index < 4 && fault.len() == 7)
      pass[16 * index +: 16] = '0;
    else if ($sscanf(fault, "g_table[%d]", index) == 1 && index >= 0 && index < 8)
      pass[64 + index] = 1'b0;
    else
      $fatal(1, "mbist: unknown +expect_fault=%s", fault);
    return pass;
  endfunction

  initial begin
    string fault;
    logic [3:0] captured;
    logic [127:0] out;
    logic [71:0] expected;
    logic [71:0] pass;
    logic done;
    int failed;

    if (!$value$plusargs("expect_fault=%s", fault))
      $fatal(1, "mbist: no +expect_fault=<none|u_partN|g_table[M]>");
    expected = expected_pass(fault);
    failed = 0;

    // Resets, all well past their minimum lengths
    #(TCK_PERIOD_NS * 2);
    @(negedge tck);
    trst_n = 1'b1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    tap_idle(2);

    tap_data(32, out);
    $display("mbist: IDCODE %08h", out[31:0]);
    if (out[31:0] !== IDCODE_VALUE) begin
      $display("mbist: FAIL, IDCODE %08h, expected %08h", out[31:0], IDCODE_VALUE);
      failed++;
    end

    tap_instruction(IR_MBIST_RUN, captured);
    if (captured !== 4'b0001) begin
      $display("mbist: FAIL, instruction register captured %b", captured);
      failed++;
    end
    tap_idle(RUN_TCK);
    tap_instruction(IR_MBIST_STATUS, captured);
    tap_data(73, out);
    done = out[0];
    pass = out[72:1];

    $display("mbist: status done %b pass %018h, expected done 1 pass %018h", done, pass, expected);
    for (int m = 0; m < 72; m++)
      if (pass[m] !== 1'b1)
        $display("mbist: %s (pass[%0d]) reads %b", macro_name(m), m, pass[m]);
    if (done !== 1'b1 || pass !== expected) begin
      $display("mbist: FAIL, status differs from the expected one");
      failed++;
    end
    if (tap_unknown > 0) begin
      $display("mbist: FAIL, tdo was X at %0d reads", tap_unknown);
      failed++;
    end
    $display("%s", failed == 0 ? "MBIST PASS" : "MBIST FAIL");
    $finish;
  end

endmodule
