// Seam buffer

module cdep_seam_buf (
  input  wire        clk,
  input  wire        bist_active,
  input  wire        bist_read,
  input  wire        bist_write,
  input  wire [7:0]  bist_address,
  input  wire [63:0] bist_write_data,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  wire        ram_enable;
  wire        ram_write;
  wire [7:0]  ram_address;
  wire [63:0] ram_write_data;

  // Give the macro to the BIST while it runs
  assign ram_enable = bist_active ? (bist_read | bist_write) : enable;
  assign ram_write = bist_active ? bist_write : write;
  assign ram_address = bist_active ? bist_address : address;
  assign ram_write_data = bist_active ? bist_write_data : write_data;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data),
    .rd_out  (read_data)
  );

endmodule
