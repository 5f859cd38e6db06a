// Current bank

module cdep_bank (
  input  wire        clk,
  input  wire        accum_read,
  input  wire [6:0]  accum_read_word,
  input  wire        accum_write,
  input  wire [6:0]  accum_write_word,
  input  wire [63:0] accum_write_data,
  input  wire [63:0] accum_write_mask,
  input  wire        drain_read,
  input  wire        drain_write,
  input  wire [6:0]  drain_word,
  input  wire        bist_active,
  input  wire        bist_read,
  input  wire        bist_write,
  input  wire [6:0]  bist_word,
  input  wire [63:0] bist_data,
  output wire [63:0] read_data
);

  // Select the read port
  wire       read_enable = bist_active ? bist_read : (drain_read || accum_read);
  wire [6:0] read_word   = bist_active ? bist_word :
                           drain_read  ? drain_word :
                           accum_read_word;

  // Select the write port, where a clear writes zeros to the whole word
  wire        write_enable = bist_active ? bist_write : (drain_write || accum_write);
  wire [6:0]  write_word   = bist_active ? bist_word :
                             drain_write ? drain_word :
                             accum_write_word;
  wire [63:0] write_data   = bist_active ? bist_data :
                             drain_write ? {64{1'b0}} :
                             accum_write_data;
  wire [63:0] write_mask   = (bist_active || drain_write) ? {64{1'b1}} : accum_write_mask;

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_word),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_word),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
