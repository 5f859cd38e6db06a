// Front end unit testbench

`timescale 1ns/1ps

module front_tb;

  import cdep_model_pkg::*;

  parameter LANES = 4;

  localparam SLOTS = (8 + LANES - 1) / LANES;
  localparam UPDATE_LATENCY = 11;
  localparam RETIRE_LATENCY = SLOTS + 14;
  localparam MAX_PARTICLES = 4096;
  localparam RANDOM_PARTICLES = 600;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.4715 clk = !clk;

  // Front end under test
  logic          in_valid = 1'b0;
  logic   [97:0] in_data = '0;
  logic   [63:0] cfg_charge;
  wire           queue_valid;
  wire    [97:0] queue_data;
  wire           queue_ready;
  wire           ptcl_credit;
  wire           seg_valid;
  wire     [1:0] seg_slot;
  wire           seg_last;
  wire           seg_drop;
  wire           seg_own;
  wire     [1:0] seg_species;
  wire    [47:0] seg_start;
  wire    [47:0] seg_end;
  wire     [9:0] seg_cell;
  wire           flux_valid;
  wire     [1:0] flux_slot;
  wire           flux_last;
  wire           flux_drop;
  wire           flux_own;
  wire     [9:0] flux_cell;
  wire    [47:0] flux_value;
  wire    [23:0] flux_weight;
  wire     [3:0] upd_valid [3];
  wire    [27:0] upd_word [3];
  wire     [3:0] upd_half [3];
  wire   [127:0] upd_value [3];
  wire     [2:0] retire;
  wire     [2:0] drop;

  cdep_ptcl_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .out_valid   (queue_valid),
    .out_data    (queue_data),
    .out_ready   (queue_ready),
    .ptcl_credit (ptcl_credit)
  );

  cdep_splitter #(.LANES(LANES)) u_splitter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (queue_valid),
    .in_data     (queue_data),
    .in_ready    (queue_ready),
    .seg_valid   (seg_valid),
    .seg_slot    (seg_slot),
    .seg_last    (seg_last),
    .seg_drop    (seg_drop),
    .seg_own     (seg_own),
    .seg_species (seg_species),
    .seg_start   (seg_start),
    .seg_end     (seg_end),
    .seg_cell    (seg_cell)
  );

  cdep_flux u_flux (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .cfg_charge  (cfg_charge),
    .seg_valid   (seg_valid),
    .seg_slot    (seg_slot),
    .seg_last    (seg_last),
    .seg_drop    (seg_drop),
    .seg_own     (seg_own),
    .seg_species (seg_species),
    .seg_start   (seg_start),
    .seg_end     (seg_end),
    .seg_cell    (seg_cell),
    .flux_valid  (flux_valid),
    .flux_slot   (flux_slot),
    .flux_last   (flux_last),
    .flux_drop   (flux_drop),
    .flux_own    (flux_own),
    .flux_cell   (flux_cell),
    .flux_value  (flux_value),
    .flux_weight (flux_weight)
  );

  for (genvar component = 0; component < 3; component++) begin : pipe_gen
    cdep_comp_pipe #(.LANES(LANES), .COMPONENT(component)) u_pipe (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .flux_valid  (flux_valid),
      .flux_slot   (flux_slot),
      .flux_last   (flux_last),
      .flux_drop   (flux_drop),
      .flux_own    (flux_own),
      .flux_cell   (flux_cell),
      .flux_value  (flux_value),
      .flux_weight (flux_weight),
      .upd_valid   (upd_valid[component]),
      .upd_word    (upd_word[component]),
      .upd_half    (upd_half[component]),
      .upd_value   (upd_value[component]),
      .ptcl_retire (retire[component]),
      .ptcl_drop   (drop[component])
    );
  end

  // Expected updates, written from the specification
  bit          expect_drop [MAX_PARTICLES];
  bit          expect_valid [MAX_PARTICLES][3][8];
  int          expect_word [MAX_PARTICLES][3][8];
  int          expect_half [MAX_PARTICLES][3][8];
  int          expect_value [MAX_PARTICLES][3][8];
  logic [97:0] sent_record [MAX_PARTICLES];
  int          take_cycle [MAX_PARTICLES];

  int errors = 0;
  int cycle = 0;
  int sent = 0;
  int taken = 0;
  int retired = 0;
  int credits = 8;
  int credit_pulses = 0;
  int valid_updates = 0;
  int dropped = 0;
  int bad_particle = -1;
  logic signed [15:0] charge [4];
  longint bank_sum [3][4][128][2];

  function automatic int bank_of(input int component, input int i, input int j, input int k);
    int high;
    int low;
    if (component == 0) begin
      high = (j & 1) ^ ((i >> 1) & 1);
      low = (k & 1) ^ ((i >> 2) & 1);
    end else if (component == 1) begin
      high = i & 1;
      low = (k & 1) ^ ((i >> 1) & 1);
    end else begin
      high = i & 1;
      low = (j & 1) ^ ((i >> 1) & 1);
    end
    return 2 * high + low;
  endfunction

  function automatic int word_of(input int component, input int i, input int j, input int k);
    if (component == 0)
      return (((i >> 3) & 1) << 6) | (((i >> 2) & 1) << 5) | (((i >> 1) & 1) << 4) | (((j >> 1) & 3) << 2) | ((k >> 1) & 3);
    else if (component == 1)
      return (((i >> 3) & 1) << 6) | ((j & 7) << 3) | (k & 7);
    else
      return (((i >> 3) & 1) << 6) | ((k & 7) << 3) | (j & 7);
  endfunction

  function automatic int half_of(input int component, input int i);
    return (component == 0) ? (i & 1) : ((i >> 2) & 1);
  endfunction

  function automatic int minimum(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int maximum(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // Compute the eight updates of every component for one particle
  function automatic void expect_particle(input int n, input logic [97:0] record);
    int old_position [3];
    int new_position [3];
    int relay [3];
    int start [2][3];
    int finish [2][3];
    int cell_index [2][3];
    int flux [2][3];
    int weight [2][3];
    bit own [2];
    bit is_drop;
    logic signed [15:0] q;
    int limit;

    q = charge[record[97:96]];
    is_drop = 1'b0;
    for (int axis = 0; axis < 3; axis++) begin
      old_position[axis] = int'($signed(record[16*axis +: 16]));
      new_position[axis] = int'($signed(record[48 + 16*axis +: 16]));
      limit = (axis == 0) ? 32767 : 16383;
      if ((new_position[axis] - old_position[axis] >= 2048) || (old_position[axis] - new_position[axis] >= 2048))
        is_drop = 1'b1;
      if ((old_position[axis] < -2048) || (old_position[axis] > limit) || (new_position[axis] < -2048) || (new_position[axis] > limit))
        is_drop = 1'b1;
      cell_index[0][axis] = old_position[axis] >>> 11;
      cell_index[1][axis] = new_position[axis] >>> 11;
      relay[axis] = minimum(minimum(cell_index[0][axis], cell_index[1][axis]) * 2048 + 2048,
                            maximum(maximum(cell_index[0][axis], cell_index[1][axis]) * 2048, (old_position[axis] + new_position[axis]) >>> 1));
      start[0][axis] = old_position[axis];
      finish[0][axis] = relay[axis];
      start[1][axis] = relay[axis];
      finish[1][axis] = new_position[axis];
    end
    expect_drop[n] = is_drop;

    for (int segment = 0; segment < 2; segment++) begin
      own[segment] = (cell_index[segment][0] >= 0) && (cell_index[segment][0] <= 14) &&
                     (cell_index[segment][1] >= 0) && (cell_index[segment][1] <= 6) &&
                     (cell_index[segment][2] >= 0) && (cell_index[segment][2] <= 6);
      for (int axis = 0; axis < 3; axis++) begin
        flux[segment][axis] = (int'(q) * (finish[segment][axis] - start[segment][axis])) >>> 11;
        weight[segment][axis] = ((start[segment][axis] + finish[segment][axis]) - (cell_index[segment][axis] << 12)) >> 4;
        if (!is_drop && ((weight[segment][axis] < 0) || (weight[segment][axis] > 255))) begin
          $display("FAIL bench: weight %0d out of range for particle %0d", weight[segment][axis], n);
          errors++;
        end
      end
    end

    for (int component = 0; component < 3; component++) begin
      int axis_a;
      int axis_b;
      axis_a = (component == 0) ? 1 : 0;
      axis_b = (component == 2) ? 1 : 2;
      for (int segment = 0; segment < 2; segment++) begin
        longint value [4];
        int word [4];
        int half [4];
        bit seen [4];
        longint others;
        for (int b = 0; b < 4; b++) begin
          seen[b] = 1'b0;
          value[b] = 0;
          word[b] = 0;
          half[b] = 0;
        end
        if (own[segment] && !is_drop) begin
          for (int da = 0; da < 2; da++) begin
            for (int db = 0; db < 2; db++) begin
              int i;
              int j;
              int k;
              int b;
              longint factor_a;
              longint factor_b;
              i = cell_index[segment][0];
              j = cell_index[segment][1];
              k = cell_index[segment][2];
              if (component == 0) begin
                j = j + da;
                k = k + db;
              end else if (component == 1) begin
                i = i + da;
                k = k + db;
              end else begin
                i = i + da;
                j = j + db;
              end
              b = bank_of(component, i, j, k);
              if (b != model_bank(component, i, j, k) || word_of(component, i, j, k) != model_word(component, i, j, k) ||
                  half_of(component, i) != model_half(component, i, j, k)) begin
                $display("FAIL bench: node mapping differs from the model at %0d %0d %0d %0d", component, i, j, k);
                errors++;
              end
              if (seen[b]) begin
                $display("FAIL bench: two nodes of one segment in bank %0d", b);
                errors++;
              end
              seen[b] = 1'b1;
              factor_a = (da == 1) ? weight[segment][axis_a] : 256 - weight[segment][axis_a];
              factor_b = (db == 1) ? weight[segment][axis_b] : 256 - weight[segment][axis_b];
              value[b] = (longint'(flux[segment][component]) * factor_a * factor_b) >>> 8;
              word[b] = word_of(component, i, j, k);
              half[b] = half_of(component, i);
            end
          end
          others = value[0] + value[1] + value[2];
          value[3] = longint'(flux[segment][component]) * 256 - others;
        end
        for (int b = 0; b < 4; b++) begin
          expect_valid[n][component][4*segment + b] = own[segment] && !is_drop;
          expect_word[n][component][4*segment + b] = word[b];
          expect_half[n][component][4*segment + b] = half[b];
          expect_value[n][component][4*segment + b] = int'(value[b]);
        end
      end
    end
  endfunction

  function automatic logic [97:0] make_record(input int x1, input int y1, input int z1,
                                              input int x2, input int y2, input int z2, input int species);
    logic [15:0] field [6];
    field[0] = x1[15:0];
    field[1] = y1[15:0];
    field[2] = z1[15:0];
    field[3] = x2[15:0];
    field[4] = y2[15:0];
    field[5] = z2[15:0];
    return {species[1:0], field[5], field[4], field[3], field[2], field[1], field[0]};
  endfunction

  // Send one record with a credit; gaps are random when asked
  task automatic send(input logic [97:0] record, input int gap_percent);
    while ((credits == 0) || ($urandom_range(99) < gap_percent)) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
    expect_particle(sent, record);
    sent_record[sent] = record;
    in_valid = 1'b1;
    in_data = record;
    if (sent == bad_particle) begin
      in_data[48 + 7] = !in_data[48 + 7];
      $display("front: particle %0d sent with bit 7 of x2 inverted", sent);
    end
    credits--;
    sent++;
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // Count credits as the top does
  always @(posedge clk) begin
    if (rst_n && ptcl_credit)
      credits++;
  end

  // Check every output against the schedule, sampled mid-cycle
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;

      if (queue_valid && queue_ready) begin
        take_cycle[taken] = cycle;
        if ((taken > 0) && (cycle - take_cycle[taken-1] < SLOTS)) begin
          $display("FAIL cycle %0d: particle %0d taken %0d cycles after the one before", cycle, taken, cycle - take_cycle[taken-1]);
          errors++;
        end
        taken++;
      end
      if ((taken > 0) && (cycle == take_cycle[taken-1] + SLOTS) && queue_valid && !queue_ready) begin
        $display("FAIL cycle %0d: splitter idle with a particle waiting", cycle);
        errors++;
      end

      if (ptcl_credit) begin
        credit_pulses++;
        if ((taken == 0) || (take_cycle[taken-1] != cycle - 1)) begin
          $display("FAIL cycle %0d: credit without a take in the cycle before", cycle);
          errors++;
        end
      end

      for (int component = 0; component < 3; component++) begin
        for (int b = 0; b < 4; b++) begin
          bit want_valid;
          int want_word;
          int want_half;
          int want_value;
          int owner;
          int update;
          want_valid = 1'b0;
          want_word = 0;
          want_half = 0;
          want_value = 0;
          owner = -1;
          update = -1;
          for (int n = (taken > 16) ? taken - 16 : 0; n < taken; n++) begin
            int slot;
            slot = cycle - (take_cycle[n] + UPDATE_LATENCY);
            if ((slot >= 0) && (slot < SLOTS)) begin
              for (int lane = 0; lane < LANES; lane++) begin
                int u;
                u = slot * LANES + lane;
                if ((u < 8) && (u % 4 == b)) begin
                  owner = n;
                  update = u;
                  want_valid = expect_valid[n][component][u];
                  want_word = expect_word[n][component][u];
                  want_half = expect_half[n][component][u];
                  want_value = expect_value[n][component][u];
                end
              end
            end
          end
          // Accumulate the updates to compare with the reference model
          if (upd_valid[component][b])
            bank_sum[component][b][upd_word[component][7*b +: 7]][upd_half[component][b]] += longint'($signed(upd_value[component][32*b +: 32]));

          if (upd_valid[component][b] !== want_valid) begin
            $display("FAIL cycle %0d: component %0d bank %0d valid %b, expected %b (particle %0d update %0d)",
                     cycle, component, b, upd_valid[component][b], want_valid, owner, update);
            errors++;
          end else if (want_valid) begin
            valid_updates++;
            if ((upd_word[component][7*b +: 7] !== want_word[6:0]) || (upd_half[component][b] !== want_half[0]) ||
                (upd_value[component][32*b +: 32] !== want_value)) begin
              $display("FAIL cycle %0d: component %0d bank %0d particle %0d update %0d: word %0d half %0d value %0d, expected %0d %0d %0d",
                       cycle, component, b, owner, update, upd_word[component][7*b +: 7], upd_half[component][b],
                       $signed(upd_value[component][32*b +: 32]), want_word, want_half, want_value);
              errors++;
            end
          end
        end
      end

      if ((retire[1] !== retire[0]) || (retire[2] !== retire[0]) || (drop[1] !== drop[0]) || (drop[2] !== drop[0])) begin
        $display("FAIL cycle %0d: the three pipes disagree on retire or drop", cycle);
        errors++;
      end
      if (drop[0] && !retire[0]) begin
        $display("FAIL cycle %0d: drop without retire", cycle);
        errors++;
      end
      if (retire[0]) begin
        if ((retired >= taken) || (cycle != take_cycle[retired] + RETIRE_LATENCY)) begin
          $display("FAIL cycle %0d: retire of particle %0d off schedule", cycle, retired);
          errors++;
        end else if (drop[0] !== expect_drop[retired]) begin
          $display("FAIL cycle %0d: particle %0d drop %b, expected %b", cycle, retired, drop[0], expect_drop[retired]);
          errors++;
        end
        dropped += drop[0];
        retired++;
      end
    end
  end


  task automatic wait_retired();
    int limit;
    limit = cycle + 200;
    while ((retired < sent) && (cycle < limit))
      @(negedge clk);
    if (retired < sent) begin
      $display("FAIL: %0d particles sent, %0d retired", sent, retired);
      errors++;
    end
  endtask

  function automatic int random_position(input int axis);
    int limit;
    int cells;
    int position;
    limit = (axis == 0) ? 32767 : 16383;
    cells = (axis == 0) ? 17 : 9;
    if ($urandom_range(1) == 0)
      position = int'($urandom_range(limit + 2048)) - 2048;
    else
      position = (int'($urandom_range(cells - 1)) - 1) * 2048 + int'($urandom_range(64)) - 32;
    if (position < -2048)
      position = -2048;
    if (position > limit)
      position = limit;
    return position;
  endfunction

  function automatic logic [97:0] random_move();
    int old_position [3];
    int new_position [3];
    int reach;
    int limit;
    for (int axis = 0; axis < 3; axis++) begin
      old_position[axis] = random_position(axis);
      reach = ($urandom_range(7) == 0) ? 2100 : 2047;
      new_position[axis] = old_position[axis] + int'($urandom_range(2 * reach)) - reach;
      limit = (axis == 0) ? 32767 : 16383;
      if ($urandom_range(15) != 0) begin
        if (new_position[axis] < -2048)
          new_position[axis] = -2048;
        if (new_position[axis] > limit)
          new_position[axis] = limit;
      end
    end
    return make_record(old_position[0], old_position[1], old_position[2],
                       new_position[0], new_position[1], new_position[2], $urandom_range(3));
  endfunction

  // Corner moves: weights at 0 and 255, relays on faces, drops, cells outside the tile
  task automatic send_corners();
    int x;
    int y;
    int z;
    for (int species = 0; species < 4; species++) begin
      x = 5 * 2048;
      y = 3 * 2048;
      z = 2 * 2048;
      send(make_record(x, y, z, x + 4, y + 4, z + 4, species), 0);
      send(make_record(x + 2047, y + 2047, z + 2047, x + 2040, y + 2040, z + 2040, species), 0);
      send(make_record(x + 700, y + 900, z + 1100, x + 700, y + 900, z + 1100, species), 0);
      send(make_record(x + 2000, y + 100, z + 100, x + 2048 + 100, y + 150, z + 80, species), 0);
      send(make_record(x + 100, y + 100, z + 100, x - 100, y + 150, z + 80, species), 0);
      send(make_record(x + 2000, y + 2000, z + 100, x + 2048 + 30, y + 2048 + 1500, z + 80, species), 0);
      send(make_record(x + 10, y + 10, z + 10, x - 2000, y - 30, z - 1, species), 0);
      send(make_record(x, y, z, x - 100, y - 100, z - 100, species), 0);
      send(make_record(x - 100, y - 100, z - 100, x, y, z, species), 0);
      send(make_record(x - 5, y - 5, z - 5, x + 3, y + 3, z + 3, species), 0);
      send(make_record(x, y + 500, z + 500, x + 2047, y + 500, z + 500, species), 0);
      send(make_record(x + 2047, y + 500, z + 500, x, y + 500, z + 500, species), 0);
      send(make_record(x, y, z, x + 2048, y, z, species), 0);
      send(make_record(x + 2048, y, z, x, y, z, species), 0);
      send(make_record(x, y, z, x, y + 2048, z, species), 0);
      send(make_record(x, y, z, x, y, z - 2048, species), 0);
      send(make_record(-2049, y, z, -2000, y, z, species), 0);
      send(make_record(-2048, y, z, -1000, y, z, species), 0);
      send(make_record(-100, y, z, 100, y, z, species), 0);
      send(make_record(14 * 2048 + 2000, y, z, 15 * 2048 + 10, y, z, species), 0);
      send(make_record(32767, y, z, 32767 - 2047, y, z, species), 0);
      send(make_record(x, 16383, z, x, 16383 - 2000, z, species), 0);
      send(make_record(x, 16384 - 2000, z, x, 16384, z, species), 0);
      send(make_record(x, 6 * 2048 + 1900, z, x, 7 * 2048 + 100, z, species), 0);
      send(make_record(x, y, 100, x, y, -100, species), 0);
      send(make_record(x, y, -2048, x, y, -2049, species), 0);
      send(make_record(x, y, 6 * 2048 + 2000, x, y, 7 * 2048 + 2000, species), 0);
      send(make_record(14 * 2048 + 2047, 6 * 2048 + 2047, 6 * 2048 + 2047, 14 * 2048 + 1, 6 * 2048 + 1, 6 * 2048 + 1, species), 0);
      send(make_record(0, 0, 0, 2047, 2047, 2047, species), 0);
      send(make_record(2047, 2047, 2047, 0, 0, 0, species), 0);
    end
  endtask

  initial begin
    int seed;
    bit bad;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bad = $test$plusargs("bad");
    if (bad)
      bad_particle = 3;

    charge[0] = -16'sd32768;
    charge[1] = 16'sd32767;
    charge[2] = 16'($urandom);
    charge[3] = 16'sd517;
    cfg_charge = {charge[3], charge[2], charge[1], charge[0]};
    model_clear();
    for (int component = 0; component < 3; component++)
      for (int b = 0; b < 4; b++)
        for (int w = 0; w < 128; w++)
          for (int h = 0; h < 2; h++)
            bank_sum[component][b][w][h] = 0;

    $display("front: LANES=%0d, %0d cycles per particle, seed %0d", LANES, SLOTS, seed);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    send_corners();
    wait_retired();
    $display("front: corner moves done, %0d particles, %0d dropped, %0d errors", sent, dropped, errors);

    for (int n = 0; n < RANDOM_PARTICLES; n++)
      send(random_move(), 40);
    wait_retired();
    $display("front: random moves with gaps done, %0d particles, %0d dropped, %0d errors", sent, dropped, errors);

    begin
      int first_take;
      int first_particle;
      first_particle = taken;
      for (int n = 0; n < RANDOM_PARTICLES; n++)
        send(random_move(), 0);
      wait_retired();
      first_take = take_cycle[first_particle];
      $display("front: back-to-back random moves done, %0d particles in %0d cycles, %0d errors",
               RANDOM_PARTICLES, take_cycle[taken-1] - first_take + SLOTS, errors);
    end

    // Check the summed updates against the reference model
    for (int n = 0; n < sent; n++) begin
      if (model_deposit(0, sent_record[n], charge[sent_record[n][97:96]]) != expect_drop[n]) begin
        $display("FAIL: model and bench disagree on the drop of particle %0d", n);
        errors++;
      end
    end
    for (int component = 0; component < 3; component++)
      for (int i = 0; i < 16; i++)
        for (int j = 0; j < 8; j++)
          for (int k = 0; k < 8; k++) begin
            longint got;
            got = bank_sum[component][model_bank(component, i, j, k)][model_word(component, i, j, k)][model_half(component, i, j, k)];
            if (int'(got) != model_grid[0][component][i][j][k]) begin
              if (errors < 50)
                $display("FAIL: node %0d %0d %0d of component %0d holds %0d, model %0d", i, j, k, component, int'(got),
                         model_grid[0][component][i][j][k]);
              errors++;
            end
          end
    $display("front: summed updates compared with the reference model, %0d errors", errors);

    if (credit_pulses != sent) begin
      $display("FAIL: %0d credits for %0d particles", credit_pulses, sent);
      errors++;
    end
    $display("front: %0d particles, %0d valid updates, %0d dropped, %0d retired, %0d credits",
             sent, valid_updates, dropped, retired, credit_pulses);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
