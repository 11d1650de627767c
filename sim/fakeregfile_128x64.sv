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

  // Planted fault: +bqu_fault=<text> marks every instance whose path contains <text>
  initial begin
    fault = 1'b0;
    path  = $sformatf("%m");
    if ($value$plusargs("bqu_fault=%s", target)) begin
      if (target.len() > 0 && target.len() <= path.len()) begin
        for (int i = 0; i + target.len() <= path.len(); i++) begin
          if (path.substr(i, i + target.len() - 1) == target) begin
            fault = 1'b1;
          end
        end
      end
      if (fault) begin
        $display("fakeregfile_128x64: stuck-at-0 fault on word %0d bit %0d in %s", FAULT_WORD, FAULT_BIT, path);
      end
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
