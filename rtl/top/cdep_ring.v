// Register ring node

module cdep_ring (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_in_valid,
  input  wire [15:0] ring_in_data,
  output reg         ring_out_valid,
  output reg  [15:0] ring_out_data,
  output reg         request,
  output reg  [2:0]  command,
  output reg  [63:0] shadow_charge,
  output reg  [27:0] shadow_tile_map,
  input  wire        acknowledge,
  input  wire        core_busy,
  input  wire [15:0] core_dropped,
  input  wire        core_aborted,
  input  wire        core_overflow,
  input  wire        core_seam_overflow,
  input  wire        core_clear_needed,
  input  wire [5:0]  core_bist_result
);

  localparam [15:0] IDENTIFIER = 16'hCD01;
  localparam [2:0]  COMMAND_APPLY = 3'd1;

  localparam [3:0] ADDRESS_ID          = 4'h0;
  localparam [3:0] ADDRESS_CHARGE0     = 4'h1;
  localparam [3:0] ADDRESS_CHARGE1     = 4'h2;
  localparam [3:0] ADDRESS_CHARGE2     = 4'h3;
  localparam [3:0] ADDRESS_CHARGE3     = 4'h4;
  localparam [3:0] ADDRESS_TILE0       = 4'h5;
  localparam [3:0] ADDRESS_TILE1       = 4'h6;
  localparam [3:0] ADDRESS_TILE2       = 4'h7;
  localparam [3:0] ADDRESS_TILE3       = 4'h8;
  localparam [3:0] ADDRESS_COMMAND     = 4'h9;
  localparam [3:0] ADDRESS_STATUS      = 4'hA;
  localparam [3:0] ADDRESS_DROPPED     = 4'hB;
  localparam [3:0] ADDRESS_REFUSED     = 4'hC;
  localparam [3:0] ADDRESS_BIST_RESULT = 4'hD;

  // Core levels into the ring domain
  wire acknowledge_sync;
  wire busy_sync;

  cdep_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  cdep_sync u_busy_sync (
    .clk (clk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  // Command state seen from the ring
  reg blocked;
  reg status_refused;
  wire command_open = request | acknowledge_sync | busy_sync;

  // Frame tracking
  reg [1:0]  position;
  reg        discard;
  reg [15:0] header;
  reg [15:0] address;
  reg [15:0] write_data;

  wire [1:0] kind = header[15:14];
  wire [7:0] hops = header[7:0];
  wire       frame_request = !kind[1];
  wire       frame_target = frame_request && (hops == 8'd0);
  wire       frame_write = frame_target && (kind == 2'd0);
  wire       frame_read = frame_target && (kind == 2'd1);
  wire       address_listed = (address[15:4] == 12'd0) && (address[3:0] <= ADDRESS_BIST_RESULT);
  wire [3:0] address_index = address[3:0];

  // Status snapshot from the last acknowledge
  reg [15:0] dropped;
  reg        aborted;
  reg        overflow;
  reg        seam_overflow;
  reg        clear_needed;
  reg [5:0]  bist_result;
  reg [15:0] refused_count;

  wire [15:0] status_word = {9'd0, blocked, clear_needed, seam_overflow, overflow, aborted, status_refused, command_open};

  // Read the addressed register
  reg [15:0] read_value;
  always @* begin
    read_value = 16'd0;
    if (address_listed) begin
      case (address_index)
        ADDRESS_ID:          read_value = IDENTIFIER;
        ADDRESS_CHARGE0:     read_value = shadow_charge[15:0];
        ADDRESS_CHARGE1:     read_value = shadow_charge[31:16];
        ADDRESS_CHARGE2:     read_value = shadow_charge[47:32];
        ADDRESS_CHARGE3:     read_value = shadow_charge[63:48];
        ADDRESS_TILE0:       read_value = {9'd0, shadow_tile_map[6:0]};
        ADDRESS_TILE1:       read_value = {9'd0, shadow_tile_map[13:7]};
        ADDRESS_TILE2:       read_value = {9'd0, shadow_tile_map[20:14]};
        ADDRESS_TILE3:       read_value = {9'd0, shadow_tile_map[27:21]};
        ADDRESS_STATUS:      read_value = status_word;
        ADDRESS_DROPPED:     read_value = dropped;
        ADDRESS_REFUSED:     read_value = refused_count;
        ADDRESS_BIST_RESULT: read_value = {bist_result[5], 10'd0, bist_result[4:0]};
        default:             read_value = 16'd0;
      endcase
    end
  end

  // Collect a frame and check its length
  always @(posedge clk) begin
    if (!rst_n) begin
      position <= 2'd0;
      discard <= 1'b1;
      header <= 16'd0;
      address <= 16'd0;
      write_data <= 16'd0;
    end else if (!ring_in_valid) begin
      position <= 2'd0;
      discard <= 1'b0;
    end else if (discard || (position == 2'd3)) begin
      discard <= 1'b1;
    end else begin
      position <= position + 2'd1;
      case (position)
        2'd0:    header <= ring_in_data;
        2'd1:    address <= ring_in_data;
        default: write_data <= ring_in_data;
      endcase
    end
  end

  // A frame of exactly three flits ends in this idle cycle
  wire frame_end = !ring_in_valid && !discard && (position == 2'd3);

  wire shadow_address = address_listed && (address_index >= ADDRESS_CHARGE0) && (address_index <= ADDRESS_TILE3);
  wire command_address = address_listed && (address_index == ADDRESS_COMMAND);
  wire command_known = (write_data >= 16'd1) && (write_data <= 16'd4);
  wire apply_open = command_open && (command == COMMAND_APPLY);
  wire shadow_refused = blocked || apply_open;
  wire command_refused = blocked || command_open || !command_known;
  wire refused = (shadow_address && shadow_refused) || (command_address && command_refused);
  wire shadow_write = frame_end && frame_write && shadow_address && !shadow_refused;
  wire command_write = frame_end && frame_write && command_address;
  wire command_accepted = command_write && !command_refused;

  // Send the frame on in the cycle after its idle, as a response when it was for this node.
  // The data flit's choice is kept from the idle, since the next frame's header can follow it.
  reg [1:0] emit;
  reg       emit_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      emit <= 2'd0;
      emit_read <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else if (frame_end) begin
      emit <= 2'd1;
      emit_read <= frame_read;
      ring_out_valid <= 1'b1;
      if (frame_target) begin
        ring_out_data <= {1'b1, kind[0], frame_write && refused, 13'd0};
      end else if (frame_request) begin
        ring_out_data <= {header[15:8], hops - 8'd1};
      end else begin
        ring_out_data <= header;
      end
    end else if (emit == 2'd1) begin
      emit <= 2'd2;
      ring_out_valid <= 1'b1;
      ring_out_data <= address;
    end else if (emit == 2'd2) begin
      emit <= 2'd0;
      ring_out_valid <= 1'b1;
      ring_out_data <= emit_read ? read_value : write_data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end
  end

  // Write the shadow registers
  always @(posedge clk) begin
    if (!rst_n) begin
      shadow_charge <= 64'd0;
      shadow_tile_map <= 28'd0;
    end else if (shadow_write) begin
      case (address_index)
        ADDRESS_CHARGE0: shadow_charge[15:0] <= write_data;
        ADDRESS_CHARGE1: shadow_charge[31:16] <= write_data;
        ADDRESS_CHARGE2: shadow_charge[47:32] <= write_data;
        ADDRESS_CHARGE3: shadow_charge[63:48] <= write_data;
        ADDRESS_TILE0:   shadow_tile_map[6:0] <= write_data[6:0];
        ADDRESS_TILE1:   shadow_tile_map[13:7] <= write_data[6:0];
        ADDRESS_TILE2:   shadow_tile_map[20:14] <= write_data[6:0];
        default:         shadow_tile_map[27:21] <= write_data[6:0];
      endcase
    end
  end

  // Count refused shadow writes
  always @(posedge clk) begin
    if (!rst_n) begin
      refused_count <= 16'd0;
    end else if (frame_end && frame_write && shadow_address && shadow_refused && (refused_count != 16'hFFFF)) begin
      refused_count <= refused_count + 16'd1;
    end
  end

  // Ring side of the command handshake
  always @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      command <= 3'd0;
      status_refused <= 1'b0;
      dropped <= 16'd0;
      aborted <= 1'b0;
      overflow <= 1'b0;
      seam_overflow <= 1'b0;
      clear_needed <= 1'b0;
      bist_result <= 6'd0;
    end else begin
      if (command_accepted) begin
        request <= 1'b1;
        command <= write_data[2:0];
        status_refused <= 1'b0;
      end else if (command_write) begin
        status_refused <= 1'b1;
      end

      // Take the snapshot with the acknowledge, then drop the request
      if (request && acknowledge_sync) begin
        request <= 1'b0;
        dropped <= core_dropped;
        aborted <= core_aborted;
        overflow <= core_overflow;
        seam_overflow <= core_seam_overflow;
        clear_needed <= core_clear_needed;
        bist_result <= core_bist_result;
      end
    end
  end

  // Refuse commands and shadow writes after a ring reset until the core is idle
  always @(posedge clk) begin
    if (!rst_n) begin
      blocked <= 1'b1;
    end else if (!busy_sync && !acknowledge_sync) begin
      blocked <= 1'b0;
    end
  end

endmodule
