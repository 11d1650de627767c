// March C- engine for a group of single-port macros tested in parallel.
// A rising edge of run clears the macros' error flags and walks the six march elements
// (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) over every word, one operation a cycle.
// After the last read has passed the wrappers' compare pipeline, done rises with one pass bit a macro.
// A falling run releases the macros; before completion that is an abort and done and pass stay low.
module bqu_mbist_engine #(
  parameter int MACROS     = 16,
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  run,
  output logic                  bist_active,
  output logic                  bist_we,
  output logic                  bist_re,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic                  bist_wbit,
  output logic                  bist_ebit,
  output logic                  bist_clear,
  input  logic [MACROS-1:0]     bist_error,
  output logic                  done,
  output logic [MACROS-1:0]     pass
);

  // Cycles from the last operation to a settled error flag are 5 (engine output, wrapper
  // request, macro read, compare, sticky flag). We wait 8 to leave room.
  localparam int DRAIN_CYCLES = 8;

  logic                  run_q;
  logic                  start;
  logic                  running;
  logic                  draining;
  logic [2:0]            element;
  logic                  write_phase;
  logic [ADDR_WIDTH-1:0] address;
  logic [2:0]            drain_count;

  logic                  element_down;
  logic                  element_has_read;
  logic                  element_has_write;
  logic                  read_value;
  logic                  write_value;
  logic                  address_last;
  logic                  step_address;
  logic                  element_end;

  assign start = run && !run_q;

  // March C- element table
  always_comb begin
    element_down      = 1'b0;
    element_has_read  = 1'b1;
    element_has_write = 1'b1;
    read_value        = 1'b0;
    write_value       = 1'b0;
    case (element)
      3'd0: begin
        element_has_read = 1'b0;
      end
      3'd1: begin
        write_value = 1'b1;
      end
      3'd2: begin
        read_value = 1'b1;
      end
      3'd3: begin
        element_down = 1'b1;
        write_value  = 1'b1;
      end
      3'd4: begin
        element_down = 1'b1;
        read_value   = 1'b1;
      end
      default: begin
        element_has_write = 1'b0;
      end
    endcase
  end

  assign address_last = element_down ? (address == '0) : (address == '1);
  assign step_address = !element_has_read || !element_has_write || write_phase;
  assign element_end  = step_address && address_last;

  // Sequence state
  always_ff @(posedge clk) begin
    if (reset) begin
      run_q       <= 1'b0;
      running     <= 1'b0;
      draining    <= 1'b0;
      element     <= 3'd0;
      write_phase <= 1'b0;
      address     <= '0;
      drain_count <= 3'd0;
    end else begin
      run_q <= run;
      if (!run) begin
        running  <= 1'b0;
        draining <= 1'b0;
      end else if (start) begin
        running     <= 1'b1;
        draining    <= 1'b0;
        element     <= 3'd0;
        write_phase <= 1'b0;
        address     <= '0;
        drain_count <= 3'd0;
      end else if (running && !draining) begin
        if (element_has_read && element_has_write) begin
          write_phase <= !write_phase;
        end
        if (element_end) begin
          write_phase <= 1'b0;
          if (element == 3'd5) begin
            draining <= 1'b1;
          end else begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
          end
        end else if (step_address) begin
          address <= element_down ? address - 1'b1 : address + 1'b1;
        end
      end else if (draining) begin
        drain_count <= drain_count + 3'd1;
        if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
          running  <= 1'b0;
          draining <= 1'b0;
        end
      end
    end
  end

  // Macro request, registered
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_active <= 1'b0;
      bist_we     <= 1'b0;
      bist_re     <= 1'b0;
      bist_addr   <= '0;
      bist_wbit   <= 1'b0;
      bist_ebit   <= 1'b0;
      bist_clear  <= 1'b0;
    end else begin
      if (start) begin
        bist_active <= 1'b1;
      end else if (!run) begin
        bist_active <= 1'b0;
      end
      bist_clear <= start;
      bist_we    <= run && running && !draining && element_has_write && (write_phase || !element_has_read);
      bist_re    <= run && running && !draining && element_has_read && !write_phase;
      bist_addr  <= address;
      bist_wbit  <= write_value;
      bist_ebit  <= read_value;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      pass <= '0;
    end else if (start) begin
      done <= 1'b0;
      pass <= '0;
    end else if (run && draining && drain_count == 3'(DRAIN_CYCLES - 1)) begin
      done <= 1'b1;
      pass <= ~bist_error;
    end
  end

endmodule
