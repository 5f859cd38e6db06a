// March C- memory BIST

module cdep_mbist #(
  parameter MACROS      = 12,
  parameter ADDR_BITS   = 7,
  parameter SINGLE_PORT = 0
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     start,
  output reg                      done,
  output reg                      fail,
  output reg                      active,
  output wire                     mem_read,
  output wire                     mem_write,
  output wire [ADDR_BITS-1:0]     mem_addr,
  output wire [63:0]              mem_wdata,
  input  wire [MACROS*64-1:0]     mem_rdata
);

  localparam [ADDR_BITS-1:0] TOP_ADDRESS = {ADDR_BITS{1'b1}};

  // Elements 0 to 5: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  reg                 running;
  reg [2:0]           element;
  reg                 phase;
  reg [ADDR_BITS-1:0] address;

  wire read_step   = (element == 3'd5) || ((element != 3'd0) && !phase);
  wire pair_step   = (element != 3'd0) && (element != 3'd5);
  wire step_done   = !pair_step || phase;
  wire descending  = (element == 3'd3) || (element == 3'd4);
  wire last_address = descending ? (address == {ADDR_BITS{1'b0}}) : (address == TOP_ADDRESS);
  wire element_done = step_done && last_address;
  wire next_descending = (element == 3'd2) || (element == 3'd3);

  assign mem_read  = running && read_step;
  assign mem_write = running && !read_step;
  assign mem_addr  = address;
  assign mem_wdata = {64{element[0]}};

  // Sequence the elements
  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      phase   <= 1'b0;
      address <= {ADDR_BITS{1'b0}};
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      phase   <= 1'b0;
      address <= {ADDR_BITS{1'b0}};
    end else if (running) begin
      if (pair_step) begin
        phase <= !phase;
      end
      if (element_done) begin
        element <= element + 3'd1;
        address <= next_descending ? TOP_ADDRESS : {ADDR_BITS{1'b0}};
        if (element == 3'd5) begin
          running <= 1'b0;
        end
      end else if (step_done) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // Track reads until their data returns
  reg read_returning;
  reg read_expect;
  reg read_final;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_returning <= 1'b0;
      read_expect    <= 1'b0;
      read_final     <= 1'b0;
    end else begin
      read_returning <= mem_read && !start;
      read_expect    <= !element[0];
      read_final     <= running && !start && (element == 3'd5) && last_address;
    end
  end

  // Compare each macro against the background
  reg [MACROS-1:0] mismatch;
  reg              compare_final;
  integer m;

  always @(posedge clk) begin
    if (!rst_n) begin
      mismatch      <= {MACROS{1'b0}};
      compare_final <= 1'b0;
    end else begin
      for (m = 0; m < MACROS; m = m + 1) begin
        mismatch[m] <= read_returning && !start && (mem_rdata[m*64 +: 64] != {64{read_expect}});
      end
      compare_final <= read_final && !start;
    end
  end

  // Collect the result
  always @(posedge clk) begin
    if (!rst_n) begin
      fail   <= 1'b0;
      done   <= 1'b0;
      active <= 1'b0;
    end else if (start) begin
      fail   <= 1'b0;
      done   <= 1'b0;
      active <= 1'b1;
    end else begin
      fail   <= fail || (|mismatch);
      done   <= compare_final;
      active <= active && !done;
    end
  end

  // A single-port macro cannot take a read and a write in one cycle
  assert property (@(posedge clk) disable iff (!rst_n) (SINGLE_PORT == 0) || !(mem_read && mem_write));

endmodule
