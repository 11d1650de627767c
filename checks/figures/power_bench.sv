// Testbench with an activity window, for the power figures
`timescale 1ns/1ps

module bqu_power_bench;

  bqu_tb bench ();

  // The simulator's SAIF leaves out arrays of more than one unpacked dimension and plain copies
  // of them, so the result merge's storage (four partitions of five words) is traced through
  // one public word a generate block
  for (genvar index = 0; index < 20; index++) begin : g_merge_copy
    logic [256:0] word /*verilator public_flat_rd*/;
    assign word = bench.dut.u_merge.storage[index / 5][index % 5];
  end

  real from_ns;
  real to_ns;
  string activity_file;

  // Query window: the times come from the workload run's FIGURE lines. MBIST window: from the
  // first run request at partition 0 to its done.
  initial begin
    if (!$value$plusargs("activity_file=%s", activity_file))
      activity_file = "";
    if (activity_file != "" && $test$plusargs("activity_mbist")) begin
      @(posedge bench.dut.u_part0.bist_run);
      $display("ACTIVITY from_ns %0.3f", $realtime);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      @(posedge bench.dut.u_part0.bist_done);
      $display("ACTIVITY to_ns %0.3f", $realtime);
      $dumpflush;
      $finish;
    end else if (activity_file != "") begin
      if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns))
        $fatal(1, "activity window needs +activity_from_ns and +activity_to_ns");
      #(from_ns);
      $display("ACTIVITY from_ns %0.3f", $realtime);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("ACTIVITY to_ns %0.3f", $realtime);
      $dumpflush;
      $finish;
    end
  end

endmodule
