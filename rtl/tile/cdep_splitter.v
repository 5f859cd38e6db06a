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

  assign in_ready = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
      seg_slot <= 2'd0;
      seg_last <= 1'b0;
      seg_drop <= 1'b0;
      seg_own <= 1'b0;
      seg_species <= 2'd0;
      seg_start <= 48'd0;
      seg_end <= 48'd0;
      seg_cell <= 10'd0;
    end
  end

endmodule
