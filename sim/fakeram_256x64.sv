// Simulation model of the kit's 256x64 single-port macro, with an optional stuck-at bit
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int FAULT_WORD = 17;
  localparam int FAULT_BIT  = 5;

  logic [63:0] mem [256];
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
        $display("fakeram_256x64: stuck-at-0 fault on word %0d bit %0d in %s", FAULT_WORD, FAULT_BIT, path);
      end
    end
  end

  always_comb begin
    read_word = mem[addr_in];
    if (fault && addr_in == 8'(FAULT_WORD)) begin
      read_word[FAULT_BIT] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= read_word;
    end
  end

endmodule
