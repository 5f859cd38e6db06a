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

  always @(posedge clk) begin
    if (!rst_n) begin
      flux_valid <= 1'b0;
      flux_slot <= 2'd0;
      flux_last <= 1'b0;
      flux_drop <= 1'b0;
      flux_own <= 1'b0;
      flux_cell <= 10'd0;
      flux_value <= 48'd0;
      flux_weight <= 24'd0;
    end
  end

endmodule
