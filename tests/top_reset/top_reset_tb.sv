// Top-level core reset test

`timescale 1ns/1ps

module top_reset_tb;

  localparam real CLK_HALF = 0.4715;
  localparam real RING_HALF = 5.0;
  localparam real SAMPLE_LEAD = 0.010;
  localparam int  RESET_CYCLES = 16;
  localparam int  SETTLE_CYCLES = 16;
  // Counting clk rising edges after the fall of rst_n: the last edge at which a beat
  // may still move on cur_* and a particle on ptclN_*
  localparam int  LAST_CUR_EDGE = 4;
  localparam int  LAST_PTCL_EDGE = 3;

  reg          clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          rst_n = 1'b1;
  reg          ring_rst_n = 1'b0;
  reg          ptcl0_valid = 1'b1;
  reg  [127:0] ptcl0_data = '0;
  wire         ptcl0_ready;
  reg          ptcl1_valid = 1'b1;
  reg  [127:0] ptcl1_data = '0;
  wire         ptcl1_ready;
  wire         cur_valid;
  wire [255:0] cur_data;
  wire         cur_last;
  reg          cur_ready = 1'b1;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  wire [39:0]  scan_out;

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
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  int errors = 0;
  int last_cur = LAST_CUR_EDGE;
  int last_ptcl = LAST_PTCL_EDGE;
  string label;
  // Cases in which a transfer moved at an allowed edge, so that the checks are not idle
  int early_cur_cases = 0;
  int early_ptcl_cases = 0;
  bit early_cur;
  bit early_ptcl;

  // The clock is driven here, one cycle at a time, so that it can stand low while a start
  // state is written. A cycle waits low_time with clk low, samples the ports just before the
  // rising edge, rises and falls again half a period later. edge_number counts the rising
  // edges after the fall of rst_n; 0 checks nothing.
  //
  // Port rule, while rst_n is low: no beat on cur_* after edge last_cur and no particle
  // after edge last_ptcl. Reset rule, from edge 2 on and also after rst_n has risen: no beat
  // on cur_* at an edge at which the drain's reset (drain_rst_n) is low, and no particle at
  // an edge at which the router's reset (control_rst_n) is low. At edge 1 a start state with
  // these resets already low and valid or ready high cannot be helped.
  task automatic clock_cycle(input real low_time, input int edge_number);
    bit cur_beat;
    bit ptcl_beat;
    string after;
    #(low_time - SAMPLE_LEAD);
    after = "";
    if (rst_n === 1'b1) after = ", rst_n high again";
    cur_beat = cur_valid === 1'b1 && cur_ready;
    ptcl_beat = (ptcl0_valid && ptcl0_ready === 1'b1) || (ptcl1_valid && ptcl1_ready === 1'b1);
    if (edge_number > 0 && rst_n === 1'b0) begin
      if (cur_beat) begin
        if (edge_number > last_cur) begin
          $display("ERROR %s: beat on cur_* at edge %0d", label, edge_number);
          errors++;
        end else begin
          early_cur = 1'b1;
        end
      end
      if (ptcl_beat) begin
        if (edge_number > last_ptcl) begin
          $display("ERROR %s: particle taken at edge %0d (ptcl0_ready %b, ptcl1_ready %b)",
                   label, edge_number, ptcl0_ready, ptcl1_ready);
          errors++;
        end else begin
          early_ptcl = 1'b1;
        end
      end
      if (cur_valid === 1'bx || ptcl0_ready === 1'bx || ptcl1_ready === 1'bx) begin
        $display("ERROR %s: unknown valid or ready at edge %0d", label, edge_number);
        errors++;
      end
    end
    if (edge_number > 1) begin
      if (cur_beat && dut.drain_rst_n !== 1'b1) begin
        $display("ERROR %s: beat on cur_* at edge %0d while the drain is in reset%s",
                 label, edge_number, after);
        errors++;
      end
      if (ptcl_beat && dut.control_rst_n !== 1'b1) begin
        $display("ERROR %s: particle taken at edge %0d while the router is in reset%s",
                 label, edge_number, after);
        errors++;
      end
    end
    #(SAMPLE_LEAD);
    clk = 1'b1;
    #(CLK_HALF);
    clk = 1'b0;
    // New random data on both streams, away from the edges
    ptcl0_data = {$urandom, $urandom, $urandom, $urandom};
    ptcl1_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  // With clk standing low, lower rst_n fall_ps before the first rising edge, hold it for
  // RESET_CYCLES periods, so that it rises fall_ps before edge RESET_CYCLES + 1, and check
  // every edge until the block has settled
  task automatic reset_and_check(input int fall_ps);
    early_cur = 1'b0;
    early_ptcl = 1'b0;
    rst_n = 1'b0;
    fork
      begin
        #(RESET_CYCLES * 2 * CLK_HALF);
        rst_n = 1'b1;
      end
    join_none
    clock_cycle(fall_ps / 1000.0, 1);
    for (int n = 2; n <= RESET_CYCLES + SETTLE_CYCLES; n++) begin
      clock_cycle(CLK_HALF, n);
    end
    if (rst_n !== 1'b1 || dut.drain_rst_n !== 1'b1 || dut.control_rst_n !== 1'b1) begin
      $display("ERROR %s: still in reset after %0d cycles", label, RESET_CYCLES + SETTLE_CYCLES);
      errors++;
    end
    if (early_cur) early_cur_cases++;
    if (early_ptcl) early_ptcl_cases++;
  endtask

  // Start state of one case: bits 6..0 are first_stage, second_stage, control_reset,
  // middle_reset, drain_enable, bist_enable and the drain's cur_valid (with cur_last);
  // bit 7 opens the particle streams (ready high, streams open, no clear needed)
  task automatic deposit(input int code);
    dut.u_core_rst.first_stage = code[6];
    dut.u_core_rst.second_stage = code[5];
    dut.control_reset = code[4];
    dut.middle_reset = code[3];
    dut.drain_enable = code[2];
    dut.bist_enable = code[1];
    dut.u_drain.cur_valid = code[0];
    dut.u_drain.cur_last = code[0];
    if (code[7]) begin
      dut.u_router.stream_ready = 2'b11;
      dut.streams_open = 1'b1;
      dut.clear_needed = 1'b0;
    end
  endtask

  function automatic int read_back();
    return {dut.u_router.stream_ready == 2'b11 && dut.streams_open && !dut.clear_needed,
            dut.u_core_rst.first_stage, dut.u_core_rst.second_stage, dut.control_reset,
            dut.middle_reset, dut.drain_enable, dut.bist_enable, dut.u_drain.cur_valid};
  endfunction

  function automatic string describe(input int code, input int fall_ps);
    return $sformatf("first %b second %b control %b middle %b drain_en %b bist_en %b cur_valid %b open %b, fall %0d ps",
                     code[6], code[5], code[4], code[3], code[2], code[1], code[0], code[7], fall_ps);
  endfunction

  initial begin
    int fall_ps [2] = '{846, 300};
    int cases;
    int group_errors;
    int code;
    int got;
    bit power_up;

    power_up = $test$plusargs("power_up");
    if ($test$plusargs("bad")) begin
      // A deliberately wrong expectation: one edge earlier on both ports
      last_cur = LAST_CUR_EDGE - 1;
      last_ptcl = LAST_PTCL_EDGE - 1;
      $display("bad: no beat on cur_* from edge %0d, no particle from edge %0d", last_cur + 1, last_ptcl + 1);
    end

    if (power_up) begin
      // The first reset from the start state at power-up, as Verilator set it. The RTL's own
      // assertions wait until the reset has acted, since a random start state can trip them.
      $assertoff;
      #0.2;
      code = read_back();
      label = $sformatf("power-up (%s)", describe(code, 846));
      $display("power-up start: %s; cur_valid %b, ptcl ready %b%b", describe(code, 846),
               cur_valid, ptcl1_ready, ptcl0_ready);
      reset_and_check(846);
      $asserton;
      repeat (16) clock_cycle(CLK_HALF, 0);
      $display("power-up: cur beats before edge %0d: %0d, particles before edge %0d: %0d",
               last_cur + 1, early_cur_cases, last_ptcl + 1, early_ptcl_cases);
    end else begin
      // Bring both domains out of reset once, then sweep the start states
      $display("power-up reset");
      label = "power-up";
      reset_and_check(846);
      // The ring reset lasts at least eight ring_clk cycles, then the ring stays idle
      repeat (100) clock_cycle(CLK_HALF, 0);
      ring_rst_n = 1'b1;
      repeat (100) clock_cycle(CLK_HALF, 0);

      cases = 0;
      for (int f = 0; f < 2; f++) begin
        for (int group = 0; group < 4; group++) begin
          group_errors = errors;
          for (int rest = 0; rest < 64; rest++) begin
            // group holds first_stage and second_stage, rest the other six bits
            code = {rest[5], group[1:0], rest[4:0]};
            #0.1;
            deposit(code);
            #0.05;
            got = read_back();
            if (got != code) begin
              $display("ERROR deposit of %s read back as %s", describe(code, fall_ps[f]), describe(got, fall_ps[f]));
              errors++;
            end
            if (cur_valid !== code[0]) begin
              $display("ERROR deposit of %s: cur_valid port %b", describe(code, fall_ps[f]), cur_valid);
              errors++;
            end
            if (code == 8'hff && f == 0) begin
              $display("deposits read back in every case, for example: %s", describe(got, fall_ps[f]));
            end
            label = $sformatf("case %0d (%s)", cases, describe(code, fall_ps[f]));
            // Stand here with clk low, then the fall comes fall_ps before the next edge
            #0.1;
            reset_and_check(fall_ps[f]);
            cases++;
          end
          $display("fall %0d ps before the edge, first_stage %b second_stage %b: 64 cases, %0d violations",
                   fall_ps[f], group[1], group[0], errors - group_errors);
        end
      end
      $display("%0d cases run; a cur beat at edges 1-%0d in %0d, a particle at edges 1-%0d in %0d",
               cases, last_cur, early_cur_cases, last_ptcl, early_ptcl_cases);
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("ERROR watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
