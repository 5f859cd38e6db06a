// Particle queue

module cdep_ptcl_queue (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         in_valid,
  input  [97:0] in_data,
  output        out_valid,
  output [97:0] out_data,
  input         out_ready,
  output reg    ptcl_credit
);

  assign out_valid = 1'b0;
  assign out_data = 98'd0;

  always @(posedge clk) begin
    if (!rst_n)
      ptcl_credit <= 1'b0;
    else
      ptcl_credit <= out_valid && out_ready;
  end

endmodule
