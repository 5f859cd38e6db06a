// Top-level smoke test

`timescale 1ns/1ps

module top_smoke_tb;

  localparam real CLK_HALF = 0.4715;
  localparam real RING_HALF = 5.0;
  localparam int  DRAIN_BEATS = 1350;

  reg          clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          ptcl0_valid = 1'b0;
  reg  [127:0] ptcl0_data = '0;
  wire         ptcl0_ready;
  reg          ptcl1_valid = 1'b0;
  reg  [127:0] ptcl1_data = '0;
  wire         ptcl1_ready;
  wire         cur_valid;
  wire [255:0] cur_data;
  wire         cur_last;
  reg          cur_ready = 1'b0;
  reg          ring_in_valid = 1'b0;
  reg  [15:0]  ring_in_data = '0;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  wire [39:0]  scan_out;

  always #(CLK_HALF) clk = !clk;
  always #(RING_HALF) ring_clk = !ring_clk;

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
    .ptcl0_valid    (ptcl0_valid),
    .ptcl0_data     (ptcl0_data),
    .ptcl0_ready    (ptcl0_ready),
    .ptcl1_valid    (ptcl1_valid),
    .ptcl1_data     (ptcl1_data),
    .ptcl1_ready    (ptcl1_ready),
    .cur_valid      (cur_valid),
    .cur_data       (cur_data),
    .cur_last       (cur_last),
    .cur_ready      (cur_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  int errors = 0;
  bit bad = 1'b0;
  int cycle = 0;

  always @(posedge clk) cycle++;

  task automatic check(input string what, input longint got, input longint expected);
    if (got !== expected) begin
      $display("ERROR %s: got 0x%0h, expected 0x%0h", what, got, expected);
      errors++;
    end
  endtask

  // Send one frame to hop 0 and collect the response
  task automatic ring_frame(input bit read, input [15:0] address, input [15:0] data,
                            output [15:0] header, output [15:0] value);
    logic [15:0] flits [3];
    int count;
    count = 0;
    fork
      begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {1'b0, read, 14'd0};
        @(negedge ring_clk);
        ring_in_data = address;
        @(negedge ring_clk);
        ring_in_data = data;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
      begin
        while (count < 3) begin
          @(posedge ring_clk);
          #1;
          if (ring_out_valid) begin
            flits[count] = ring_out_data;
            count++;
          end
        end
      end
    join
    header = flits[0];
    value = flits[2];
    check("response address", flits[1], address);
  endtask

  task automatic ring_write(input [15:0] address, input [15:0] data, input bit refused);
    logic [15:0] header;
    logic [15:0] value;
    ring_frame(1'b0, address, data, header, value);
    check($sformatf("write response to 0x%0h", address), header, {2'd2, refused, 13'd0});
  endtask

  task automatic ring_read(input [15:0] address, output [15:0] value);
    logic [15:0] header;
    ring_frame(1'b1, address, 16'd0, header, value);
    check($sformatf("read response from 0x%0h", address), header, {2'd3, 14'd0});
  endtask

  // Issue a command and wait until STATUS.BUSY falls
  task automatic command(input [15:0] code, output [15:0] status);
    int polls;
    ring_write(16'h0009, code, 1'b0);
    polls = 0;
    do begin
      ring_read(16'h000A, status);
      polls++;
    end while (status[0] && polls < 2000);
    check("command finished", status[0], 0);
  endtask

  // Particle record: x1 y1 z1 x2 y2 z2, tile, species
  function automatic [127:0] record(input int x1, y1, z1, x2, y2, z2, input int tile, species);
    record = '0;
    record[15:0] = x1[15:0];
    record[31:16] = y1[15:0];
    record[47:32] = z1[15:0];
    record[63:48] = x2[15:0];
    record[79:64] = y2[15:0];
    record[95:80] = z2[15:0];
    record[101:96] = tile[5:0];
    record[103:102] = species[1:0];
  endfunction

  task automatic send(input int stream, input [127:0] data);
    @(negedge clk);
    if (stream == 0) begin
      ptcl0_valid = 1'b1;
      ptcl0_data = data;
      while (!ptcl0_ready) @(negedge clk);
      @(posedge clk);
      #0.1;
      ptcl0_valid = 1'b0;
    end else begin
      ptcl1_valid = 1'b1;
      ptcl1_data = data;
      while (!ptcl1_ready) @(negedge clk);
      @(posedge clk);
      #0.1;
      ptcl1_valid = 1'b0;
    end
  endtask

  // Beat index of one line in drain order, or -1 when its tile does not send it
  function automatic int beat_index(input int tile, component, k, j, h);
    int index;
    bit sent;
    index = 0;
    for (int t = 0; t < 4; t++)
      for (int c = 0; c < 3; c++)
        for (int kk = 0; kk < 8; kk++)
          for (int jj = 0; jj < 8; jj++)
            for (int hh = 0; hh < 2; hh++) begin
              sent = (t == 3) || (t == 2 && jj <= 6) || (t == 1 && kk <= 6) || (t == 0 && jj <= 6 && kk <= 6);
              if (t == tile && c == component && kk == k && jj == j && hh == h)
                return sent ? index : -1;
              if (sent)
                index++;
            end
    return -1;
  endfunction

  logic [255:0] expected [DRAIN_BEATS];

  task automatic expect_node(input int tile, component, k, j, node, input int value);
    int index;
    index = beat_index(tile, component, k, j, node / 8);
    expected[index][32 * (node % 8) +: 32] = value;
  endtask

  // Collect a drain with cur_ready low one cycle in four
  logic [255:0] beats [DRAIN_BEATS];
  int beat_count;
  int last_count;
  int last_cycle;
  int stall;

  task automatic collect_drain();
    beat_count = 0;
    last_count = 0;
    stall = 0;
    while (beat_count < DRAIN_BEATS && stall < 20000) begin
      @(negedge clk);
      cur_ready = (stall % 4) != 3;
      stall++;
      if (cur_valid && cur_ready) begin
        if (cur_last) begin
          last_count++;
          last_cycle = cycle;
          check("cur_last position", beat_count, DRAIN_BEATS - 1);
        end
        beats[beat_count] = cur_data;
        beat_count++;
      end
    end
    @(negedge clk);
    cur_ready = 1'b0;
  endtask

  initial begin
    logic [15:0] value;
    logic [15:0] status;
    int drain_start;

    if ($test$plusargs("bad")) begin
      bad = 1'b1;
    end

    // Reset both domains
    $display("reset");
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    $display("ring write and read");
    ring_read(16'h0000, value);
    check("ID", value, 16'hCD01);
    ring_write(16'h0001, 16'h0800, 1'b0);
    ring_write(16'h0002, 16'hFC00, 1'b0);
    ring_write(16'h0005, 16'h004A, 1'b0);
    ring_write(16'h0006, 16'h004B, 1'b0);
    ring_write(16'h0007, 16'h004C, 1'b0);
    ring_write(16'h0008, 16'h004D, 1'b0);
    ring_read(16'h0002, value);
    check("CHARGE1", value, 16'hFC00);
    ring_read(16'h0007, value);
    check("TILE2", value, 16'h004C);
    check("ready before the first clear", {ptcl1_ready, ptcl0_ready}, 0);

    $display("apply");
    command(16'h0001, status);
    check("STATUS after apply", status, 16'h0020);

    $display("clear");
    command(16'h0002, status);
    check("STATUS after clear", status, 16'h0000);

    // Moves with q = 2048 along x and q = -1024 along z, inside one cell each
    $display("particles: four deposits, one unmapped tile, one move of two cells");
    fork
      begin
        send(0, record(2560, 5120, 7168, 3584, 5120, 7168, 10, 0));
        send(0, record(2560, 13312, 7168, 3584, 13312, 7168, 10, 0));
        send(0, record(2560, 5120, 7168, 6656, 5120, 7168, 10, 0));
      end
      begin
        send(1, record(9216, 1024, 4608, 9216, 1024, 5632, 11, 1));
        send(1, record(2560, 1024, 7168, 3584, 1024, 7168, 11, 0));
        send(1, record(2560, 1024, 7168, 3584, 1024, 7168, 20, 0));
      end
    join
    repeat (100) @(posedge clk);

    // Expected grid: every listed node holds 256 times the flux moved through it
    for (int n = 0; n < DRAIN_BEATS; n++)
      expected[n] = '0;
    for (int k = 3; k <= 4; k++) begin
      for (int j = 2; j <= 3; j++)
        expect_node(0, 0, k, j, 1, 65536);
      expect_node(0, 0, k, 6, 1, 65536);
      expect_node(1, 0, k, 0, 1, bad ? 131073 : 131072);
      expect_node(1, 0, k, 1, 1, 65536);
    end
    for (int j = 0; j <= 1; j++)
      for (int i = 4; i <= 5; i++)
        expect_node(1, 2, 2, j, i, -32768);

    $display("drain");
    drain_start = cycle;
    fork
      collect_drain();
      command(16'h0003, status);
    join
    $display("drain: %0d beats, the last %0d cycles after the command", beat_count, last_cycle - drain_start);
    check("beats", beat_count, DRAIN_BEATS);
    check("cur_last count", last_count, 1);
    for (int n = 0; n < beat_count; n++)
      if (beats[n] !== expected[n]) begin
        $display("ERROR beat %0d: got %h", n, beats[n]);
        $display("      expected %h", expected[n]);
        errors++;
      end
    check("STATUS after drain", status, 16'h0020);
    ring_read(16'h000B, value);
    check("DROPPED", value, 2);
    check("ready after the drain", {ptcl1_ready, ptcl0_ready}, 0);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("ERROR watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
