// Register ring node. Every ring word is forwarded one clk_ring cycle later; words at
// 0x10-0x15 write the shadows and a word at 0x17 copies every shadow into the current copy.
// The current copy reaches clk_core by a four-phase request/acknowledge handshake. The
// transfer register only changes while both request and synchronized acknowledge are low,
// so the core always captures a stable word, and either side can be reset alone.
module bqu_ring_node (
  input  logic        clk_ring,
  input  logic        ring_reset,
  input  logic        clk_core,
  input  logic        core_reset,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic [15:0] cfg_radius,
  output logic [15:0] cfg_origin_x,
  output logic [15:0] cfg_origin_y,
  output logic [15:0] cfg_origin_z,
  output logic [3:0]  cfg_cell_shift,
  output logic [5:0]  cfg_k
);

  localparam logic [7:0] ADDR_RADIUS     = 8'h10;
  localparam logic [7:0] ADDR_ORIGIN_X   = 8'h11;
  localparam logic [7:0] ADDR_ORIGIN_Y   = 8'h12;
  localparam logic [7:0] ADDR_ORIGIN_Z   = 8'h13;
  localparam logic [7:0] ADDR_CELL_SHIFT = 8'h14;
  localparam logic [7:0] ADDR_K          = 8'h15;
  localparam logic [7:0] ADDR_COMMIT     = 8'h17;

  localparam logic [15:0] RESET_RADIUS     = 16'd256;
  localparam logic [15:0] RESET_ORIGIN     = 16'hF800;
  localparam logic [3:0]  RESET_CELL_SHIFT = 4'd8;
  localparam logic [5:0]  RESET_K          = 6'd32;

  localparam int CONFIG_WIDTH = 74;

  logic [15:0] shadow_radius;
  logic [15:0] shadow_origin_x;
  logic [15:0] shadow_origin_y;
  logic [15:0] shadow_origin_z;
  logic [3:0]  shadow_cell_shift;
  logic [5:0]  shadow_k;

  logic [15:0] current_radius;
  logic [15:0] current_origin_x;
  logic [15:0] current_origin_y;
  logic [15:0] current_origin_z;
  logic [3:0]  current_cell_shift;
  logic [5:0]  current_k;

  logic                    pending;
  logic                    request;
  logic [CONFIG_WIDTH-1:0] transfer;
  logic                    ack_ring;
  logic                    start_transfer;

  logic                    request_core;
  logic                    ack;
  logic                    commit;

  // Forwarding
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_addr  <= '0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_addr  <= ring_in_addr;
      ring_out_data  <= ring_in_data;
    end
  end

  assign commit = ring_in_valid && ring_in_addr == ADDR_COMMIT;

  // Shadows
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      shadow_radius     <= RESET_RADIUS;
      shadow_origin_x   <= RESET_ORIGIN;
      shadow_origin_y   <= RESET_ORIGIN;
      shadow_origin_z   <= RESET_ORIGIN;
      shadow_cell_shift <= RESET_CELL_SHIFT;
      shadow_k          <= RESET_K;
    end else if (ring_in_valid) begin
      case (ring_in_addr)
        ADDR_RADIUS:     shadow_radius     <= ring_in_data[15:0];
        ADDR_ORIGIN_X:   shadow_origin_x   <= ring_in_data[15:0];
        ADDR_ORIGIN_Y:   shadow_origin_y   <= ring_in_data[15:0];
        ADDR_ORIGIN_Z:   shadow_origin_z   <= ring_in_data[15:0];
        ADDR_CELL_SHIFT: shadow_cell_shift <= ring_in_data[3:0];
        ADDR_K:          shadow_k          <= ring_in_data[5:0];
        default:         ;
      endcase
    end
  end

  // Current copy
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      current_radius     <= RESET_RADIUS;
      current_origin_x   <= RESET_ORIGIN;
      current_origin_y   <= RESET_ORIGIN;
      current_origin_z   <= RESET_ORIGIN;
      current_cell_shift <= RESET_CELL_SHIFT;
      current_k          <= RESET_K;
    end else if (commit) begin
      current_radius     <= shadow_radius;
      current_origin_x   <= shadow_origin_x;
      current_origin_y   <= shadow_origin_y;
      current_origin_z   <= shadow_origin_z;
      current_cell_shift <= shadow_cell_shift;
      current_k          <= shadow_k;
    end
  end

  // Request side
  assign start_transfer = pending && !request && !ack_ring && !commit;

  // A reset leaves a transfer pending, so the defaults reach the core.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      if (commit) begin
        pending <= 1'b1;
      end else if (start_transfer) begin
        pending <= 1'b0;
      end
      if (start_transfer) begin
        request <= 1'b1;
      end else if (ack_ring) begin
        request <= 1'b0;
      end
    end
  end

  // The transfer word is not reset and does not load during a reset, so it stays
  // stable under a core capture that overlaps a ring reset.
  always_ff @(posedge clk_ring) begin
    if (start_transfer && !ring_reset) begin
      transfer <= {current_k, current_cell_shift, current_origin_z, current_origin_y,
                   current_origin_x, current_radius};
    end
  end

  bqu_sync u_ack_sync (
    .clk     (clk_ring),
    .data_in (ack),
    .data_out(ack_ring)
  );

  // Acknowledge side
  bqu_sync u_request_sync (
    .clk     (clk_core),
    .data_in (request),
    .data_out(request_core)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ack <= 1'b0;
    end else begin
      ack <= request_core;
    end
  end

  // Configuration last received, kept through a core reset
  always_ff @(posedge clk_core) begin
    if (request_core && !ack) begin
      {cfg_k, cfg_cell_shift, cfg_origin_z, cfg_origin_y, cfg_origin_x, cfg_radius} <= transfer;
    end
  end

endmodule
