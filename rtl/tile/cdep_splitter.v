// Zigzag segment splitter

module cdep_splitter #(
  parameter LANES = 4
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             in_valid,
  input      [97:0] in_data,
  output            in_ready,
  output reg        seg_valid,
  output reg  [1:0] seg_slot,
  output reg        seg_last,
  output reg        seg_drop,
  output reg        seg_own,
  output reg  [1:0] seg_species,
  output reg [47:0] seg_start,
  output reg [47:0] seg_end,
  output reg  [9:0] seg_cell
);

  localparam SLOTS = (8 + LANES - 1) / LANES;
  localparam [1:0] LAST_SLOT = SLOTS - 1;

  reg        active;
  reg  [1:0] slot;
  wire       take;
  wire       record_clock;
  wire       output_clock;
  reg [97:0] record;

  // Take one record per group of slots
  assign in_ready = !active || (slot == LAST_SLOT);
  assign take = in_valid && in_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 2'd0;
    end else if (take) begin
      active <= 1'b1;
      slot <= 2'd0;
    end else if (active) begin
      active <= (slot != LAST_SLOT);
      slot <= slot + 2'd1;
    end
  end

  cdep_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (record_clock)
  );

  always @(posedge record_clock) begin
    record <= in_data;
  end

  // Split each axis at its relay point
  wire [2:0]  axis_keep;
  wire [2:0]  old_own;
  wire [2:0]  new_own;
  wire [47:0] relay;

  genvar axis;
  generate
    for (axis = 0; axis < 3; axis = axis + 1) begin : axis_gen
      wire [15:0] old_position = record[16*axis +: 16];
      wire [15:0] new_position = record[48 + 16*axis +: 16];
      wire  [4:0] old_cell = old_position[15:11];
      wire  [4:0] new_cell = new_position[15:11];
      wire [16:0] position_sum = {old_position[15], old_position} + {new_position[15], new_position};
      wire [16:0] displacement = {new_position[15], new_position} - {old_position[15], old_position};
      wire        short_move;
      wire        old_in_range;
      wire        new_in_range;

      // Keep moves shorter than one cell
      assign short_move = (displacement[16:11] == 6'b000000) || ((displacement[16:11] == 6'b111111) && (displacement[10:0] != 11'd0));

      // Use the midpoint within one cell, else the face between the two cells
      assign relay[16*axis +: 16] = (old_cell == new_cell) ? position_sum[16:1] : {(displacement[16] ? old_cell : new_cell), 11'd0};

      // Check the margin and the own cells
      if (axis == 0) begin : x_gen
        assign old_in_range = !old_cell[4] || (old_cell == 5'b11111);
        assign new_in_range = !new_cell[4] || (new_cell == 5'b11111);
        assign old_own[axis] = !old_cell[4] && (old_cell[3:0] != 4'd15);
        assign new_own[axis] = !new_cell[4] && (new_cell[3:0] != 4'd15);
      end else begin : yz_gen
        assign old_in_range = (old_cell[4:3] == 2'b00) || (old_cell == 5'b11111);
        assign new_in_range = (new_cell[4:3] == 2'b00) || (new_cell == 5'b11111);
        assign old_own[axis] = (old_cell[4:3] == 2'b00) && (old_cell[2:0] != 3'd7);
        assign new_own[axis] = (new_cell[4:3] == 2'b00) && (new_cell[2:0] != 3'd7);
      end

      assign axis_keep[axis] = short_move && old_in_range && new_in_range;
    end
  endgenerate

  wire drop = !(&axis_keep);

  // Send segment 1 in slot 0 and segment 2 in every later slot
  always @(posedge clk) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
      seg_slot <= 2'd0;
      seg_last <= 1'b0;
    end else begin
      seg_valid <= active;
      seg_slot <= slot;
      seg_last <= active && (slot == LAST_SLOT);
    end
  end

  cdep_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always @(posedge output_clock) begin
    seg_drop <= drop;
    seg_species <= record[97:96];
    if (slot == 2'd0) begin
      seg_own <= !drop && (&old_own);
      seg_start <= record[47:0];
      seg_end <= relay;
      seg_cell <= {axis_gen[2].old_cell[2:0], axis_gen[1].old_cell[2:0], axis_gen[0].old_cell[3:0]};
    end else begin
      seg_own <= !drop && (&new_own);
      seg_start <= relay;
      seg_end <= record[95:48];
      seg_cell <= {axis_gen[2].new_cell[2:0], axis_gen[1].new_cell[2:0], axis_gen[0].new_cell[3:0]};
    end
  end

endmodule
