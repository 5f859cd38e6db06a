// Bank read-modify-write accumulator

module cdep_accum (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        upd_valid,
  input  wire [6:0]  upd_word,
  input  wire        upd_half,
  input  wire [31:0] upd_value,
  output wire        bank_read,
  output wire [6:0]  bank_read_word,
  input  wire [63:0] bank_read_data,
  output wire        bank_write,
  output wire [6:0]  bank_write_word,
  output wire [63:0] bank_write_data,
  output wire [63:0] bank_write_mask,
  output wire        overflow
);

  // Read data arrives in stage 1 and the add runs in stage 2. Stage 3 holds
  // the write, and stage 4 the word that has just landed.
  reg        read_valid;
  reg [6:0]  read_word;
  reg        read_half;
  reg [31:0] read_value;
  reg        read_match_one;
  reg        read_match_two;
  reg        read_match_three;

  reg        add_valid;
  reg [6:0]  add_word;
  reg        add_half;
  reg [31:0] add_value;
  reg        add_take_sum;
  reg        add_take_other;
  reg        add_take_read;
  reg [31:0] add_read_operand;
  reg [31:0] add_read_other;

  reg        write_valid;
  reg [6:0]  write_word;
  reg        write_half;
  reg [31:0] write_sum;
  reg [31:0] write_other;
  reg        write_operand_sign;
  reg        write_value_sign;

  reg [63:0] written_data;

  // Drive the read port straight from the update
  assign bank_read      = upd_valid;
  assign bank_read_word = upd_word;

  // Compare word addresses one cycle ahead of their use
  wire match_one   = read_valid && (read_word == upd_word);
  wire match_two   = add_valid && (add_word == upd_word);
  wire match_three = write_valid && (write_word == upd_word);

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= upd_valid;
    end
  end

  always @(posedge clk) begin
    read_word        <= upd_word;
    read_half        <= upd_half;
    read_value       <= upd_value;
    read_match_one   <= match_one;
    read_match_two   <= match_two;
    read_match_three <= match_three;
  end

  // Pre-select the read word against the updates read two and three cycles earlier.
  // The update three ahead lands at the edge that sampled this read, so the macro's
  // data is undefined for that word and the written copy must win.
  wire [63:0] preselect = read_match_two   ? bank_write_data :
                          read_match_three ? written_data :
                          bank_read_data;

  // Split the word into the half to update and the half to keep
  always @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    add_word         <= read_word;
    add_half         <= read_half;
    add_value        <= read_value;
    add_take_sum     <= read_match_one && (read_half == add_half);
    add_take_other   <= read_match_one && (read_half != add_half);
    add_take_read    <= !read_match_one;
    add_read_operand <= read_half ? preselect[63:32] : preselect[31:0];
    add_read_other   <= read_half ? preselect[31:0] : preselect[63:32];
  end

  // Select between the update read one cycle earlier and the pre-selected word, then add.
  // The selects are one-hot and settled, so only one gate sits in front of the adder.
  wire [31:0] operand = ({32{add_take_sum}} & write_sum) |
                        ({32{add_take_other}} & write_other) |
                        ({32{add_take_read}} & add_read_operand);
  wire [31:0] other   = ({32{add_take_sum}} & write_other) |
                        ({32{add_take_other}} & write_sum) |
                        ({32{add_take_read}} & add_read_other);
  wire [31:0] sum     = operand + add_value;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  always @(posedge clk) begin
    write_word         <= add_word;
    write_half         <= add_half;
    write_sum          <= sum;
    write_other        <= other;
    write_operand_sign <= operand[31];
    write_value_sign   <= add_value[31];
  end

  // Present the write, masked to the updated half
  assign bank_write      = write_valid;
  assign bank_write_word = write_word;
  assign bank_write_data = write_half ? {write_sum, write_other} : {write_other, write_sum};
  assign bank_write_mask = write_half ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  // Flag a signed wrap of the updated half
  assign overflow = write_valid && (write_operand_sign == write_value_sign) && (write_sum[31] != write_operand_sign);

  // Keep the landed word one more cycle for the read that met it
  always @(posedge clk) begin
    written_data <= bank_write_data;
  end

  // Arm the checks after four reset cycles in a row. Their history is three cycles deep, and
  // the top's reset registers can start in any state and pulse the partition's reset briefly.
  reg  [2:0] reset_cycles = 3'd0;
  wire       checks_armed = reset_cycles[2];

  always @(posedge clk) begin
    if (!checks_armed) begin
      reset_cycles <= rst_n ? 3'd0 : reset_cycles + 3'd1;
    end
  end

  // Check that each read is written back three cycles later, and nothing else is
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !$past(bank_read, 3) || (bank_write && (bank_write_word == $past(bank_read_word, 3))));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !bank_write || $past(bank_read, 3));

endmodule
