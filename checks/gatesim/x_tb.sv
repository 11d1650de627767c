// Control outputs after the minimum resets, with the netlist starting from X
`timescale 1ns/1ps

module x_tb;

  localparam real CORE_PERIOD_NS = 0.6667;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam real TAP_RESET_NS = 20.0;
  localparam int CORE_CYCLES = 600;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic trst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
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
    .ring_in_valid(ring_in_valid),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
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

  // Each output is judged from the end of the reset of its own clock
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  bit tap_released = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int tap_samples = 0;
  int unknown [string];
  int result_beats = 0;
  int ring_words = 0;
  realtime first_unknown [string];

  function automatic void note(input string port, input logic value);
    if (!$isunknown(value))
      return;
    if (!unknown.exists(port)) begin
      unknown[port] = 0;
      first_unknown[port] = $realtime;
    end
    unknown[port]++;
  endfunction

  // Sampled just before each rising edge
  always @(negedge clk_core)
    if (core_released) begin
      #(CORE_PERIOD_NS * 0.4);
      note("pts_tready", pts_tready);
      note("qry_tready", qry_tready);
      note("res_tvalid", res_tvalid);
      if (res_tvalid === 1'b1) begin
        note("res_tlast", res_tlast);
        note("res_tuser", res_tuser);
        result_beats++;
      end
      core_samples++;
    end

  always @(negedge clk_ring)
    if (ring_released) begin
      #(RING_PERIOD_NS * 0.4);
      note("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1) begin
        note("ring_out_addr", ^ring_out_addr);
        note("ring_out_data", ^ring_out_data);
        ring_words++;
      end
      ring_samples++;
    end

  always @(negedge tck)
    if (tap_released) begin
      #(TCK_PERIOD_NS * 0.45);
      note("tdo", tdo);
      tap_samples++;
    end

  // The run must start from X, or it shows nothing
  logic [3:0] start_values;
  initial begin
    #(CORE_PERIOD_NS * 0.25);
    start_values = {pts_tready, qry_tready, res_tvalid, ring_out_valid};
  end

  // Resets from time 0, each released after its minimum length
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD_NS * 0.25) rst_core_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge clk_ring);
    #(RING_PERIOD_NS * 0.25) rst_ring_n = 1'b1;
    ring_released = 1'b1;
  end

  // One word on the ring, to an address that is only forwarded, so its outputs are judged too
  initial begin
    wait (ring_released);
    repeat (8) @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_addr = 8'h20;
    ring_in_data = 32'h5A5A_0F0F;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
  end

  initial begin
    #(TAP_RESET_NS) trst_n = 1'b1;
    tap_released = 1'b1;
  end

  initial begin
    logic [127:0] out;
    logic [3:0] captured;
    int failed;
    string ports [$];

    // An IDCODE read keeps tdo busy while the core runs through its clear phase
    wait (tap_released);
    tap_idle(1);
    tap_data(32, out);
    tap_instruction(IR_IDCODE, captured);
    wait (core_samples >= CORE_CYCLES);

    failed = 0;
    $display("x: %0d clk_core, %0d clk_ring and %0d tck samples after the resets", core_samples, ring_samples,
             tap_samples);
    ports = '{"pts_tready", "qry_tready", "res_tvalid", "res_tlast", "res_tuser", "ring_out_valid", "ring_out_addr",
              "ring_out_data", "tdo"};
    foreach (ports[i]) begin
      if (unknown.exists(ports[i])) begin
        $display("x: %s FAIL, X at %0d samples, first at %0.3f ns", ports[i], unknown[ports[i]],
                 first_unknown[ports[i]]);
        failed++;
      end else if ((ports[i] inside {"res_tlast", "res_tuser"} && result_beats == 0)
                   || (ports[i] inside {"ring_out_addr", "ring_out_data"} && ring_words == 0)) begin
        $display("x: %s not judged, its valid was never high", ports[i]);
      end else begin
        $display("x: %s pass", ports[i]);
      end
    end
    if (out[31:0] !== IDCODE_VALUE || captured !== 4'b0001) begin
      $display("x: FAIL, IDCODE %08h (expected %08h), instruction capture %b", out[31:0], IDCODE_VALUE, captured);
      failed++;
    end
    if (ring_words != 1) begin
      $display("x: FAIL, %0d ring words forwarded, expected 1", ring_words);
      failed++;
    end
    $display("x: pts_tready, qry_tready, res_tvalid, ring_out_valid %b at %0.3f ns", start_values,
             CORE_PERIOD_NS * 0.25);
    if (!$isunknown(start_values)) begin
      $display("x: FAIL, no output is X at the start, so the run did not start from X");
      failed++;
    end
    $display("x: pts_tready %b qry_tready %b res_tvalid %b ring_out_valid %b tdo %b at the end", pts_tready,
             qry_tready, res_tvalid, ring_out_valid, tdo);
    $display("%s", failed == 0 ? "X PASS" : "X FAIL");
    $finish;
  end

endmodule
