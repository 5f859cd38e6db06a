// Current component pipe

module cdep_comp_pipe #(
  parameter LANES = 4,
  parameter COMPONENT = 0
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              flux_valid,
  input        [1:0] flux_slot,
  input              flux_last,
  input              flux_drop,
  input              flux_own,
  input        [9:0] flux_cell,
  input       [47:0] flux_value,
  input       [23:0] flux_weight,
  output reg   [3:0] upd_valid,
  output reg  [27:0] upd_word,
  output reg   [3:0] upd_half,
  output reg [127:0] upd_value,
  output reg         ptcl_retire,
  output reg         ptcl_drop
);

  localparam SLOTS = (8 + LANES - 1) / LANES;
  localparam AXIS_A = (COMPONENT == 0) ? 1 : 0;
  localparam AXIS_B = (COMPONENT == 2) ? 1 : 2;

  // Pick the own flux and the two transverse weights
  wire [15:0] in_flux = flux_value[16*COMPONENT +: 16];
  wire  [7:0] in_weight_a = flux_weight[8*AXIS_A +: 8];
  wire  [7:0] in_weight_b = flux_weight[8*AXIS_B +: 8];

  // Move the tags down the stages
  reg  [4:0] tag_valid;
  reg  [9:0] tag_slot;
  reg  [5:0] tag_last;
  reg  [5:0] tag_drop;
  reg  [2:0] retire_delay;
  reg  [2:0] drop_delay;

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 5'd0;
      tag_slot <= 10'd0;
      tag_last <= 6'd0;
      tag_drop <= 6'd0;
    end else begin
      tag_valid <= {tag_valid[3:0], flux_valid};
      tag_slot <= {tag_slot[7:0], flux_slot};
      tag_last <= {tag_last[4:0], flux_valid && flux_last};
      tag_drop <= {tag_drop[4:0], flux_valid && flux_last && flux_drop};
    end
  end

  // Gate each stage on the tag entering it
  wire hold_clock;
  wire [5:0] stage_clock;

  cdep_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (flux_valid && (flux_slot == 2'd0)),
    .test_enable (scan_en),
    .gclk        (hold_clock)
  );

  cdep_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (flux_valid),
    .test_enable (scan_en),
    .gclk        (stage_clock[0])
  );

  genvar stage;
  generate
    for (stage = 1; stage < 6; stage = stage + 1) begin : gate_gen
      cdep_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (tag_valid[stage-1]),
        .test_enable (scan_en),
        .gclk        (stage_clock[stage])
      );
    end
  endgenerate

  // Hold segment 1 for the slots after the first
  reg [15:0] hold_flux;
  reg  [7:0] hold_weight_a;
  reg  [7:0] hold_weight_b;
  reg  [9:0] hold_cell;
  reg        hold_own;

  always @(posedge hold_clock) begin
    hold_flux <= in_flux;
    hold_weight_a <= in_weight_a;
    hold_weight_b <= in_weight_b;
    hold_cell <= flux_cell;
    hold_own <= flux_own;
  end

  // Lane results at the last stage
  wire [25*LANES-1:0] last_contribution;
  wire [25*LANES-1:0] last_previous;
  wire [16*LANES-1:0] last_flux;
  wire  [7*LANES-1:0] last_word;
  wire    [LANES-1:0] last_half;
  wire    [LANES-1:0] last_valid;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_gen

      // Find the update of this lane in the current slot
      reg       lane_used;
      reg       from_hold;
      reg [1:0] bank;
      integer   slot;
      integer   update;

      always @* begin
        lane_used = 1'b0;
        from_hold = 1'b0;
        bank = 2'd0;
        update = 0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
          update = slot * LANES + lane;
          if (flux_slot == slot) begin
            lane_used = (update < 8);
            from_hold = (update < 4) && (slot != 0);
            bank = update % 4;
          end
        end
      end

      wire [15:0] source_flux = from_hold ? hold_flux : in_flux;
      wire  [7:0] source_weight_a = from_hold ? hold_weight_a : in_weight_a;
      wire  [7:0] source_weight_b = from_hold ? hold_weight_b : in_weight_b;
      wire  [9:0] source_cell = from_hold ? hold_cell : flux_cell;
      wire        source_own = from_hold ? hold_own : flux_own;

      // Place the node of this bank around the cell
      wire [3:0] cell_i = source_cell[3:0];
      wire [2:0] cell_j = source_cell[6:4];
      wire [2:0] cell_k = source_cell[9:7];
      wire       offset_a;
      wire       offset_b;
      wire [3:0] node_i;
      wire [2:0] node_j;
      wire [2:0] node_k;
      wire [6:0] word;
      wire       half;

      if (COMPONENT == 0) begin : x_gen
        assign offset_a = bank[1] ^ cell_j[0] ^ cell_i[1];
        assign offset_b = bank[0] ^ cell_k[0] ^ cell_i[2];
        assign node_i = cell_i;
        assign node_j = cell_j + {2'd0, offset_a};
        assign node_k = cell_k + {2'd0, offset_b};
        assign word = {node_i[3:1], node_j[2:1], node_k[2:1]};
        assign half = node_i[0];
      end else if (COMPONENT == 1) begin : y_gen
        assign offset_a = bank[1] ^ cell_i[0];
        assign node_i = cell_i + {3'd0, offset_a};
        assign offset_b = bank[0] ^ node_i[1] ^ cell_k[0];
        assign node_j = cell_j;
        assign node_k = cell_k + {2'd0, offset_b};
        assign word = {node_i[3], node_j, node_k};
        assign half = node_i[2];
      end else begin : z_gen
        assign offset_a = bank[1] ^ cell_i[0];
        assign node_i = cell_i + {3'd0, offset_a};
        assign offset_b = bank[0] ^ node_i[1] ^ cell_j[0];
        assign node_j = cell_j + {2'd0, offset_b};
        assign node_k = cell_k;
        assign word = {node_i[3], node_k, node_j};
        assign half = node_i[2];
      end

      // Stage 1: lane operands
      reg [15:0] stage1_flux;
      reg  [7:0] stage1_weight_a;
      reg  [7:0] stage1_weight_b;
      reg        stage1_offset_a;
      reg        stage1_offset_b;
      reg  [6:0] stage1_word;
      reg        stage1_half;
      reg        stage1_valid;

      always @(posedge stage_clock[0]) begin
        stage1_flux <= source_flux;
        stage1_weight_a <= source_weight_a;
        stage1_weight_b <= source_weight_b;
        stage1_offset_a <= offset_a;
        stage1_offset_b <= offset_b;
        stage1_word <= word;
        stage1_half <= half;
        stage1_valid <= lane_used && source_own;
      end

      // Stage 2: flux times weight a
      wire signed [23:0] product_a = $signed(stage1_flux) * $signed({1'b0, stage1_weight_a});

      reg [23:0] stage2_product;
      reg [15:0] stage2_flux;
      reg  [7:0] stage2_weight_b;
      reg        stage2_offset_a;
      reg        stage2_offset_b;
      reg  [6:0] stage2_word;
      reg        stage2_half;
      reg        stage2_valid;

      always @(posedge stage_clock[1]) begin
        stage2_product <= product_a;
        stage2_flux <= stage1_flux;
        stage2_weight_b <= stage1_weight_b;
        stage2_offset_a <= stage1_offset_a;
        stage2_offset_b <= stage1_offset_b;
        stage2_word <= stage1_word;
        stage2_half <= stage1_half;
        stage2_valid <= stage1_valid;
      end

      // Stage 3: factor a, taking 256 - W as (F << 8) - F * W
      wire [24:0] factor_a = stage2_offset_a ? {stage2_product[23], stage2_product} : ({stage2_flux[15], stage2_flux, 8'd0} - {stage2_product[23], stage2_product});

      reg [24:0] stage3_partial;
      reg [15:0] stage3_flux;
      reg  [7:0] stage3_weight_b;
      reg        stage3_offset_b;
      reg  [6:0] stage3_word;
      reg        stage3_half;
      reg        stage3_valid;

      always @(posedge stage_clock[2]) begin
        stage3_partial <= factor_a;
        stage3_flux <= stage2_flux;
        stage3_weight_b <= stage2_weight_b;
        stage3_offset_b <= stage2_offset_b;
        stage3_word <= stage2_word;
        stage3_half <= stage2_half;
        stage3_valid <= stage2_valid;
      end

      // Stage 4: partial times weight b
      wire signed [32:0] product_b = $signed(stage3_partial) * $signed({1'b0, stage3_weight_b});

      reg [32:0] stage4_product;
      reg [24:0] stage4_partial;
      reg [15:0] stage4_flux;
      reg        stage4_offset_b;
      reg  [6:0] stage4_word;
      reg        stage4_half;
      reg        stage4_valid;

      always @(posedge stage_clock[3]) begin
        stage4_product <= product_b;
        stage4_partial <= stage3_partial;
        stage4_flux <= stage3_flux;
        stage4_offset_b <= stage3_offset_b;
        stage4_word <= stage3_word;
        stage4_half <= stage3_half;
        stage4_valid <= stage3_valid;
      end

      // Stage 5: factor b and the shift by 8
      wire [32:0] factor_b = stage4_offset_b ? stage4_product : ({stage4_partial, 8'd0} - stage4_product);

      reg [24:0] stage5_contribution;
      reg [24:0] stage5_previous;
      reg [15:0] stage5_flux;
      reg  [6:0] stage5_word;
      reg        stage5_half;
      reg        stage5_valid;

      always @(posedge stage_clock[4]) begin
        stage5_contribution <= factor_b[32:8];
        stage5_flux <= stage4_flux;
        stage5_word <= stage4_word;
        stage5_half <= stage4_half;
        stage5_valid <= stage4_valid;
      end

      // Keep the slot before for the bank 3 remainder
      always @(posedge stage_clock[5]) begin
        stage5_previous <= stage5_contribution;
      end

      assign last_contribution[25*lane +: 25] = stage5_contribution;
      assign last_previous[25*lane +: 25] = stage5_previous;
      assign last_flux[16*lane +: 16] = stage5_flux;
      assign last_word[7*lane +: 7] = stage5_word;
      assign last_half[lane] = stage5_half;
      assign last_valid[lane] = stage5_valid;
    end
  endgenerate

  // Route lanes to banks
  wire [1:0] last_slot = tag_slot[9:8];

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : bank_gen
      reg        bank_valid;
      reg  [6:0] bank_word;
      reg        bank_half;
      reg [24:0] bank_value;
      integer    slot;
      integer    lane_index;
      integer    update;
      integer    term;
      integer    source;

      always @* begin
        bank_valid = 1'b0;
        bank_word = 7'd0;
        bank_half = 1'b0;
        bank_value = 25'd0;
        update = 0;
        source = 0;
        term = 0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
          for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            update = slot * LANES + lane_index;
            if ((last_slot == slot) && (update < 8) && (update % 4 == bank)) begin
              bank_valid = last_valid[lane_index];
              bank_word = last_word[7*lane_index +: 7];
              bank_half = last_half[lane_index];
              if (bank == 3) begin
                // Give bank 3 the rest of F << 8 so the segment conserves charge
                bank_value = {last_flux[16*lane_index+15], last_flux[16*lane_index +: 16], 8'd0};
                for (term = 1; term < 4; term = term + 1) begin
                  source = update - term;
                  if (source / LANES == slot)
                    bank_value = bank_value - last_contribution[25*(source % LANES) +: 25];
                  else
                    bank_value = bank_value - last_previous[25*(source % LANES) +: 25];
                end
              end else begin
                bank_value = last_contribution[25*lane_index +: 25];
              end
            end
          end
        end
      end

      // Register the update for the accumulator
      always @(posedge clk) begin
        if (!rst_n)
          upd_valid[bank] <= 1'b0;
        else
          upd_valid[bank] <= tag_valid[4] && bank_valid;
      end

      always @(posedge stage_clock[5]) begin
        upd_word[7*bank +: 7] <= bank_word;
        upd_half[bank] <= bank_half;
        upd_value[32*bank +: 32] <= {{7{bank_value[24]}}, bank_value};
      end
    end
  endgenerate

  // Retire once the last write has landed, three cycles after the accumulator takes it
  always @(posedge clk) begin
    if (!rst_n) begin
      retire_delay <= 3'd0;
      drop_delay <= 3'd0;
      ptcl_retire <= 1'b0;
      ptcl_drop <= 1'b0;
    end else begin
      retire_delay <= {retire_delay[1:0], tag_last[5]};
      drop_delay <= {drop_delay[1:0], tag_drop[5]};
      ptcl_retire <= retire_delay[2];
      ptcl_drop <= drop_delay[2];
    end
  end

endmodule
