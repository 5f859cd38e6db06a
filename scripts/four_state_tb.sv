// Four-state reset testbench
`timescale 1ns/1ps

module four_state_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CHECKED_CYCLES = 600;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;

  wire         ptcl0_ready;
  wire         ptcl1_ready;
  wire         cur_valid;
  wire [255:0] cur_data;
  wire         cur_last;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  wire [39:0]  scan_out;

  // Run the clocks at their periods, the ring clock off the core grid
  initial begin
    forever begin
      #0.472 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Hold every other input of the top at 0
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
    .cur_ready      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Name the control outputs, core domain then ring domain
  wire [43:0] core_control = {ptcl0_ready, ptcl1_ready, cur_valid, cur_last, scan_out};
  wire        ring_control = ring_out_valid;
  string      core_names [44];
  int         unknown [45];
  int         samples = 0;
  int         ring_samples = 0;
  string      failures = "";

  initial begin
    core_names[43] = "ptcl0_ready";
    core_names[42] = "ptcl1_ready";
    core_names[41] = "cur_valid";
    core_names[40] = "cur_last";
    for (int bit_index = 0; bit_index < 40; bit_index++) core_names[bit_index] = $sformatf("scan_out[%0d]", bit_index);
  end

  // Release each reset after its minimum length
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    core_checked = 1'b1;
    $display("four_state: rst_n released after %0d clk cycles at %0.1f ns", CORE_RESET_CYCLES, $realtime);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #1.0 ring_rst_n = 1'b1;
    ring_checked = 1'b1;
    $display("four_state: ring_rst_n released after %0d ring_clk cycles at %0.1f ns", RING_RESET_CYCLES, $realtime);
  end

  // Sample the core outputs before every clk edge, the ring output before every ring_clk edge
  always @(negedge clk) begin
    if (core_checked) begin
      samples++;
      for (int bit_index = 0; bit_index < 44; bit_index++) begin
        if (core_control[bit_index] !== 1'b0 && core_control[bit_index] !== 1'b1) begin
          if (unknown[bit_index] == 0)
            $display("four_state: %s is %b at %0.1f ns", core_names[bit_index], core_control[bit_index], $realtime);
          unknown[bit_index]++;
        end
      end
      if (samples % 100 == 0) $display("four_state: %0d clk cycles checked", samples);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if (ring_control !== 1'b0 && ring_control !== 1'b1) begin
        if (unknown[44] == 0) $display("four_state: ring_out_valid is %b at %0.1f ns", ring_control, $realtime);
        unknown[44]++;
      end
    end
  end

  // Judge after the checked cycles
  initial begin
    wait (core_checked && ring_checked);
    repeat (CHECKED_CYCLES) @(posedge clk);
    for (int bit_index = 0; bit_index < 44; bit_index++) begin
      if (unknown[bit_index] != 0) failures = {failures, " ", core_names[bit_index]};
    end
    if (unknown[44] != 0) failures = {failures, " ring_out_valid"};
    $display("four_state: checked %0d clk and %0d ring_clk cycles after the resets", samples, ring_samples);
    if (failures == "") $display("four_state: PASS");
    else $display("four_state: FAIL, unknown:%s", failures);
    $finish;
  end

endmodule
