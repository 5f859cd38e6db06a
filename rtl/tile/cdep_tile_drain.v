// Partition drain and clear

module cdep_tile_drain (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         clear,
  output reg          clear_done,
  input  wire         request,
  input  wire [8:0]   line,
  output wire [11:0]  bank_read,
  output wire         bank_write,
  output wire [83:0]  bank_word,
  input  wire [767:0] bank_read_data,
  output reg          drain_valid,
  output reg  [255:0] drain_data
);

  // Split the line into component, k, j and half
  wire [1:0] component = line[8:7];
  wire [2:0] k         = line[6:4];
  wire [2:0] j         = line[3:1];
  wire       h         = line[0];

  // Count the words of a clear
  reg       clearing;
  reg [6:0] clear_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b0;
      clear_word <= 7'd0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clearing && (clear_word == 7'd127);
      if (clear) begin
        clearing   <= 1'b1;
        clear_word <= 7'd0;
      end else if (clearing) begin
        clearing   <= (clear_word != 7'd127);
        clear_word <= clear_word + 7'd1;
      end
    end
  end

  // Map the line to the word of each bank, skewed by the bank for Jx
  wire [6:0] word_x [0:3];
  wire [6:0] word_y = {h, j, k};
  wire [6:0] word_z = {h, k, j};

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_word
      assign word_x[b] = {h, b[0] ^ k[0], b[1] ^ j[0], j[2:1], k[2:1]};
      assign bank_word[7*b +: 7]      = clearing ? clear_word : word_x[b];
      assign bank_word[7*(b+4) +: 7]  = clearing ? clear_word : word_y;
      assign bank_word[7*(b+8) +: 7]  = clearing ? clear_word : word_z;
      assign bank_read[b]             = request && (component == 2'd0);
      assign bank_read[b+4]           = request && (component == 2'd1);
      assign bank_read[b+8]           = request && (component == 2'd2);
    end
  endgenerate

  assign bank_write = clearing;

  // Hold the line's order selects until its data returns
  reg       returning;
  reg [1:0] return_component;
  reg       return_j0;
  reg       return_k0;

  always @(posedge clk) begin
    if (!rst_n) begin
      returning <= 1'b0;
    end else begin
      returning <= request;
    end
  end

  always @(posedge clk) begin
    return_component <= component;
    return_j0        <= j[0];
    return_k0        <= k[0];
  end

  // Order the eight currents by node, taking bank and half from the i bits
  reg [255:0] ordered;
  integer n;
  reg [1:0] bank;
  reg       half;

  always @(*) begin
    ordered = {256{1'b0}};
    for (n = 0; n < 8; n = n + 1) begin
      case (return_component)
        2'd0: begin
          bank = {return_j0 ^ n[1], return_k0 ^ n[2]};
          half = n[0];
          ordered[32*n +: 32] = bank_read_data[64*bank + 32*half +: 32];
        end
        2'd1: begin
          bank = {n[0], return_k0 ^ n[1]};
          half = n[2];
          ordered[32*n +: 32] = bank_read_data[256 + 64*bank + 32*half +: 32];
        end
        default: begin
          bank = {n[0], return_j0 ^ n[1]};
          half = n[2];
          ordered[32*n +: 32] = bank_read_data[512 + 64*bank + 32*half +: 32];
        end
      endcase
    end
  end

  // Register the line on a clock that runs only while data returns
  wire data_clk;

  cdep_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (returning),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= returning;
    end
  end

  always @(posedge data_clk) begin
    drain_data <= ordered;
  end

endmodule
