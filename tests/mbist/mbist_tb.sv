// Memory BIST testbench

`timescale 1ns/1ps

module mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  always #0.5 clk = ~clk;

  // Fault on macro 1: 0 none, 1 cell stuck at 0, 2 stuck at 1, 3 no rise, 4 no fall,
  // 5 a write also lands one address up, 6 every read returns the word one address up
  int fault = 0;
  int fault_address = 77;
  int fault_bit = 13;

  // Partition configuration: twelve 128-word macros
  wire         bank_done;
  wire         bank_fail;
  wire         bank_active;
  wire         bank_read;
  wire         bank_write;
  wire [6:0]   bank_address;
  wire [63:0]  bank_wdata;
  logic [767:0] bank_rdata;

  cdep_mbist #(
    .MACROS      (12),
    .ADDR_BITS   (7),
    .SINGLE_PORT (0)
  ) u_bank_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .done      (bank_done),
    .fail      (bank_fail),
    .active    (bank_active),
    .mem_read  (bank_read),
    .mem_write (bank_write),
    .mem_addr  (bank_address),
    .mem_wdata (bank_wdata),
    .mem_rdata (bank_rdata)
  );

  // Top configuration: four 256-word single-port macros
  wire         seam_done;
  wire         seam_fail;
  wire         seam_active;
  wire         seam_read;
  wire         seam_write;
  wire [7:0]   seam_address;
  wire [63:0]  seam_wdata;
  logic [255:0] seam_rdata;

  cdep_mbist #(
    .MACROS      (4),
    .ADDR_BITS   (8),
    .SINGLE_PORT (1)
  ) u_seam_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .done      (seam_done),
    .fail      (seam_fail),
    .active    (seam_active),
    .mem_read  (seam_read),
    .mem_write (seam_write),
    .mem_addr  (seam_address),
    .mem_wdata (seam_wdata),
    .mem_rdata (seam_rdata)
  );

  // Memories with an optional fault on macro 1
  logic [63:0] bank_memory [12][128];
  logic [63:0] seam_memory [4][256];

  function automatic logic [63:0] faulty_write(input logic [63:0] old, input logic [63:0] data, input bit target);
    logic [63:0] result;
    result = data;
    if (target) begin
      case (fault)
        1: result[fault_bit] = 1'b0;
        2: result[fault_bit] = 1'b1;
        3: result[fault_bit] = old[fault_bit] & data[fault_bit];
        4: result[fault_bit] = old[fault_bit] | data[fault_bit];
        default: ;
      endcase
    end
    return result;
  endfunction

  always @(posedge clk) begin
    for (int m = 0; m < 12; m++) begin
      if (bank_read) begin
        bank_rdata[64*m +: 64] <= bank_memory[m][(m == 1 && fault == 6) ? bank_address + 7'd1 : bank_address];
      end
      if (bank_write) begin
        bank_memory[m][bank_address] <= faulty_write(bank_memory[m][bank_address], bank_wdata,
                                                      (m == 1) && (bank_address == fault_address));
        if ((m == 1) && (fault == 5) && (bank_address == fault_address)) begin
          bank_memory[m][bank_address + 7'd1] <= bank_wdata;
        end
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (seam_read) begin
        seam_rdata[64*m +: 64] <= seam_memory[m][(m == 1 && fault == 6) ? seam_address + 8'd1 : seam_address];
      end
      if (seam_write) begin
        seam_rdata[64*m +: 64] <= {64{1'bx}};
        seam_memory[m][seam_address] <= faulty_write(seam_memory[m][seam_address], seam_wdata,
                                                      (m == 1) && (seam_address == fault_address));
        if ((m == 1) && (fault == 5) && (seam_address == fault_address)) begin
          seam_memory[m][seam_address + 8'd1] <= seam_wdata;
        end
      end
    end
  end

  int errors = 0;
  int cycle = 0;
  int bank_done_cycle = -1;
  int seam_done_cycle = -1;
  int bank_done_count = 0;
  int seam_done_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (bank_done) begin
      bank_done_count++;
      bank_done_cycle = cycle;
    end
    if (seam_done) begin
      seam_done_count++;
      seam_done_cycle = cycle;
    end
    if (rst_n && bank_read && bank_write) begin
      $display("ERROR: read and write in one cycle");
      errors++;
    end
    if (rst_n && seam_read && seam_write) begin
      $display("ERROR: read and write in one cycle");
      errors++;
    end
  end

  // Run one test and check the result against the fault
  task automatic run_test(input int test_fault, input bit expect_fail);
    int start_cycle;
    fault = test_fault;
    bank_done_count = 0;
    seam_done_count = 0;
    start <= 1'b1;
    @(posedge clk);
    #0.1;
    start <= 1'b0;
    start_cycle = cycle;
    repeat (2700) @(posedge clk);
    #0.1;
    $display("fault %0d: partition BIST done %0d times after %0d cycles, fail %b; top BIST done %0d times after %0d cycles, fail %b",
             test_fault, bank_done_count, bank_done_cycle - start_cycle, bank_fail,
             seam_done_count, seam_done_cycle - start_cycle, seam_fail);
    if ((bank_done_count != 1) || (seam_done_count != 1)) begin
      $display("ERROR: done must pulse once");
      errors++;
    end
    if ((bank_fail !== expect_fail) || (seam_fail !== expect_fail)) begin
      $display("ERROR: fail must be %b", expect_fail);
      errors++;
    end
    if (bank_active || seam_active) begin
      $display("ERROR: still active after done");
      errors++;
    end
  endtask

  initial begin
    int bad = 0;
    void'($value$plusargs("bad=%d", bad));
    repeat (4) @(posedge clk);
    #0.1;
    rst_n <= 1'b1;
    @(posedge clk);
    #0.1;

    run_test(0, 1'b0);
    for (int f = 1; f <= 6; f++) begin
      run_test(f, 1'b1);
    end
    run_test(0, 1'b0);
    if (bad != 0) begin
      $display("expecting a pass with fault %0d", bad);
      run_test(bad, 1'b0);
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
