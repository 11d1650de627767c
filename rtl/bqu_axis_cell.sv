// Grid cell of one axis from the signed distance to the origin
module bqu_axis_cell (
  input  logic [16:0] difference,
  input  logic [3:0]  cell_shift,
  output logic [3:0]  index
);

  logic [15:0] shifted;
  logic        above;

  assign shifted = 16'($signed(difference) >>> cell_shift);
  assign above   = shifted[15:4] != '0;

  // Clamp into 0 to 15; a negative difference stays negative after the shift
  always_comb begin
    if (difference[16]) begin
      index = 4'd0;
    end else if (above) begin
      index = 4'd15;
    end else begin
      index = shifted[3:0];
    end
  end

endmodule
