// Test clock mux

module cdep_clock_mux (
  input  wire clk,
  input  wire scan_clk,
  input  wire test_mode,
  output wire clk_out
);

  assign clk_out = test_mode ? scan_clk : clk;

endmodule
