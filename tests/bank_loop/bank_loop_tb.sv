// Bank loop testbench

`timescale 1ns/1ps

module bank_loop_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        upd_valid = 1'b0;
  logic [6:0]  upd_word = 7'd0;
  logic        upd_half = 1'b0;
  logic [31:0] upd_value = 32'd0;
  logic        drain_read = 1'b0;
  logic        drain_write = 1'b0;
  logic [6:0]  drain_word = 7'd0;

  wire         bank_read;
  wire [6:0]   bank_read_word;
  wire [63:0]  bank_read_data;
  wire         bank_write;
  wire [6:0]   bank_write_word;
  wire [63:0]  bank_write_data;
  wire [63:0]  bank_write_mask;
  wire         overflow;

  cdep_accum u_accum (
    .clk             (clk),
    .rst_n           (rst_n),
    .upd_valid       (upd_valid),
    .upd_word        (upd_word),
    .upd_half        (upd_half),
    .upd_value       (upd_value),
    .bank_read       (bank_read),
    .bank_read_word  (bank_read_word),
    .bank_read_data  (bank_read_data),
    .bank_write      (bank_write),
    .bank_write_word (bank_write_word),
    .bank_write_data (bank_write_data),
    .bank_write_mask (bank_write_mask),
    .overflow        (overflow)
  );

  cdep_bank u_bank (
    .clk              (clk),
    .accum_read       (bank_read),
    .accum_read_word  (bank_read_word),
    .accum_write      (bank_write),
    .accum_write_word (bank_write_word),
    .accum_write_data (bank_write_data),
    .accum_write_mask (bank_write_mask),
    .drain_read       (drain_read),
    .drain_write      (drain_write),
    .drain_word       (drain_word),
    .bist_active      (1'b0),
    .bist_read        (1'b0),
    .bist_write       (1'b0),
    .bist_word        (7'd0),
    .bist_data        (64'd0),
    .read_data        (bank_read_data)
  );

  always #0.5 clk = ~clk;

  // Serial reference and the expected write of each update
  logic [31:0] reference [0:127][0:1];
  logic [63:0] expect_data [0:3];
  logic [6:0]  expect_word [0:3];
  logic        expect_valid [0:3];
  logic        expect_overflow [0:3];
  int          errors = 0;
  int          updates = 0;
  int          checked_writes = 0;
  int          wraps = 0;
  int          wrong_expected = 0;

  // Apply one update to the reference the moment it is issued
  task automatic issue(input logic valid, input logic [6:0] word, input logic half, input logic [31:0] value);
    logic [31:0] prior;
    logic [31:0] updated;
    upd_valid <= valid;
    upd_word  <= word;
    upd_half  <= half;
    upd_value <= value;
    expect_valid[0] = valid;
    expect_word[0]  = word;
    expect_overflow[0] = 1'b0;
    if (valid) begin
      prior = reference[word][half];
      updated = prior + value;
      if ((wrong_expected != 0) && (updates == wrong_expected)) begin
        updated = updated + 32'd1;
      end
      reference[word][half] = updated;
      expect_overflow[0] = (prior[31] == value[31]) && (updated[31] != prior[31]);
      expect_data[0] = {reference[word][1], reference[word][0]};
      updates++;
    end
    @(posedge clk);
    #0.1;
  endtask

  // Compare every write with the serial result, three cycles after its update
  always @(posedge clk) begin
    if (rst_n) begin
      expect_valid[3]    <= expect_valid[2];
      expect_valid[2]    <= expect_valid[1];
      expect_valid[1]    <= expect_valid[0];
      expect_word[3]     <= expect_word[2];
      expect_word[2]     <= expect_word[1];
      expect_word[1]     <= expect_word[0];
      expect_data[3]     <= expect_data[2];
      expect_data[2]     <= expect_data[1];
      expect_data[1]     <= expect_data[0];
      expect_overflow[3] <= expect_overflow[2];
      expect_overflow[2] <= expect_overflow[1];
      expect_overflow[1] <= expect_overflow[0];
      if (bank_write !== expect_valid[3]) begin
        $display("ERROR: write enable %b, expected %b", bank_write, expect_valid[3]);
        errors++;
      end else if (bank_write) begin
        checked_writes++;
        if ((bank_write_word !== expect_word[3]) || (bank_write_data !== expect_data[3])) begin
          if (errors < 10) begin
            $display("ERROR: word %0d written %h, expected word %0d %h", bank_write_word, bank_write_data,
                     expect_word[3], expect_data[3]);
          end
          errors++;
        end
      end
      if (overflow !== (expect_valid[3] && expect_overflow[3])) begin
        $display("ERROR: overflow %b, expected %b", overflow, expect_overflow[3]);
        errors++;
      end
      if (overflow) begin
        wraps++;
      end
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) begin
      issue(1'b0, 7'd0, 1'b0, 32'd0);
    end
  endtask

  // Zero the bank through the clear port
  task automatic clear_bank();
    for (int w = 0; w < 128; w++) begin
      drain_write <= 1'b1;
      drain_word  <= w[6:0];
      reference[w][0] = 32'd0;
      reference[w][1] = 32'd0;
      @(posedge clk);
      #0.1;
    end
    drain_write <= 1'b0;
    @(posedge clk);
    #0.1;
  endtask

  // Read back every word through the drain port
  task automatic check_bank();
    int mismatches = 0;
    for (int w = 0; w < 128; w++) begin
      drain_read <= 1'b1;
      drain_word <= w[6:0];
      @(posedge clk);
      #0.1;
      if (bank_read_data !== {reference[w][1], reference[w][0]}) begin
        if (mismatches < 5) begin
          $display("ERROR: word %0d holds %h, expected %h", w, bank_read_data, {reference[w][1], reference[w][0]});
        end
        mismatches++;
      end
    end
    drain_read <= 1'b0;
    errors += mismatches;
    $display("bank read back, %0d words differ", mismatches);
  endtask

  function automatic logic [31:0] random_value(input int range);
    case (range)
      0: random_value = $urandom_range(0, 255) - 128;
      1: random_value = $urandom;
      default: random_value = 32'h4000_0000 + $urandom_range(0, 15);
    endcase
  endfunction

  // Put two updates of one word at every distance, on one half and on both
  task automatic directed_pairs();
    logic [6:0] word;
    for (int distance = 1; distance <= 6; distance++) begin
      for (int halves = 0; halves < 4; halves++) begin
        for (int filler = 0; filler < 3; filler++) begin
          word = $urandom_range(0, 127);
          issue(1'b1, word, halves[0], random_value(1));
          for (int gap = 1; gap < distance; gap++) begin
            case (filler)
              0: issue(1'b0, 7'd0, 1'b0, 32'd0);
              1: issue(1'b1, word ^ 7'd1, gap[0], random_value(1));
              default: issue(1'b1, word, ~halves[0], random_value(1));
            endcase
          end
          issue(1'b1, word, halves[1], random_value(1));
          idle(4);
        end
      end
      $display("directed pairs at distance %0d done, %0d errors", distance, errors);
    end
  endtask

  // Run bursts on one word with every half pattern
  task automatic directed_bursts();
    logic [6:0] word;
    for (int pattern = 0; pattern < 256; pattern++) begin
      word = pattern[6:0];
      for (int step = 0; step < 8; step++) begin
        issue(1'b1, word, pattern[step], random_value(step % 3));
      end
      idle(pattern % 5);
    end
    $display("directed bursts done, %0d errors", errors);
  endtask

  // Mix updates over a few words so that every distance and half occurs
  task automatic random_traffic(input int count, input int words);
    logic [6:0] base;
    base = $urandom_range(0, 127);
    for (int n = 0; n < count; n++) begin
      issue(($urandom_range(0, 9) != 0), base + 7'($urandom_range(0, words - 1)), 1'($urandom_range(0, 1)),
            random_value($urandom_range(0, 2)));
    end
    idle(4);
    $display("random traffic over %0d words done, %0d errors", words, errors);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      seed = $urandom(seed);
    end
    if ($value$plusargs("wrong_expected=%d", wrong_expected)) begin
      $display("expecting a wrong value for update %0d", wrong_expected);
    end
    for (int s = 0; s < 4; s++) begin
      expect_valid[s] = 1'b0;
      expect_word[s] = 7'd0;
      expect_data[s] = 64'd0;
      expect_overflow[s] = 1'b0;
    end
    repeat (8) @(posedge clk);
    #0.1;
    rst_n <= 1'b1;
    clear_bank();
    $display("bank cleared");

    directed_pairs();
    directed_bursts();
    random_traffic(4000, 1);
    random_traffic(4000, 2);
    random_traffic(4000, 4);
    random_traffic(4000, 8);
    random_traffic(2000, 128);
    check_bank();
    $display("%0d updates, %0d writes checked, %0d wraps, %0d errors", updates, checked_writes, wraps, errors);
    if (errors == 0 && checked_writes == updates && wraps > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
