// TAP driver: inputs change after the falling edge of tck, tdo is read just before the rising one
localparam logic [3:0] IR_IDCODE = 4'b0001;
localparam logic [3:0] IR_SCAN = 4'b0010;
localparam logic [3:0] IR_MBIST_RUN = 4'b0011;
localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
localparam logic [31:0] IDCODE_VALUE = 32'h0B0C1001;

int tap_unknown = 0;

task automatic tap_step(input bit mode, input bit data_in, output logic data_out);
  @(negedge tck);
  tms = mode;
  tdi = data_in;
  #(TCK_PERIOD_NS * 0.45);
  data_out = tdo;
  if ($isunknown(tdo))
    tap_unknown++;
endtask

task automatic tap_idle(input int count);
  logic unused;
  for (int i = 0; i < count; i++)
    tap_step(1'b0, 1'b0, unused);
endtask

// Run-Test/Idle to Run-Test/Idle, loading an instruction; returns the captured IR bits
task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
  logic out;
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  for (int i = 0; i < 4; i++) begin
    tap_step(i == 3, code[i], out);
    captured[i] = out;
  end
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
endtask

// Run-Test/Idle to Run-Test/Idle through Shift-DR, first bit out first
task automatic tap_data(input int length, output logic [127:0] data_out);
  logic out;
  data_out = '0;
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  for (int i = 0; i < length; i++) begin
    tap_step(i == length - 1, 1'b0, out);
    data_out[i] = out;
  end
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
endtask
