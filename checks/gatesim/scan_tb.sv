// Scan shift through all 32 chains of the netlist, chain by chain
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 32;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS = 20.0;

  // Stream sections, in cycles
  localparam int MARGIN = 64;
  localparam int WALK_GAP = 64;
  localparam int RANDOM_BITS = 1024;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic tck = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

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
    .scan_clk(scan_clk),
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
    .res_tready(1'b0),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Expected lengths and inversions, then the SCAN instruction and the shift level of scan_en,
  // all from the scan chain description
  int expected_length [CHAINS];
  bit expected_inverting [CHAINS];
  logic [31:0] chain_words [2 * CHAINS + 2];
  logic [3:0] scan_instruction;
  logic shift_enable;
  int longest;

  // One tck cycle, inputs after the falling edge
  task automatic tap_step(input bit mode, input bit data_in);
    tms = mode;
    tdi = data_in;
    #(TCK_PERIOD_NS / 2.0) tck = 1'b1;
    #(TCK_PERIOD_NS / 2.0) tck = 1'b0;
  endtask

  // From Test-Logic-Reset to Run-Test/Idle through Update-IR
  task automatic tap_instruction(input logic [3:0] code);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // Stream and capture
  int total;
  int flush_end;
  logic [CHAINS-1:0] stream [];
  logic [CHAINS-1:0] captured [];
  string chains_file;

  initial begin
    int failed;
    int unsigned seed;

    if (!$value$plusargs("chains=%s", chains_file))
      $fatal(1, "scan: no +chains=<file>");
    $readmemh(chains_file, chain_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[2 * chain]) || chain_words[2 * chain] == 0 || $isunknown(chain_words[2 * chain + 1]))
        $fatal(1, "scan: no expected length for chain %0d", chain);
      expected_length[chain] = chain_words[2 * chain];
      expected_inverting[chain] = chain_words[2 * chain + 1][0];
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end
    if ($isunknown(chain_words[2 * CHAINS]) || $isunknown(chain_words[2 * CHAINS + 1]))
      $fatal(1, "scan: no test-mode settings after the chains");
    scan_instruction = chain_words[2 * CHAINS][3:0];
    shift_enable = chain_words[2 * CHAINS + 1][0];
    $display("scan: instruction %b, scan_en %b in shift", scan_instruction, shift_enable);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Flush with zeros, a walking one, a walking zero, a random stream, zeros again
    flush_end = longest + MARGIN;
    total = flush_end + 1 + WALK_GAP + WALK_GAP + 1 + WALK_GAP + RANDOM_BITS + longest + MARGIN;
    stream = new[total];
    captured = new[total];
    for (int t = 0; t < total; t++) begin
      int offset;
      offset = t - flush_end;
      if (offset == 0)
        stream[t] = '1;
      else if (offset > WALK_GAP && offset <= 2 * WALK_GAP)
        stream[t] = '1;
      else if (offset > 2 * WALK_GAP + 1 && offset <= 3 * WALK_GAP + 1)
        stream[t] = '1;
      else if (offset > 3 * WALK_GAP + 1 && offset <= 3 * WALK_GAP + 1 + RANDOM_BITS)
        stream[t] = $urandom;
      else
        stream[t] = '0;
    end

    // Test mode through the TAP
    #(TCK_PERIOD_NS);
    trst_n = 1'b1;
    #(TCK_PERIOD_NS);
    tap_instruction(scan_instruction);

    // Shift: scan_in after the rising edge, scan_out just before the next one
    scan_en = shift_enable;
    #(SCAN_PERIOD_NS);
    for (int t = 0; t < total; t++) begin
      #(SCAN_PERIOD_NS * 0.25) scan_in = stream[t];
      #(SCAN_PERIOD_NS * 0.25) scan_clk = 1'b0;
      #(SCAN_PERIOD_NS * 0.25) captured[t] = scan_out;
      #(SCAN_PERIOD_NS * 0.25) scan_clk = 1'b1;
    end
    #(SCAN_PERIOD_NS * 0.5) scan_clk = 1'b0;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      failed += judge(chain);
    $display("scan: %0d cycles shifted, %0d of %0d chains failed", total, failed, CHAINS);
    $display("%s", failed == 0 ? "SCAN PASS" : "SCAN FAIL");
    $finish;
  end

  // Length from the first change after the flush; then every bit after it compared
  function automatic int judge(input int chain);
    logic steady;
    int measured;
    int mismatches;
    int unknown;
    int first_bad;
    bit inverting;
    string where;
    string verdict;

    if (chain < 24)
      where = $sformatf("u_part%0d chain %0d", chain / 6, chain % 6);
    else
      where = $sformatf("top chain %0d", chain - 24);

    steady = captured[flush_end - 1][chain];
    if ($isunknown(steady)) begin
      $display("chain %2d (%s): FAIL, scan_out is %b after %0d cycles of flush", chain, where, steady,
               flush_end);
      return 1;
    end
    measured = -1;
    for (int t = flush_end; t < total; t++)
      if (captured[t][chain] !== steady) begin
        measured = t - flush_end;
        break;
      end
    if (measured < 0) begin
      $display("chain %2d (%s): FAIL, scan_out stays at %b, the walking one never arrives", chain,
               where, steady);
      return 1;
    end
    inverting = steady;

    mismatches = 0;
    unknown = 0;
    first_bad = -1;
    for (int t = measured; t < total; t++) begin
      logic seen;
      seen = captured[t][chain];
      if ($isunknown(seen))
        unknown++;
      else if (seen !== (stream[t - measured][chain] ^ inverting))
        mismatches++;
      else
        continue;
      if (first_bad < 0)
        first_bad = t;
    end

    verdict = (measured == expected_length[chain] && inverting == expected_inverting[chain] && mismatches == 0
               && unknown == 0) ? "pass" : "FAIL";
    $display("chain %2d (%s): %s, length %0d (expected %0d), %s (expected %s), %0d bits compared, %0d wrong, %0d X%s",
             chain, where, verdict, measured, expected_length[chain], inverting ? "inverting" : "not inverting",
             expected_inverting[chain] ? "inverting" : "not inverting", total - measured, mismatches, unknown,
             first_bad < 0 ? "" : $sformatf(", first at cycle %0d", first_bad));
    return verdict == "pass" ? 0 : 1;
  endfunction

endmodule
