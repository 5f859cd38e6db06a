// Reset synchronizer

module cdep_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_n_sync
);

  reg first_stage;
  reg second_stage;

  // Sample the port reset twice, so that both of its edges become synchronous
  always @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // Hold the reset off in test mode
  assign rst_n_sync = second_stage | test_mode;

endmodule
