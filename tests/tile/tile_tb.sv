// Partition testbench

`timescale 1ns/1ps

module tile_tb #(
  parameter LANES = 4
);

  import cdep_model_pkg::*;

  localparam real HALF_PERIOD = 0.4715;
  localparam int  DRAIN_LATENCY = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ptcl_valid = 1'b0;
  logic [97:0]  ptcl_data = '0;
  logic [63:0]  cfg_charge = '0;
  logic         ctl_clear = 1'b0;
  logic         drn_req = 1'b0;
  logic [8:0]   drn_line = '0;
  logic         bist_start = 1'b0;

  wire  [7:0]   scan_out;
  wire          ptcl_credit;
  wire          ctl_done;
  wire          ctl_retire;
  wire          ctl_drop;
  wire          ctl_overflow;
  wire          drn_valid;
  wire  [255:0] drn_data;
  wire          bist_done;
  wire          bist_fail;

  cdep_tile #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .ptcl_valid   (ptcl_valid),
    .ptcl_data    (ptcl_data),
    .ptcl_credit  (ptcl_credit),
    .cfg_charge   (cfg_charge),
    .ctl_clear    (ctl_clear),
    .ctl_done     (ctl_done),
    .ctl_retire   (ctl_retire),
    .ctl_drop     (ctl_drop),
    .ctl_overflow (ctl_overflow),
    .drn_req      (drn_req),
    .drn_line     (drn_line),
    .drn_valid    (drn_valid),
    .drn_data     (drn_data),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  always #(HALF_PERIOD) clk = ~clk;

  int errors = 0;
  int cycle = 0;
  int bad_expected = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("ERROR: cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  // Count credits, retires and drops as the partition returns them
  int credits = 8;
  int retired = 0;
  int dropped_seen = 0;
  bit drop_expected [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (ptcl_credit) begin
        credits++;
      end
      if (ctl_drop && !ctl_retire) begin
        fail("ctl_drop without ctl_retire");
      end
      if (ctl_retire) begin
        if (drop_expected.size() == 0) begin
          fail("retire without a particle");
        end else begin
          if (ctl_drop != drop_expected.pop_front()) begin
            fail($sformatf("particle %0d retired with drop %b", retired, ctl_drop));
          end
        end
        retired++;
        if (ctl_drop) begin
          dropped_seen++;
        end
      end
    end
  end

  // Send one particle when a credit is held, and deposit it in the model
  int sent = 0;

  task automatic send(input logic [97:0] record);
    logic signed [15:0] charge;
    while (credits == 0) begin
      ptcl_valid <= 1'b0;
      step();
    end
    charge = cfg_charge[16*record[97:96] +: 16];
    drop_expected.push_back(model_deposit(0, record, charge));
    ptcl_valid <= 1'b1;
    ptcl_data  <= record;
    credits--;
    sent++;
    step();
    ptcl_valid <= 1'b0;
  endtask

  task automatic wait_retired();
    int timeout = 0;
    while ((retired != sent) && (timeout < 20000)) begin
      step();
      timeout++;
    end
    step(4);
    if (retired != sent) begin
      fail($sformatf("%0d of %0d particles retired", retired, sent));
    end
  endtask

  // Draw a move inside the tile, or one that the range rules drop
  function automatic logic [15:0] coordinate(input int low, input int high);
    return 16'($urandom_range(0, high - low) + low);
  endfunction

  function automatic logic [97:0] random_particle(input bit allow_drop);
    logic [15:0] start [3];
    logic [15:0] finish [3];
    int high;
    int move;
    for (int axis = 0; axis < 3; axis++) begin
      high = (axis == 0) ? 32767 : 16383;
      start[axis] = coordinate(-2048, high);
      move = $urandom_range(0, 4094) - 2047;
      if ((int'($signed(start[axis])) + move > high) || (int'($signed(start[axis])) + move < -2048)) begin
        move = -move;
      end
      finish[axis] = 16'(int'($signed(start[axis])) + move);
    end
    if (allow_drop && ($urandom_range(0, 15) == 0)) begin
      finish[$urandom_range(0, 2)] = 16'($urandom_range(0, 65535));
    end
    return {2'($urandom_range(0, 3)), finish[2], finish[1], finish[0], start[2], start[1], start[0]};
  endfunction

  // Clear the banks and time the done pulse
  task automatic clear_banks();
    int start_cycle;
    int done_count = 0;
    ctl_clear <= 1'b1;
    step();
    ctl_clear <= 1'b0;
    start_cycle = cycle;
    for (int n = 0; n < 140; n++) begin
      if (ctl_done) begin
        done_count++;
        if (done_count == 1) begin
          $display("clear done %0d cycles after the request", cycle - start_cycle + 1);
        end
      end
      step();
    end
    if (done_count != 1) begin
      fail($sformatf("%0d done pulses for one clear", done_count));
    end
    if (ctl_overflow) begin
      fail("overflow still set after a clear");
    end
    model_clear();
  endtask

  // Read every line back to back and compare it with the model
  task automatic drain_all(input string phase);
    int requested = 0;
    int received = 0;
    int request_cycle [$];
    int line_queue [$];
    int mismatched = 0;
    int nonzero = 0;
    logic [255:0] expected;
    int line;
    int latency;
    while (received < 384) begin
      if (requested < 384) begin
        drn_req  <= 1'b1;
        drn_line <= 9'(requested);
        request_cycle.push_back(cycle);
        line_queue.push_back(requested);
        requested++;
      end else begin
        drn_req <= 1'b0;
      end
      step();
      if (drn_valid) begin
        line = line_queue.pop_front();
        latency = cycle - request_cycle.pop_front();
        if (latency != DRAIN_LATENCY) begin
          fail($sformatf("line %0d arrived after %0d cycles", line, latency));
        end
        for (int n = 0; n < 8; n++) begin
          expected[32*n +: 32] = model_grid[0][line[8:7]][8*line[0] + n][line[3:1]][line[6:4]];
        end
        for (int n = 0; n < 8; n++) begin
          nonzero += (expected[32*n +: 32] != 0);
        end
        if ((bad_expected != 0) && (line == bad_expected)) begin
          expected[0] = ~expected[0];
        end
        if (drn_data !== expected) begin
          mismatched++;
          fail($sformatf("line %03h reads %h, expected %h", line, drn_data, expected));
        end
        received++;
      end
    end
    drn_req <= 1'b0;
    step(8);
    $display("drain after %s: 384 lines, %0d nodes not zero, %0d lines differ", phase, nonzero, mismatched);
  endtask

  // Run the BIST and time it
  task automatic run_bist(output int length);
    int start_cycle;
    bist_start <= 1'b1;
    step();
    bist_start <= 1'b0;
    start_cycle = cycle;
    length = 0;
    while (!bist_done && (cycle - start_cycle < 3000)) begin
      step();
    end
    length = cycle - start_cycle;
    if (!bist_done) begin
      fail("no BIST done");
    end
    step();
    if (bist_done) begin
      fail("BIST done longer than one cycle");
    end
  endtask

  initial begin
    int seed;
    int bist_length;
    if ($value$plusargs("seed=%d", seed)) begin
      seed = $urandom(seed);
    end
    if ($value$plusargs("bad_expected=%d", bad_expected)) begin
      $display("line %0d is expected with one bit wrong", bad_expected);
    end

    step(16);
    rst_n <= 1'b1;
    step(4);
    if (ctl_done || ctl_retire || drn_valid || bist_done || ptcl_credit) begin
      fail("a pulse after reset");
    end

    clear_banks();
    drain_all("clear");

    // Charges of one sign and both
    cfg_charge <= {16'sd1200, -16'sd700, 16'sd32767, -16'sd32768};
    step();
    for (int n = 0; n < 400; n++) begin
      send(random_particle(1'b1));
    end
    wait_retired();
    $display("random particles: %0d sent, %0d retired, %0d dropped", sent, retired, dropped_seen);
    drain_all("random particles");

    // Repeat one move so that every bank sees updates back to back
    for (int n = 0; n < 300; n++) begin
      send({2'd1, 16'd2100, 16'd4100, 16'd6200, 16'd2000, 16'd4000, 16'd6100});
    end
    for (int n = 0; n < 300; n++) begin
      send({2'd2, 16'($urandom_range(10240, 12287)), 16'($urandom_range(2048, 4095)), 16'($urandom_range(4096, 6143)),
            16'($urandom_range(10240, 12287)), 16'($urandom_range(2048, 4095)), 16'($urandom_range(4096, 6143))});
    end
    wait_retired();
    drain_all("repeated moves");
    if (ctl_overflow !== model_overflow[0]) begin
      fail($sformatf("overflow %b, expected %b", ctl_overflow, model_overflow[0]));
    end

    // Wrap a node with full-scale moves
    for (int n = 0; n < 600; n++) begin
      send({2'd1, 16'd0, 16'd0, 16'd2047, 16'd0, 16'd0, 16'd0});
    end
    wait_retired();
    drain_all("full-scale moves");
    $display("overflow %b, model %b", ctl_overflow, model_overflow[0]);
    if ((ctl_overflow !== 1'b1) || (model_overflow[0] !== 1'b1)) begin
      fail("no overflow after full-scale moves");
    end

    run_bist(bist_length);
    $display("BIST ran %0d cycles, fail %b", bist_length, bist_fail);
    if (bist_fail !== 1'b0) begin
      fail("BIST failed on good macros");
    end
    model_clear();
    drain_all("BIST");

    clear_banks();
    drain_all("second clear");

    $display("%0d particles, %0d errors", sent, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
