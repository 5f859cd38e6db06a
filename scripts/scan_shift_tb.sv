// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam int LONGEST = 1000;
  localparam int SAMPLES = 256;
  localparam int CYCLES = LONGEST + SAMPLES;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int   length [CHAINS];
  int   inverted [CHAINS];
  bit   sent [CHAINS][CYCLES];
  bit   seen [CHAINS][CYCLES];
  int   wrong [CHAINS];
  int   compared [CHAINS];
  int   cycles;

  // Hold every other input of the level at 0
`ifdef TOP
  cdep_top dut (
    .clk            (1'b0),
    .rst_n          (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .scan_clk       (shift_clock),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ptcl0_valid    (1'b0),
    .ptcl0_data     (128'd0),
    .ptcl0_ready    (),
    .ptcl1_valid    (1'b0),
    .ptcl1_data     (128'd0),
    .ptcl1_ready    (),
    .cur_valid      (),
    .cur_data       (),
    .cur_last       (),
    .cur_ready      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (),
    .ring_out_data  ()
  );
`else
  cdep_tile dut (
    .clk          (shift_clock),
    .rst_n        (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ptcl_valid   (1'b0),
    .ptcl_data    (98'd0),
    .ptcl_credit  (),
    .cfg_charge   (64'd0),
    .ctl_clear    (1'b0),
    .ctl_done     (),
    .ctl_retire   (),
    .ctl_drop     (),
    .ctl_overflow (),
    .drn_req      (1'b0),
    .drn_line     (9'd0),
    .drn_valid    (),
    .drn_data     (),
    .bist_start   (1'b0),
    .bist_done    (),
    .bist_fail    ()
  );
`endif

  // Read the expected length and inversion of each chain
  task automatic read_chains();
    string path;
    int    file;
    int    index;
    int    flops;
    int    flip;
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = -1;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift: no +chains file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_shift: cannot read %s", path);
    while ($fscanf(file, "%d %d %d\n", index, flops, flip) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = flops;
        inverted[index] = flip;
      end
    end
    $fclose(file);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > LONGEST) $fatal(1, "scan_shift: chain %0d has no valid length", chain);
      if (length[chain] + SAMPLES > cycles) cycles = length[chain] + SAMPLES;
    end
  endtask

  // Find the delay and polarity at which a chain that failed does pass its bits
  task automatic diagnose(int chain);
    int best_delay = -1;
    int best_flip = 0;
    int best_wrong = SAMPLES;
    int ones = 0;
    for (int cycle = cycles - SAMPLES; cycle < cycles; cycle++) ones += seen[chain][cycle];
    for (int delay = 1; delay + SAMPLES <= cycles; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        int count = 0;
        for (int cycle = cycles - SAMPLES; cycle < cycles; cycle++) begin
          if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ flip[0])) count++;
        end
        if (count < best_wrong) begin
          best_wrong = count;
          best_delay = delay;
          best_flip = flip;
        end
      end
    end
    if (ones == 0 || ones == SAMPLES) begin
      $display("scan_shift:   scan_out[%0d] stays at %0d", chain, ones == 0 ? 0 : 1);
    end else if (best_wrong == 0) begin
      string polarity = best_flip ? "inverted" : "upright";
      $display("scan_shift:   scan_out[%0d] follows scan_in[%0d] %s after %0d cycles", chain, chain, polarity, best_delay);
    end else begin
      $display("scan_shift:   scan_out[%0d] follows scan_in[%0d] at no delay up to %0d cycles", chain, chain, cycles - SAMPLES);
    end
  endtask

  initial begin
    string failures = "";
    read_chains();
    $display("scan_shift: %0d chains, shifting %0d cycles of scan_clk", CHAINS, cycles);

    // Shift random bits in and compare each chain's output once its length has passed
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      #4.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = (scan_out[chain] === 1'b1);
        if (cycle >= length[chain] && compared[chain] < SAMPLES) begin
          compared[chain]++;
          if ((scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain][0]))) wrong[chain]++;
        end
      end
      #1.0 shift_clock = 1'b1;
      #5.0 shift_clock = 1'b0;
      if ((cycle + 1) % 250 == 0) $display("scan_shift: shifted %0d of %0d cycles", cycle + 1, cycles);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity = inverted[chain] ? "inverted" : "upright";
      if (wrong[chain] == 0 && compared[chain] == SAMPLES) begin
        $display("scan_shift: chain %0d ok, %0d flops, %0d bits out %s", chain, length[chain], SAMPLES, polarity);
      end else begin
        $display("scan_shift: chain %0d FAIL, %0d flops, %0d of %0d bits wrong", chain, length[chain], wrong[chain], compared[chain]);
        diagnose(chain);
        failures = {failures, $sformatf(" %0d", chain)};
      end
    end
    if (failures == "") $display("scan_shift: PASS");
    else $display("scan_shift: FAIL, chains%s", failures);
    $finish;
  end

endmodule
