// Memory BIST netlist testbench
`timescale 1ns/1ps

package mbist_netlist_pkg;
  bit   counting = 1'b0;
  event report;
  int   macros = 0;
  int   complete = 0;
endpackage

// Count the accesses of one macro while the test runs
module mbist_netlist_macro #(
  parameter int WORDS = 128
) (
  input wire read_clock,
  input wire read,
  input wire write_clock,
  input wire write
);

  int reads = 0;
  int writes = 0;

  always @(posedge read_clock) if (mbist_netlist_pkg::counting && read) reads++;
  always @(posedge write_clock) if (mbist_netlist_pkg::counting && write) writes++;

  // March C- reads and writes every word five times
  always @(mbist_netlist_pkg::report) begin
    mbist_netlist_pkg::macros++;
    if (reads == 5 * WORDS && writes == 5 * WORDS) begin
      mbist_netlist_pkg::complete++;
    end else begin
      $display("mbist_netlist:   %m: %0d reads and %0d writes, expected %0d of each", reads, writes, 5 * WORDS);
    end
  end

endmodule

// Bind a counter to each macro model
bind fakeregfile_128x64 mbist_netlist_macro #(.WORDS(128)) u_march_count (
  .read_clock  (rclk),
  .read        (ren_in),
  .write_clock (wclk),
  .write       (wen_in)
);

bind fakeram_256x64 mbist_netlist_macro #(.WORDS(256)) u_march_count (
  .read_clock  (clk),
  .read        (ce_in && !we_in),
  .write_clock (clk),
  .write       (ce_in && we_in)
);

module mbist_netlist_tb;

  localparam real CLOCK_HALF = 0.4715;
  localparam real RING_HALF = 5.0;
  localparam real RING_PHASE = 3.3;
  localparam int  POLLS = 200;

  localparam [15:0] ADDRESS_ID = 16'h0000;
  localparam [15:0] ADDRESS_COMMAND = 16'h0009;
  localparam [15:0] ADDRESS_STATUS = 16'h000A;
  localparam [15:0] ADDRESS_BIST_RESULT = 16'h000D;
  localparam [15:0] COMMAND_BIST = 16'd4;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  wire  [39:0] scan_out;
  wire         ptcl0_ready;
  wire         ptcl1_ready;
  wire         cur_valid;
  wire [255:0] cur_data;
  wire         cur_last;

  always #(CLOCK_HALF) clk = !clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // Hold the test inputs and the particle streams off
  cdep_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (40'd0),
    .scan_out       (scan_out),
    .ptcl0_valid    (1'b0),
    .ptcl0_data     (128'd0),
    .ptcl0_ready    (ptcl0_ready),
    .ptcl1_valid    (1'b0),
    .ptcl1_data     (128'd0),
    .ptcl1_ready    (ptcl1_ready),
    .cur_valid      (cur_valid),
    .cur_data       (cur_data),
    .cur_last       (cur_last),
    .cur_ready      (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Force the stuck bits that the script names for these netlists
  initial begin
    if ($test$plusargs("stuck")) begin
`include "mbist_netlist_faults.svh"
    end
  end

  int    errors = 0;
  string failures = "";
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic error(input string reason);
    $display("mbist_netlist: ERROR %s", reason);
    failures = (errors == 0) ? reason : {failures, "; ", reason};
    errors++;
  endtask

  // Watch the partitions' BIST pins
  wire [3:0] tile_start = {dut.u_tile3.bist_start, dut.u_tile2.bist_start, dut.u_tile1.bist_start, dut.u_tile0.bist_start};
  wire [3:0] tile_done = {dut.u_tile3.bist_done, dut.u_tile2.bist_done, dut.u_tile1.bist_done, dut.u_tile0.bist_done};
  wire [3:0] tile_fail = {dut.u_tile3.bist_fail, dut.u_tile2.bist_fail, dut.u_tile1.bist_fail, dut.u_tile0.bist_fail};
  longint start_cycle [4];
  longint done_cycle [4];
  int     starts [4];
  int     dones [4];

  always @(posedge clk) begin
    if (mbist_netlist_pkg::counting) begin
      for (int tile = 0; tile < 4; tile++) begin
        if (tile_start[tile] === 1'b1) begin
          starts[tile]++;
          start_cycle[tile] = cycle;
        end
        if (tile_done[tile] === 1'b1) begin
          dones[tile]++;
          done_cycle[tile] = cycle;
        end
      end
    end
  end

  // Send one frame to the node and collect its response. Drive each flit 1 ns after
  // the ring edge, since an input that changes at the edge races with the muxed clock.
  task automatic ring_frame(input bit read, input [15:0] address, input [15:0] data,
                            output [15:0] header, output [15:0] value);
    logic [15:0] flits [3];
    int count = 0;
    int waited = 0;
    flits = '{default: 16'h0};
    fork
      begin
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b1;
        ring_in_data = {1'b0, read, 14'd0};
        @(posedge ring_clk);
        #1;
        ring_in_data = address;
        @(posedge ring_clk);
        #1;
        ring_in_data = data;
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
      begin
        while (count < 3 && waited < 40) begin
          @(posedge ring_clk);
          #1;
          waited++;
          if (ring_out_valid === 1'b1) begin
            flits[count] = ring_out_data;
            count++;
          end
        end
      end
    join
    if (count < 3) error($sformatf("no response to the frame for address 0x%02h", address));
    if (flits[1] !== address) error($sformatf("response to 0x%02h carries address 0x%04h", address, flits[1]));
    header = flits[0];
    value = flits[2];
  endtask

  task automatic ring_read(input [15:0] address, output [15:0] value);
    logic [15:0] header;
    ring_frame(1'b1, address, 16'd0, header, value);
    if (header !== 16'hC000) error($sformatf("read of 0x%02h answered with header 0x%04h", address, header));
  endtask

  task automatic ring_write(input [15:0] address, input [15:0] data);
    logic [15:0] header;
    logic [15:0] value;
    ring_frame(1'b0, address, data, header, value);
    if (header !== 16'h8000) error($sformatf("write of 0x%04h to 0x%02h answered with header 0x%04h", data, address, header));
  endtask

  function automatic string result_text(input [15:0] result);
    string text = "";
    for (int tile = 0; tile < 5; tile++) begin
      if (result[tile]) begin
        if (text != "") text = {text, ", "};
        text = {text, tile < 4 ? $sformatf("u_tile%0d", tile) : "seam buffers"};
      end
    end
    if (text == "") text = "none";
    return {result[15] ? "valid" : "not valid", "; failing: ", text};
  endfunction

  initial begin
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] expected = 16'h8000;
    string faults = "no faults";
    longint command_cycle;
    int polls;

    if (!$value$plusargs("expect=%h", expected)) $fatal(1, "mbist_netlist: no +expect result");
    if ($test$plusargs("stuck")) faults = "stuck bits in place";
    $display("mbist_netlist: %s, expecting BIST_RESULT 0x%04h (%s)", faults, expected, result_text(expected));

    // Reset both domains with their clocks running
    $display("mbist_netlist: reset, rst_n low for 32 clk cycles and ring_rst_n for 10 ring_clk cycles more");
    repeat (32) @(posedge clk);
    #(CLOCK_HALF * 0.4);
    rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);

    // Read the identifier and the empty result
    ring_read(ADDRESS_ID, value);
    $display("mbist_netlist: ID 0x%04h", value);
    if (value !== 16'hCD01) error($sformatf("ID reads 0x%04h", value));
    ring_read(ADDRESS_BIST_RESULT, value);
    $display("mbist_netlist: BIST_RESULT 0x%04h before the test", value);
    if (value !== 16'h0000) error($sformatf("BIST_RESULT reads 0x%04h before the test", value));

    // Start the BIST on all 52 macros
    mbist_netlist_pkg::counting = 1'b1;
    command_cycle = cycle;
    $display("mbist_netlist: writing BIST to COMMAND at clk cycle %0d", cycle);
    ring_write(ADDRESS_COMMAND, COMMAND_BIST);

    // Poll until the command has ended
    polls = 0;
    do begin
      ring_read(ADDRESS_STATUS, status);
      polls++;
      if (polls % 10 == 0) $display("mbist_netlist: STATUS 0x%04h after %0d polls, clk cycle %0d, partitions done %b",
                                    status, polls, cycle, {dones[3] > 0, dones[2] > 0, dones[1] > 0, dones[0] > 0});
    end while (status[0] !== 1'b0 && polls < POLLS);
    mbist_netlist_pkg::counting = 1'b0;
    if (status[0] !== 1'b0) begin
      error($sformatf("time-out: STATUS 0x%04h still busy after %0d polls", status, polls));
    end else begin
      $display("mbist_netlist: command ended within %0d clk cycles, STATUS 0x%04h", cycle - command_cycle, status);
    end
    if (status !== 16'h0020) error($sformatf("STATUS reads 0x%04h after the test, expected 0x0020 (clear needed)", status));

    // Check that each partition ran once
    for (int tile = 0; tile < 4; tile++) begin
      if (starts[tile] == 1 && dones[tile] == 1) begin
        $display("mbist_netlist: u_tile%0d bist_done %0d cycles after bist_start, bist_fail %b",
                 tile, done_cycle[tile] - start_cycle[tile], tile_fail[tile]);
      end else begin
        error($sformatf("u_tile%0d saw %0d starts and %0d done pulses", tile, starts[tile], dones[tile]));
      end
      if (tile_fail[tile] !== expected[tile]) error($sformatf("u_tile%0d bist_fail is %b, expected %b", tile, tile_fail[tile], expected[tile]));
    end

    // Check that every macro saw the whole March test
    ->mbist_netlist_pkg::report;
    #1;
    $display("mbist_netlist: %0d macros with every word read and written 5 times, of %0d", mbist_netlist_pkg::complete, mbist_netlist_pkg::macros);
    if (mbist_netlist_pkg::macros != 52 || mbist_netlist_pkg::complete != 52) begin
      error($sformatf("%0d of %0d macros saw the whole March test, expected 52", mbist_netlist_pkg::complete, mbist_netlist_pkg::macros));
    end

    // Read the result back over the ring
    ring_read(ADDRESS_BIST_RESULT, value);
    $display("mbist_netlist: BIST_RESULT 0x%04h (%s)", value, result_text(value));
    if (value !== expected) error($sformatf("BIST_RESULT 0x%04h, expected 0x%04h", value, expected));

    $display("mbist_netlist: %0d clk cycles simulated, %0.1f us", cycle, $realtime / 1000.0);
    if (errors == 0) $display("mbist_netlist: PASS");
    else $display("mbist_netlist: FAIL, %s", failures);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200us;
    $display("mbist_netlist: FAIL, time-out at 200 us");
    $finish;
  end

endmodule
