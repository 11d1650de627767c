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

  // Status bit of every macro instance, from the committed status map
  string map_instance [72];

  task automatic read_map(input string path);
    int file;
    int bit_index;
    string line;
    string macro_path;
    string macro_cell;
    int words;
    int rows;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "mbist: cannot open the status map %s", path);
    void'($fgets(line, file));
    rows = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %s %s %d", bit_index, macro_path, macro_cell, words) != 4 || bit_index < 0 || bit_index > 71
          || map_instance[bit_index] != "")
        $fatal(1, "mbist: status map line not understood: %s", line);
      map_instance[bit_index] = macro_path;
      rows++;
    end
    $fclose(file);
    if (rows != 72)
      $fatal(1, "mbist: status map has %0d rows, expected 72", rows);
  endtask

  // A macro is expected to fail where its instance path holds one of the fault texts, separated
  // by colons, as the macro models match them
  function automatic bit holds(input string path, input string text);
    if (text.len() == 0 || text.len() > path.len())
      return 1'b0;
    for (int i = 0; i + text.len() <= path.len(); i++)
      if (path.substr(i, i + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [71:0] expected_pass(input string faults);
    logic [71:0] pass;
    int first;
    int matched;
    pass = '1;
    if (faults == "none")
      return pass;
    first = 0;
    for (int i = 0; i <= faults.len(); i++)
      if (i == faults.len() || faults[i] == ":") begin
        matched = 0;
        for (int m = 0; m < 72; m++)
          if (holds({"dut.", map_instance[m]}, faults.substr(first, i - 1))) begin
            pass[m] = 1'b0;
            matched++;
          end
        if (matched == 0)
          $fatal(1, "mbist: fault text %s names no macro of the status map", faults.substr(first, i - 1));
        first = i + 1;
      end
    return pass;
  endfunction

  // Run length, measured on the netlist's own registers
  `include "mbist_probes.svh"

  int core_cycles = -1;
  int status_tck = -1;
  realtime request_at;

  initial begin
    @(posedge run_request);
    request_at = $realtime;
    fork
      begin
        int count;
        count = 0;
        while (core_done !== 1'b1) begin
          @(posedge clk_core);
          count++;
        end
        core_cycles = count;
      end
      begin
        int count;
        count = 0;
        while (status_done !== 1'b1) begin
          @(posedge tck);
          count++;
        end
        status_tck = count;
      end
    join_none
  end

  // Reset of one domain in the middle of a run: none, core, ring or tap
  string reset_domain;
  real reset_at_ns;

  initial begin
    if (!$value$plusargs("reset_during_run=%s", reset_domain))
      reset_domain = "none";
    if (!$value$plusargs("reset_at_ns=%f", reset_at_ns))
      reset_at_ns = 1000.0;
    if (reset_domain != "none") begin
      @(posedge run_request);
      #(reset_at_ns);
      $display("mbist: %s reset at %0.1f ns into the run", reset_domain, reset_at_ns);
      case (reset_domain)
        "core": begin
          rst_core_n = 1'b0;
          #(CORE_PERIOD_NS * 8) rst_core_n = 1'b1;
        end
        "ring": begin
          rst_ring_n = 1'b0;
          #(RING_PERIOD_NS * 8) rst_ring_n = 1'b1;
        end
        "tap": begin
          trst_n = 1'b0;
          #(TCK_PERIOD_NS * 2) trst_n = 1'b1;
        end
        default: $fatal(1, "mbist: unknown +reset_during_run=%s", reset_domain);
      endcase
    end
  end

  initial begin
    string map_path;
    string fault;
    logic [3:0] captured;
    logic [127:0] out;
    logic [71:0] expected;
    logic expected_done;
    logic [71:0] pass;
    logic done;
    int failed;
    int run_tck;

    if (!$value$plusargs("mbist_map=%s", map_path))
      $fatal(1, "mbist: no +mbist_map=<status map>");
    read_map(map_path);
    if (!$value$plusargs("expect_fault=%s", fault))
      $fatal(1, "mbist: no +expect_fault=<none|instance text[:instance text...]>");
    if (!$value$plusargs("run_tck=%d", run_tck))
      run_tck = RUN_TCK;
    expected = expected_pass(fault);
    expected_done = 1'b1;
    // A TAP reset ends the run and clears the status that the TAP holds
    if (reset_domain == "tap") begin
      expected = '0;
      expected_done = 1'b0;
    end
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
    tap_idle(run_tck);
    tap_instruction(IR_MBIST_STATUS, captured);
    tap_data(73, out);
    done = out[0];
    pass = out[72:1];

    if (core_cycles >= 0)
      $display("mbist: done rose %0d clk_core cycles after the request (%0.1f ns)", core_cycles,
               core_cycles * CORE_PERIOD_NS);
    else
      $display("mbist: done never rose in clk_core");
    if (status_tck >= 0)
      $display("mbist: the TAP held the status %0d tck cycles after the request, of %0d waited", status_tck,
               run_tck);
    else
      $display("mbist: the TAP never held a finished status");
    $display("mbist: status done %b pass %018h, expected done %b pass %018h", done, pass, expected_done, expected);
    for (int m = 0; m < 72; m++)
      if (pass[m] !== 1'b1)
        $display("mbist: %s (pass[%0d]) reads %b", map_instance[m], m, pass[m]);
    if (done !== expected_done || pass !== expected) begin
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
