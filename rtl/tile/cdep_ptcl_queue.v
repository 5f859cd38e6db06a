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

  reg  [3:0] write_pointer;
  reg  [3:0] read_pointer;
  wire       empty;
  wire       full;
  wire       pop;
  wire [98*8-1:0] records;

  assign empty = (write_pointer == read_pointer);
  assign full = (write_pointer == {~read_pointer[3], read_pointer[2:0]});
  assign pop = out_valid && out_ready;

  // Store records, one clock gate per entry
  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : entry_gen
      wire       entry_clock;
      reg [97:0] record;

      cdep_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (in_valid && (write_pointer[2:0] == entry[2:0])),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always @(posedge entry_clock) begin
        record <= in_data;
      end

      assign records[98*entry +: 98] = record;
    end
  endgenerate

  // Select the head record
  reg [97:0] head;
  integer index;
  always @* begin
    head = records[97:0];
    for (index = 1; index < 8; index = index + 1) begin
      if (read_pointer[2:0] == index[2:0])
        head = records[98*index +: 98];
    end
  end

  assign out_valid = !empty;
  assign out_data = head;

  // Move the pointers and return a credit per pop
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      ptcl_credit <= 1'b0;
    end else begin
      if (in_valid)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      ptcl_credit <= pop;
    end
  end

  // Check the credit rule of the sender
  always @(posedge clk) begin
    if (rst_n && in_valid)
      assert (!full) else $error("particle queue overflow");
  end

endmodule
