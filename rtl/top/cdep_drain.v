// Grid drain and seam sums

module cdep_drain (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          rst_next_n,
  input  wire          scan_en,
  input  wire          start,
  output reg           done,
  output reg           seam_overflow,
  output reg  [3:0]    drn_req,
  output reg  [8:0]    drn_line,
  input  wire [3:0]    drn_valid,
  input  wire [1023:0] drn_data,
  output reg  [3:0]    seam_enable,
  output reg  [3:0]    seam_write,
  output wire [31:0]   seam_address,
  output wire [255:0]  seam_write_data,
  input  wire [255:0]  seam_read_data,
  output reg           cur_valid,
  output wire [255:0]  cur_data,
  output reg           cur_last,
  input  wire          cur_ready
);

  localparam FIFO_DEPTH = 4;
  localparam [2:0] LINE_CREDITS = FIFO_DEPTH + 1;
  localparam [8:0] FINAL_LINE = 9'd383;

  // Send a shared line only from the highest tile that holds it
  function line_sent;
    input [1:0] tile;
    input [2:0] k;
    input [2:0] j;
    begin
      case (tile)
        2'd0:    line_sent = (j != 3'd7) && (k != 3'd7);
        2'd1:    line_sent = (k != 3'd7);
        2'd2:    line_sent = (j != 3'd7);
        default: line_sent = 1'b1;
      endcase
    end
  endfunction

  // Lines that read or write a seam buffer
  function line_seam;
    input [1:0] tile;
    input [2:0] k;
    input [2:0] j;
    begin
      case (tile)
        2'd0:    line_seam = (j == 3'd7) || (k == 3'd7);
        2'd1:    line_seam = (j == 3'd0) || (k == 3'd7);
        2'd2:    line_seam = (k == 3'd0) || (j == 3'd7);
        default: line_seam = (j == 3'd0) || (k == 3'd0);
      endcase
    end
  endfunction

  // Request lines in drain order
  reg         running;
  reg  [10:0] request_line;
  reg  [3:0]  elapsed;
  reg  [2:0]  credits;
  reg         credit_return;

  wire [1:0] request_tile = request_line[10:9];
  wire [2:0] request_k = request_line[6:4];
  wire [2:0] request_j = request_line[3:1];
  wire       request_sent = line_sent(request_tile, request_k, request_j);
  wire       request_seam = line_seam(request_tile, request_k, request_j);
  wire       request_first = (request_line[8:0] == 9'd0);

  // A seam line holds the buffers for four cycles and pushes its beat seven cycles after
  // it arrives, so the next line waits four cycles behind it, or eight when it would
  // otherwise push first or would meet the last seam write in a new tile.
  wire [3:0] spacing = (request_seam && !request_first) ? 4'd4 : 4'd8;
  wire       issue = running && (elapsed >= spacing) && (!request_sent || (credits != 3'd0));

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      request_line <= 11'd0;
      elapsed <= 4'd8;
      credits <= LINE_CREDITS;
      drn_req <= 4'd0;
      drn_line <= 9'd0;
    end else begin
      if (start) begin
        running <= 1'b1;
        request_line <= 11'd0;
        elapsed <= 4'd8;
        credits <= LINE_CREDITS;
      end else if (issue) begin
        if (request_line[8:0] == FINAL_LINE) begin
          request_line <= {request_tile + 2'd1, 9'd0};
          if (request_tile == 2'd3) begin
            running <= 1'b0;
          end
        end else begin
          request_line <= request_line + 11'd1;
        end
        elapsed <= request_seam ? 4'd1 : 4'd8;
      end else if (elapsed != 4'd8) begin
        elapsed <= elapsed + 4'd1;
      end

      if (!start) begin
        credits <= credits - {2'd0, issue && request_sent} + {2'd0, credit_return};
      end

      drn_req <= {4{issue}} & (4'd1 << request_tile);
      if (issue) begin
        drn_line <= request_line[8:0];
      end
    end
  end

  // Capture each returning line and name it by counting arrivals
  wire        arrival = |drn_valid;
  wire        line_clock;
  reg  [255:0] line;
  reg         line_valid;
  reg  [10:0] arrival_line;
  reg  [10:0] line_id;
  wire [1023:0] masked_data;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : select_gen
      assign masked_data[256*p +: 256] = drn_data[256*p +: 256] & {256{drn_valid[p]}};
    end
  endgenerate

  cdep_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (arrival),
    .test_enable (scan_en),
    .gclk        (line_clock)
  );

  always @(posedge line_clock) begin
    line <= masked_data[255:0] | masked_data[511:256] | masked_data[767:512] | masked_data[1023:768];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      arrival_line <= 11'd0;
      line_id <= 11'd0;
    end else begin
      line_valid <= arrival;
      if (start) begin
        arrival_line <= 11'd0;
      end else if (arrival) begin
        line_id <= arrival_line;
        if (arrival_line[8:0] == FINAL_LINE) begin
          arrival_line <= {arrival_line[10:9] + 2'd1, 9'd0};
        end else begin
          arrival_line <= arrival_line + 11'd1;
        end
      end
    end
  end

  wire [1:0] line_tile = line_id[10:9];
  wire [2:0] line_k = line_id[6:4];
  wire [2:0] line_j = line_id[3:1];
  wire       line_is_seam = line_seam(line_tile, line_k, line_j);
  wire       line_last = (line_id == {2'd3, FINAL_LINE});

  // Step through the four words of a seam line
  reg       word_busy;
  reg [1:0] word_count;

  wire       issue_valid = (line_valid && line_is_seam) || word_busy;
  wire [1:0] issue_word = word_busy ? word_count : 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_busy <= 1'b0;
      word_count <= 2'd0;
    end else if (line_valid && line_is_seam) begin
      word_busy <= 1'b1;
      word_count <= 2'd1;
    end else if (word_busy) begin
      word_count <= word_count + 2'd1;
      if (word_count == 2'd3) begin
        word_busy <= 1'b0;
      end
    end
  end

  // Word stages: 1 command, 2 read data, 3 add, 4 write and push
  reg        stage1_valid;
  reg        stage2_valid;
  reg        stage3_valid;
  reg        stage4_valid;
  reg [1:0]  stage1_word;
  reg [1:0]  stage2_word;
  reg [1:0]  stage3_word;
  reg [3:0]  stage3_select;  // stage3_word decoded, so that the seam adder's selects come straight from flops
  reg [1:0]  stage4_word;
  reg [10:0] stage1_line;
  reg [10:0] stage2_line;
  reg [10:0] stage3_line;
  reg [10:0] stage4_line;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always @(posedge clk) begin
    stage1_word <= issue_word;
    stage2_word <= stage1_word;
    stage3_word <= stage2_word;
    stage3_select <= 4'd1 << stage2_word;
    stage4_word <= stage3_word;
    stage1_line <= line_id;
    stage2_line <= stage1_line;
    stage3_line <= stage2_line;
    stage4_line <= stage3_line;
  end

  // Address a buffer word as {component, k or j, h, word}, which gives 48 lines of four
  // words. Buffers 0|1 and 2|3 (faces normal to y) take k, and 0|2 and 1|3 take j.
  wire [3:0] buffer_read;
  assign buffer_read[0] = issue_valid && (line_tile == 2'd1) && (line_j == 3'd0);
  assign buffer_read[1] = issue_valid && (line_tile == 2'd2) && (line_k == 3'd0);
  assign buffer_read[2] = issue_valid && (line_tile == 2'd3) && (line_k == 3'd0);
  assign buffer_read[3] = issue_valid && (line_tile == 2'd3) && (line_j == 3'd0);

  wire [1:0] write_tile = stage3_line[10:9];
  wire [2:0] write_k = stage3_line[6:4];
  wire [2:0] write_j = stage3_line[3:1];
  wire [3:0] buffer_write;
  assign buffer_write[0] = stage3_valid && (write_tile == 2'd0) && (write_j == 3'd7);
  assign buffer_write[1] = stage3_valid && (write_tile == 2'd0) && (write_k == 3'd7);
  assign buffer_write[2] = stage3_valid && (write_tile == 2'd1) && (write_k == 3'd7);
  assign buffer_write[3] = stage3_valid && (write_tile == 2'd2) && (write_j == 3'd7);

  wire [7:0] read_address_y = {line_id[8:7], line_k, line_id[0], issue_word};
  wire [7:0] read_address_z = {line_id[8:7], line_j, line_id[0], issue_word};
  wire [7:0] write_address_y = {stage3_line[8:7], write_k, stage3_line[0], stage3_word};
  wire [7:0] write_address_z = {stage3_line[8:7], write_j, stage3_line[0], stage3_word};

  reg [7:0]  address0;
  reg [7:0]  address1;
  reg [7:0]  address2;
  reg [7:0]  address3;
  reg        write_zero;
  reg [63:0] sum_word;

  assign seam_address = {address3, address2, address1, address0};

  // Register every macro command
  always @(posedge clk) begin
    if (!rst_n) begin
      seam_enable <= 4'd0;
      seam_write <= 4'd0;
    end else begin
      seam_enable <= buffer_read | buffer_write;
      seam_write <= buffer_write;
    end
  end

  always @(posedge clk) begin
    address0 <= buffer_write[0] ? write_address_y : read_address_y;
    address1 <= buffer_write[1] ? write_address_z : read_address_z;
    address2 <= buffer_write[2] ? write_address_z : read_address_z;
    address3 <= buffer_write[3] ? write_address_y : read_address_y;
    write_zero <= buffer_write[1] && (write_j == 3'd7);
  end

  // Tile 0 writes the line shared by all four tiles only into 0|1
  assign seam_write_data[63:0] = sum_word;
  assign seam_write_data[127:64] = write_zero ? 64'd0 : sum_word;
  assign seam_write_data[191:128] = sum_word;
  assign seam_write_data[255:192] = sum_word;

  // Take the partial sums from the lower tiles
  wire [1:0] data_tile = stage2_line[10:9];
  wire       read_a = data_tile[0] && (stage2_line[3:1] == 3'd0);
  wire       read_b = data_tile[1] && (stage2_line[6:4] == 3'd0);
  reg [63:0] seam_a;
  reg [63:0] seam_b;

  always @(posedge clk) begin
    seam_a <= (stage2_valid && read_a) ? ((data_tile == 2'd3) ? seam_read_data[255:192] : seam_read_data[63:0]) : 64'd0;
    seam_b <= (stage2_valid && read_b) ? ((data_tile == 2'd3) ? seam_read_data[191:128] : seam_read_data[127:64]) : 64'd0;
  end

  // Add 0|2 or 1|3 first and then 0|1 or 2|3, checking each addition for a signed
  // wrap as the model does. The total itself comes from one three-input sum.
  wire [255:0] work;
  wire [63:0]  own_word = ({64{stage3_select[0]}} & line[63:0]) | ({64{stage3_select[1]}} & work[127:64])
                        | ({64{stage3_select[2]}} & work[191:128]) | ({64{stage3_select[3]}} & work[255:192]);
  wire [63:0]  sum;
  wire [1:0]   wrap;

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : add_gen
      wire [31:0] own = own_word[32*half +: 32];
      wire [31:0] first = seam_b[32*half +: 32];
      wire [31:0] second = seam_a[32*half +: 32];
      wire [31:0] partial = own + first;
      wire [31:0] total = own + first + second;
      wire        first_wrap = (own[31] == first[31]) && (partial[31] != own[31]);
      wire        second_wrap = (partial[31] == second[31]) && (total[31] != partial[31]);

      assign sum[32*half +: 32] = total;
      assign wrap[half] = first_wrap || second_wrap;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      seam_overflow <= 1'b0;
    end else begin
      seam_overflow <= stage3_valid && (|wrap);
    end
  end

  always @(posedge clk) begin
    sum_word <= sum;
  end

  // Sum the words of a seam line in place. Words 1 to 3 move out of the capture
  // register when word 0 is added, because the next seam line arrives one cycle later.
  wire [3:0] work_enable;
  assign work_enable[0] = stage3_valid && (stage3_word == 2'd0);
  assign work_enable[1] = stage3_valid && (stage3_word <= 2'd1);
  assign work_enable[2] = stage3_valid && ((stage3_word == 2'd0) || (stage3_word == 2'd2));
  assign work_enable[3] = stage3_valid && (stage3_word == 2'd0);

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : work_gen
      wire work_clock;

      cdep_clock_gate u_work_gate (
        .clk         (clk),
        .enable      (work_enable[w]),
        .test_enable (scan_en),
        .gclk        (work_clock)
      );

      reg [63:0] word;

      always @(posedge work_clock) begin
        if (w == 0) begin
          word <= sum;
        end else if (w == 3) begin
          word <= line[64*w +: 64];
        end else begin
          word <= stage3_select[w] ? sum : line[64*w +: 64];
        end
      end

      assign work[64*w +: 64] = word;
    end
  endgenerate

  // Push finished lines in drain order
  wire         stage4_tile_sent = line_sent(stage4_line[10:9], stage4_line[6:4], stage4_line[3:1]);
  wire         push_seam = stage4_valid && (stage4_word == 2'd3) && stage4_tile_sent;
  wire         push_line = line_valid && !line_is_seam;
  wire         push = push_seam || push_line;
  wire [256:0] push_entry = push_seam ? {(stage4_line == {2'd3, FINAL_LINE}), sum_word, work[191:0]} : {line_last, line};

  // Output FIFO in front of the port register
  reg  [1:0] fifo_write_pointer;
  reg  [1:0] fifo_read_pointer;
  reg  [2:0] fifo_count;
  wire [256:0] fifo_head;
  wire         port_load;
  wire         port_take = cur_valid && cur_ready;
  wire         port_clock;
  reg  [255:0] port_data;

  wire [257*FIFO_DEPTH-1:0] fifo_entries;

  genvar e;
  generate
    for (e = 0; e < FIFO_DEPTH; e = e + 1) begin : fifo_gen
      wire         entry_clock;
      reg  [256:0] entry;

      cdep_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push && (fifo_write_pointer == e)),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry <= push_entry;
      end

      assign fifo_entries[257*e +: 257] = entry;
    end
  endgenerate

  assign fifo_head = fifo_entries[257*fifo_read_pointer +: 257];
  assign port_load = (fifo_count != 3'd0) && (!cur_valid || cur_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (push) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (port_load) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, push} - {2'd0, port_load};
    end
  end

  // Hold the beat on the port until it is taken. Valid falls at the edge before the reset
  // acts (rst_next_n is rst_n one cycle early), so that no beat moves at an edge at which the drain resets.
  cdep_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gclk        (port_clock)
  );

  always @(posedge port_clock) begin
    port_data <= fifo_head[255:0];
  end

  assign cur_data = port_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_last <= 1'b0;
      credit_return <= 1'b0;
      done <= 1'b0;
    end else begin
      if (!rst_next_n) begin
        cur_valid <= 1'b0;
        cur_last <= 1'b0;
      end else if (port_load) begin
        cur_valid <= 1'b1;
        cur_last <= fifo_head[256];
      end else if (cur_ready) begin
        cur_valid <= 1'b0;
        cur_last <= 1'b0;
      end
      credit_return <= port_take;
      done <= port_take && cur_last;
    end
  end

  // Arm the checks once reset has acted, since a random start state would trip them
  reg checks_off = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_off <= 1'b0;
    end
  end

  // The spacing of requests relies on the partitions' fixed drain latency
  assert property (@(posedge clk) disable iff (!rst_n || checks_off) !(line_valid && word_busy));
  assert property (@(posedge clk) disable iff (!rst_n || checks_off) !(push_seam && push_line));

endmodule
