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

  always @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 4'd0;
      upd_word <= 28'd0;
      upd_half <= 4'd0;
      upd_value <= 128'd0;
      ptcl_retire <= 1'b0;
      ptcl_drop <= 1'b0;
    end
  end

endmodule
