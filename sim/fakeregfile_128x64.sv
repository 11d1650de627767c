// Simulation model of the kit's 128x64 two-port register file, with an optional stuck-at bit
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        wclk
);

  localparam int FAULT_WORD = 17;
  localparam int FAULT_BIT  = 5;

  logic [63:0] mem [128];
  logic        fault;
  logic [63:0] read_word;
  string       target;
  string       path;
  real         swap_ns;

  // Planted fault: +bqu_fault=TEXT marks every instance whose path contains TEXT, and several
  // texts may be given, separated by colons. +bqu_fault_swap_ns=T moves the fault at T ns to every
  // instance that was not marked, so that two MBIST runs fault each macro once.
  function automatic bit path_holds(input string text);
    if (text.len() == 0 || text.len() > path.len())
      return 1'b0;
    for (int i = 0; i + text.len() <= path.len(); i++)
      if (path.substr(i, i + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit marked(input string texts);
    int first;
    first = 0;
    for (int i = 0; i <= texts.len(); i++)
      if (i == texts.len() || texts[i] == ":") begin
        if (i > first && path_holds(texts.substr(first, i - 1)))
          return 1'b1;
        first = i + 1;
      end
    return 1'b0;
  endfunction

  initial begin
    fault = 1'b0;
    path  = $sformatf("%m");
    if ($value$plusargs("bqu_fault=%s", target))
      fault = marked(target);
    if (fault)
      $display("fakeregfile_128x64: stuck-at-0 fault on word %0d bit %0d in %s", FAULT_WORD, FAULT_BIT, path);
    if ($value$plusargs("bqu_fault_swap_ns=%f", swap_ns)) begin
      #(swap_ns);
      fault = !fault;
      if (fault)
        $display("fakeregfile_128x64: stuck-at-0 fault on word %0d bit %0d in %s from %0.1f ns", FAULT_WORD, FAULT_BIT,
                 path, $realtime);
    end
  end

  always_comb begin
    read_word = mem[raddr_in];
    if (fault && raddr_in == 7'(FAULT_WORD)) begin
      read_word[FAULT_BIT] = 1'b0;
    end
  end

  // Both clocks are the core clock, so a read in the cycle of a write to the same
  // word sees the old word: the read samples before the write updates.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
