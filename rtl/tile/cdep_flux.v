// Segment flux and weights

module cdep_flux (
  input             clk,
  input             rst_n,
  input             scan_en,
  input      [63:0] cfg_charge,
  input             seg_valid,
  input       [1:0] seg_slot,
  input             seg_last,
  input             seg_drop,
  input             seg_own,
  input       [1:0] seg_species,
  input      [47:0] seg_start,
  input      [47:0] seg_end,
  input       [9:0] seg_cell,
  output reg        flux_valid,
  output reg  [1:0] flux_slot,
  output reg        flux_last,
  output reg        flux_drop,
  output reg        flux_own,
  output reg  [9:0] flux_cell,
  output reg [47:0] flux_value,
  output reg [23:0] flux_weight
);

  reg        stage_valid;
  reg  [1:0] stage_slot;
  reg        stage_last;
  reg        stage_drop;
  reg        stage_own;
  reg  [9:0] stage_cell;
  reg [15:0] stage_charge;
  reg [35:0] stage_displacement;
  reg [23:0] stage_weight;
  reg        product_valid;
  reg  [1:0] product_slot;
  reg        product_last;
  reg        product_drop;
  reg        product_own;
  reg  [9:0] product_cell;
  reg [23:0] product_weight;
  reg [65:0] product_low;
  reg [65:0] product_high;
  wire       stage_clock;
  wire       product_clock;
  wire       output_clock;

  // Move the tags
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_slot <= 2'd0;
      stage_last <= 1'b0;
      product_valid <= 1'b0;
      product_slot <= 2'd0;
      product_last <= 1'b0;
      flux_valid <= 1'b0;
      flux_slot <= 2'd0;
      flux_last <= 1'b0;
    end else begin
      stage_valid <= seg_valid;
      stage_slot <= seg_slot;
      stage_last <= seg_last;
      product_valid <= stage_valid;
      product_slot <= stage_slot;
      product_last <= stage_last;
      flux_valid <= product_valid;
      flux_slot <= product_slot;
      flux_last <= product_last;
    end
  end

  // Form displacement and midpoint weight per axis
  cdep_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (seg_valid),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  genvar axis;
  generate
    for (axis = 0; axis < 3; axis = axis + 1) begin : axis_gen
      wire [15:0] start = seg_start[16*axis +: 16];
      wire [15:0] finish = seg_end[16*axis +: 16];
      wire [15:0] displacement = finish - start;
      wire [11:0] position_sum = finish[11:0] + start[11:0];

      // Keep 12 bits of the displacement because a kept segment is shorter than one cell
      always @(posedge stage_clock) begin
        stage_displacement[12*axis +: 12] <= displacement[11:0];
        stage_weight[8*axis +: 8] <= position_sum[11:4];
      end
    end
  endgenerate

  always @(posedge stage_clock) begin
    stage_drop <= seg_drop;
    stage_own <= seg_own;
    stage_cell <= seg_cell;
    stage_charge <= cfg_charge[16*seg_species +: 16];
  end

  // Multiply charge by the low and high six bits of the displacement
  cdep_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gclk        (product_clock)
  );

  generate
    for (axis = 0; axis < 3; axis = axis + 1) begin : product_gen
      wire [11:0] displacement = stage_displacement[12*axis +: 12];
      wire signed [21:0] low = $signed(stage_charge) * $signed({1'b0, displacement[5:0]});
      wire signed [21:0] high = $signed(stage_charge) * $signed(displacement[11:6]);

      always @(posedge product_clock) begin
        product_low[22*axis +: 22] <= low;
        product_high[22*axis +: 22] <= high;
      end
    end
  endgenerate

  always @(posedge product_clock) begin
    product_drop <= stage_drop;
    product_own <= stage_own;
    product_cell <= stage_cell;
    product_weight <= stage_weight;
  end

  // Add the halves and keep the flux bits
  cdep_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  generate
    for (axis = 0; axis < 3; axis = axis + 1) begin : flux_gen
      wire [27:0] low = {{6{product_low[22*axis+21]}}, product_low[22*axis +: 22]};
      wire [27:0] high = {product_high[22*axis +: 22], 6'd0};
      wire [27:0] product = high + low;

      always @(posedge output_clock) begin
        flux_value[16*axis +: 16] <= product[26:11];
      end
    end
  endgenerate

  always @(posedge output_clock) begin
    flux_drop <= product_drop;
    flux_own <= product_own;
    flux_cell <= product_cell;
    flux_weight <= product_weight;
  end

endmodule
