// Single-port RAM model, 256 x 64

module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  reg [63:0] memory [0:255];
  reg [63:0] read_data;

  assign rd_out = read_data;

  // Write a whole word, or read one
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read data is undefined in a write cycle, as a read and a write of one word meet there
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        read_data <= {64{1'bx}};
      end else begin
        read_data <= memory[addr_in];
      end
    end
  end

endmodule
