// Reference model self-test

module cdep_model_test;
  import cdep_model_pkg::*;

  localparam int FACE = 7 * 2048;

  string       breaking;
  int          seed;
  int          moves;
  longint      state;
  int          failures;
  int          checks;

  // Coverage of the conservation moves
  int          covered_single;
  int          covered_pair_y;
  int          covered_pair_z;
  int          covered_pair_diagonal;
  int          covered_crossings [4];
  int          covered_weight_zero;
  int          covered_face_relay;
  int          covered_full_charge;
  int          covered_full_step;
  int          covered_half_outside;
  int          worst_rounding;
  int          conservation_failures;

  function automatic int unsigned draw();
    state = state ^ (state << 13);
    state = state ^ ((state >> 7) & 64'h01FF_FFFF_FFFF_FFFF);
    state = state ^ (state << 17);
    return state[31:0] ^ state[63:32];
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(draw() % unsigned'(high - low + 1));
  endfunction

  function automatic void check(input bit condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      failures = failures + 1;
      if (failures <= 12)
        $display("  FAIL %s", message);
    end
  endfunction

  // Count a check and build its message only when it fails
  function automatic bit failed(input bit condition);
    if (condition)
      checks = checks + 1;
    return !condition;
  endfunction

  function automatic logic [97:0] record(input int species, input int x1, input int y1, input int z1,
                                         input int x2, input int y2, input int z2);
    return {species[1:0], z2[15:0], y2[15:0], x2[15:0], z1[15:0], y1[15:0], x1[15:0]};
  endfunction

  // Split a coordinate pair, perturbed on request
  // The harness copy below may break the split or the remainder so that the checks can be seen to fail.
  function automatic int harness_relay(input int a1, input int a2);
    logic signed [16:0] relay;
    if (breaking == "split")
      return (a1 + a2) >>> 1;
    model_split(a1[15:0], a2[15:0], relay);
    return int'(relay);
  endfunction

  // Deposit one segment with the remainder rule dropped
  function automatic void harness_segment(input int p, input logic signed [15:0] q, input int start [3],
                                          input int stop [3], input int low [3]);
    int flux;
    int weight [3];
    int a;
    int b;
    int node [3];
    int factor_a;
    int factor_b;
    longint value;
    current_t sum;
    if (low[0] < 0 || low[0] > 14 || low[1] < 0 || low[1] > 6 || low[2] < 0 || low[2] > 6)
      return;
    for (int axis = 0; axis < 3; axis++)
      weight[axis] = ((start[axis] + stop[axis]) - (low[axis] << 12)) >> 4;
    for (int c = 0; c < 3; c++) begin
      flux = (int'(q) * (stop[c] - start[c])) >>> 11;
      a = (c == 0) ? 1 : 0;
      b = (c == 2) ? 1 : 2;
      for (int corner = 0; corner < 4; corner++) begin
        node[0] = low[0];
        node[1] = low[1];
        node[2] = low[2];
        node[a] = node[a] + corner / 2;
        node[b] = node[b] + corner % 2;
        factor_a = (corner >= 2) ? weight[a] : 256 - weight[a];
        factor_b = (corner % 2 == 1) ? weight[b] : 256 - weight[b];
        value = (longint'(flux) * longint'(factor_a) * longint'(factor_b)) >>> 8;
        sum = model_grid[p][c][node[0]][node[1]][node[2]] + current_t'(value);
        model_grid[p][c][node[0]][node[1]][node[2]] = sum;
      end
    end
  endfunction

  function automatic bit harness_deposit(input int p, input logic [97:0] rec, input logic signed [15:0] q);
    int first [3];
    int second [3];
    int relay [3];
    int low_first [3];
    int low_second [3];
    if (breaking == "" || model_out_of_range(rec))
      return model_deposit(p, rec, q);
    for (int axis = 0; axis < 3; axis++) begin
      first[axis] = int'($signed(rec[16 * axis +: 16]));
      second[axis] = int'($signed(rec[48 + 16 * axis +: 16]));
      relay[axis] = harness_relay(first[axis], second[axis]);
      low_first[axis] = first[axis] >>> 11;
      low_second[axis] = second[axis] >>> 11;
    end
    if (breaking == "remainder") begin
      harness_segment(p, q, first, relay, low_first);
      harness_segment(p, q, relay, second, low_second);
    end else begin
      model_segment(p, q, first[0], first[1], first[2], relay[0], relay[1], relay[2],
                    low_first[0], low_first[1], low_first[2]);
      model_segment(p, q, relay[0], relay[1], relay[2], second[0], second[1], second[2],
                    low_second[0], low_second[1], low_second[2]);
    end
    return 1'b0;
  endfunction

  // Check the bank, word and half mapping
  function automatic void check_mapping();
    int seen [3][1024];
    int location;
    int banks;
    int word_of_bank [4];
    int half_mask [4];
    int node [3];
    int a;
    int b;
    int c;
    int i;
    int j;
    int k;
    int bank;

    for (int n = 0; n < 3072; n++)
      seen[n / 1024][n % 1024] = 0;

    // Map every node to its own location
    for (int n = 0; n < 3072; n++) begin
      c = n / 1024;
      i = (n / 64) % 16;
      j = (n / 8) % 8;
      k = n % 8;
      location = model_bank(c, i, j, k) * 256 + model_word(c, i, j, k) * 2 + model_half(c, i, j, k);
      if (location >= 0 && location < 1024)
        seen[c][location] = seen[c][location] + 1;
      else
        check(1'b0, $sformatf("location of node %0d (%0d,%0d,%0d) in range", c, i, j, k));
    end
    for (int n = 0; n < 3072; n++)
      if (seen[n / 1024][n % 1024] != 1)
        check(1'b0, $sformatf("component %0d location %0d holds one node", n / 1024, n % 1024));
    check(1'b1, "every location holds one node");

    // Spread the four nodes of every cell over four banks
    for (int n = 0; n < 3072; n++) begin
      c = n / 1024;
      i = (n / 64) % 16;
      j = (n / 8) % 8;
      k = n % 8;
      if (i == 15 || j == 7 || k == 7)
        continue;
      a = (c == 0) ? 1 : 0;
      b = (c == 2) ? 1 : 2;
      banks = 0;
      for (int corner = 0; corner < 4; corner++) begin
        node[0] = i;
        node[1] = j;
        node[2] = k;
        node[a] = node[a] + corner / 2;
        node[b] = node[b] + corner % 2;
        banks = banks | (1 << model_bank(c, node[0], node[1], node[2]));
      end
      if (banks != 15)
        check(1'b0, $sformatf("cell (%0d,%0d,%0d) of component %0d uses four banks", i, j, k, c));
    end
    check(1'b1, "every cell uses four banks");

    // Read every drain line as one word per bank
    for (int n = 0; n < 3072; n++) begin
      c = n / 1024;
      k = (n / 128) % 8;
      j = (n / 16) % 8;
      i = n % 16;
      if (i % 8 == 0)
        for (int m = 0; m < 4; m++) begin
          word_of_bank[m] = -1;
          half_mask[m] = 0;
        end
      bank = model_bank(c, i, j, k);
      if (word_of_bank[bank] < 0)
        word_of_bank[bank] = model_word(c, i, j, k);
      if (word_of_bank[bank] != model_word(c, i, j, k))
        check(1'b0, $sformatf("line %0d/%0d/%0d/%0d reads one word of bank %0d", c, k, j, i / 8, bank));
      half_mask[bank] = half_mask[bank] | (1 << model_half(c, i, j, k));
      if (i % 8 == 7 && (half_mask[0] & half_mask[1] & half_mask[2] & half_mask[3]) != 3)
        check(1'b0, $sformatf("line %0d/%0d/%0d/%0d fills both halves of four banks", c, k, j, i / 8));
    end
    check(1'b1, "every drain line reads one word of each bank");

    // Compare nodes worked out by hand from the bank table
    check(model_bank(0, 6, 3, 5) == 0 && model_word(0, 6, 3, 5) == 54 && model_half(0, 6, 3, 5) == 0, "Jx node (6,3,5)");
    check(model_bank(1, 13, 5, 2) == 2 && model_word(1, 13, 5, 2) == 106 && model_half(1, 13, 5, 2) == 1, "Jy node (13,5,2)");
    check(model_bank(2, 6, 3, 4) == 0 && model_word(2, 6, 3, 4) == 35 && model_half(2, 6, 3, 4) == 1, "Jz node (6,3,4)");
    check(model_bank(0, 3, 0, 0) == 2 && model_word(0, 3, 0, 0) == 16 && model_half(0, 3, 0, 0) == 1, "Jx node (3,0,0)");
  endfunction

  // Relay as the zigzag scheme defines it
  function automatic int expected_relay(input int a1, input int a2);
    int c1;
    int c2;
    c1 = a1 >>> 11;
    c2 = a2 >>> 11;
    if (c1 == c2)
      return (a1 + a2) >>> 1;
    return ((c1 > c2) ? c1 : c2) * 2048;
  endfunction

  function automatic void check_relay();
    int a1;
    int a2;
    int relay;
    int pairs [12][2];

    pairs = '{'{8192, 6200}, '{6200, 8192}, '{8192, 8192}, '{8191, 8192}, '{8192, 8191},
              '{-2048, -1}, '{-1, 0}, '{0, -1}, '{32767, 30720}, '{30719, 32767}, '{-2048, -2048}, '{16383, 14336}};
    for (int n = 0; n < 12; n++) begin
      relay = harness_relay(pairs[n][0], pairs[n][1]);
      if (failed(relay == expected_relay(pairs[n][0], pairs[n][1])))
        check(1'b0, $sformatf("relay of %0d to %0d is %0d, expected %0d", pairs[n][0], pairs[n][1], relay,
                      expected_relay(pairs[n][0], pairs[n][1])));
    end

    for (int n = 0; n < 20000; n++) begin
      a1 = pick(-2048, 32767);
      a2 = a1 + pick(-2047, 2047);
      if (a2 > 32767 || a2 < -2048)
        a2 = a1;
      relay = harness_relay(a1, a2);
      if (failed(relay == expected_relay(a1, a2)))
        check(1'b0, $sformatf("relay of %0d to %0d is %0d, expected %0d", a1, a2, relay, expected_relay(a1, a2)));
      if (failed(relay >= ((a1 < a2) ? a1 : a2) && relay <= ((a1 > a2) ? a1 : a2)))
        check(1'b0, $sformatf("relay of %0d to %0d lies between them", a1, a2));
      if (a1 >= FACE - 2048 && a2 >= FACE - 2048)
        if (failed(harness_relay(a1 - FACE, a2 - FACE) == relay - FACE))
          check(1'b0, $sformatf("relay of %0d to %0d is the same one tile lower", a1, a2));
    end
  endfunction

  // Check the range rules and the dropped count
  function automatic void check_drops();
    logic [97:0] cases [14];
    bit          dropped [14];
    int          earlier;
    bit          result;
    longint      total;
    longint      flux;

    cases[0] = record(0, 100, 100, 100, 2148, 100, 100);
    dropped[0] = 1'b1;
    cases[1] = record(0, 100, 100, 100, 2147, 100, 100);
    dropped[1] = 1'b0;
    cases[2] = record(0, 100, 3000, 100, 100, 952, 100);
    dropped[2] = 1'b1;
    cases[3] = record(0, 100, 100, 5000, 100, 100, 2953);
    dropped[3] = 1'b0;
    cases[4] = record(0, -2049, 100, 100, -2000, 100, 100);
    dropped[4] = 1'b1;
    cases[5] = record(0, -2048, -2048, -2048, -1, -1, -1);
    dropped[5] = 1'b0;
    cases[6] = record(0, 32767, 100, 100, 31000, 100, 100);
    dropped[6] = 1'b0;
    cases[7] = record(0, 100, 16384, 100, 100, 16000, 100);
    dropped[7] = 1'b1;
    cases[8] = record(0, 100, 100, 16000, 100, 100, 16384);
    dropped[8] = 1'b1;
    cases[9] = record(0, 100, 16383, 16383, 100, 14336, 14336);
    dropped[9] = 1'b0;
    cases[10] = record(0, 100, -2049, 100, 100, -1000, 100);
    dropped[10] = 1'b1;
    cases[11] = record(0, 100, 100, -2049, 100, 100, -1000);
    dropped[11] = 1'b1;
    cases[12] = record(0, -32768, 100, 100, -32768, 100, 100);
    dropped[12] = 1'b1;
    cases[13] = record(0, 100, 100, 100, 100, 100, 100);
    dropped[13] = 1'b0;

    model_clear();
    flux = 0;
    for (int n = 0; n < 14; n++) begin
      earlier = model_dropped;
      total = model_component_sum(0, 0) + model_component_sum(0, 1) + model_component_sum(0, 2);
      result = harness_deposit(0, cases[n], 16'sh4000);
      check(result == dropped[n], $sformatf("drop case %0d returns %0d", n, dropped[n]));
      check(model_dropped == earlier + int'(dropped[n]), $sformatf("drop case %0d counts", n));
      if (dropped[n])
        check(model_component_sum(0, 0) + model_component_sum(0, 1) + model_component_sum(0, 2) == total
              && model_flux_total(0) == flux, $sformatf("drop case %0d deposits nothing", n));
      flux = model_flux_total(0);
    end

    // Saturate the dropped count
    for (int n = 0; n < 65600; n++)
      result = harness_deposit(1, cases[0], 16'sh4000);
    check(model_dropped == 65535, $sformatf("dropped count saturates at 65535, got %0d", model_dropped));
    model_clear();
    check(model_dropped == 0, "clear zeroes the dropped count");
  endfunction

  // Route through the tile map
  function automatic void check_routing();
    logic [6:0]         tile_map [4];
    logic signed [15:0] charge [4];
    logic [127:0]       rec;
    int                 partition;
    longint             expected;

    tile_map[0] = {1'b1, 6'd5};
    tile_map[1] = {1'b1, 6'd9};
    tile_map[2] = {1'b1, 6'd5};
    tile_map[3] = {1'b0, 6'd12};
    charge[0] = 16'sd100;
    charge[1] = -16'sd200;
    charge[2] = 16'sd3000;
    charge[3] = -16'sd32768;

    model_clear();
    rec = {24'd0, 2'd2, 6'd5, 96'(record(0, 1000, 1000, 1000, 1500, 1000, 1000))};
    partition = model_particle(rec, tile_map, charge);
    check(partition == 0, $sformatf("tile 5 goes to partition 0, got %0d", partition));
    expected = (3000 * 500) >>> 11;
    check(model_component_sum(0, 0) == 256 * expected, "species 2 charge used");
    check(model_component_sum(2, 0) == 0, "partition 2 loses the tie");

    rec = {24'hABCDEF, 2'd3, 6'd9, 96'(record(0, 1000, 1000, 1000, 1000, 1000, 3000))};
    partition = model_particle(rec, tile_map, charge);
    check(partition == 1, $sformatf("tile 9 goes to partition 1, got %0d", partition));
    expected = (-32768 * 2000) >>> 11;
    check(model_component_sum(1, 2) == 256 * expected, "species 3 charge used, high bits ignored");

    rec = {24'd0, 2'd0, 6'd12, 96'(record(0, 1000, 1000, 1000, 1000, 1000, 1000))};
    check(model_particle(rec, tile_map, charge) == -1 && model_dropped == 1, "disabled entry drops");
    rec = {24'd0, 2'd0, 6'd7, 96'(record(0, 1000, 1000, 1000, 1000, 1000, 1000))};
    check(model_particle(rec, tile_map, charge) == -1 && model_dropped == 2, "unmapped tile drops");
    rec = {24'd0, 2'd0, 6'd9, 96'(record(0, 1000, 1000, 1000, 4000, 1000, 1000))};
    check(model_particle(rec, tile_map, charge) == -1 && model_dropped == 3, "range drop through the map");
    model_clear();
  endfunction

  // Compare the current of one tile with 256 times its flux
  function automatic void check_tile(input int p, input longint expected [3], output longint sums [3], input int done);
    for (int c = 0; c < 3; c++) begin
      sums[c] = model_component_sum(p, c);
      if (failed(sums[c] == 256 * expected[c])) begin
        conservation_failures = conservation_failures + 1;
        check(1'b0, $sformatf("move %0d: tile %0d component %0d holds %0d, expected 256 x %0d", done, p, c, sums[c],
                              expected[c]));
      end
    end
  endfunction

  // Wrap one node sum and check the sticky flag of its tile only
  function automatic void check_overflow();
    logic [97:0] move;
    bit          result;

    // Move far in x through the middle of one cell at full charge
    move = record(0, 10 * 2048 + 1, 3 * 2048 + 1024, 4 * 2048 + 1024, 11 * 2048 - 1, 3 * 2048 + 1024, 4 * 2048 + 1024);

    model_clear();
    fill_grid(1'b0, 32'sh7FFF_FFFF - 32'sh0200_0000);
    result = model_deposit(2, move, 16'sh7FFF);
    check(!model_overflow[2], "no flag below the limit");
    fill_grid(1'b0, 32'sh7FFF_FF00);
    result = model_deposit(2, move, 16'sh7FFF);
    check(model_overflow[2] && !model_overflow[0] && !model_overflow[1] && !model_overflow[3],
          "positive wrap flags tile 2 only");
    fill_grid(1'b0, '0);
    result = model_deposit(2, move, 16'sh7FFF);
    check(model_overflow[2], "flag stays set");
    model_clear();
    check(!model_overflow[2], "clear resets the flag");
    fill_grid(1'b0, -32'sh7FFF_FF00);
    result = model_deposit(1, move, -16'sh7FFF);
    check(model_overflow[1] && !model_overflow[2], "negative wrap flags tile 1");
    model_clear();
  endfunction

  // Deposit random moves over the tile group and check conservation
  function automatic void check_conservation(input int count);
    int                 first [3];
    int                 second [3];
    int                 relay [3];
    int                 start [2][3];
    int                 stop [2][3];
    int                 low [2][3];
    int                 shift [3];
    int                 flux [2][3];
    int                 weight;
    int                 high;
    int                 step;
    int                 crossings;
    int                 local_low [3];
    bit                 own [2][4];
    bit                 touched [4];
    int                 tiles;
    int                 pair;
    logic signed [15:0] q;
    longint             expected [4][3];
    longint             earlier [4][3];
    longint             later [4][3];
    longint             moved;
    longint             whole;
    int                 done;
    int                 layout;

    done = 0;
    while (done <= count) begin
      if (done % 64 == 0 || done == count) begin
        for (int p = 0; p < 4; p++) begin
          check_tile(p, expected[p], earlier[p], done);
          if (failed(!model_overflow[p]))
            check(1'b0, $sformatf("no node wrapped on tile %0d before move %0d", p, done));
        end
        if (done == count)
          break;
        model_clear();
        for (int p = 0; p < 4; p++)
          for (int c = 0; c < 3; c++) begin
            expected[p][c] = 0;
            earlier[p][c] = 0;
          end
      end

      // Draw a move in the frame of tile 0
      layout = pick(0, 9);
      for (int axis = 0; axis < 3; axis++) begin
        high = (axis == 0) ? 32767 : 30719;
        first[axis] = pick(-2048, high);
        if ((layout == 1 || layout == 3) && axis == 1)
          first[axis] = pick(FACE - 2047, FACE + 2047);
        if ((layout == 2 || layout == 3) && axis == 2)
          first[axis] = pick(FACE - 2047, FACE + 2047);
        case (pick(0, 19))
          0, 1: step = pick(-16, 16);
          2, 3: step = (pick(0, 1) == 1) ? 2047 : -2047;
          4: step = 0;
          default: step = pick(-2047, 2047);
        endcase
        second[axis] = first[axis] + step;
        if (second[axis] > high || second[axis] < -2048)
          second[axis] = first[axis] - step;
        case (pick(0, 9))
          0: first[axis] = ((first[axis] + 1024) >>> 11) * 2048;
          1: second[axis] = ((second[axis] + 1024) >>> 11) * 2048;
          default: ;
        endcase
        if (first[axis] > high || first[axis] < -2048 || second[axis] > high || second[axis] < -2048
            || second[axis] - first[axis] >= 2048 || first[axis] - second[axis] >= 2048)
          second[axis] = first[axis];
      end
      case (pick(0, 4))
        0: q = (pick(0, 1) == 1) ? 16'sh7FFF : 16'sh8000;
        default: q = 16'(pick(-32768, 32767));
      endcase

      // Split and form the fluxes independently of the model
      crossings = 0;
      for (int axis = 0; axis < 3; axis++) begin
        relay[axis] = expected_relay(first[axis], second[axis]);
        start[0][axis] = first[axis];
        stop[0][axis] = relay[axis];
        start[1][axis] = relay[axis];
        stop[1][axis] = second[axis];
        low[0][axis] = first[axis] >>> 11;
        low[1][axis] = second[axis] >>> 11;
        if (low[0][axis] != low[1][axis])
          crossings = crossings + 1;
        for (int s = 0; s < 2; s++)
          flux[s][axis] = (int'(q) * (stop[s][axis] - start[s][axis])) >>> 11;
      end

      // Find the tiles whose own cells hold a segment
      tiles = 0;
      for (int p = 0; p < 4; p++) begin
        touched[p] = 1'b0;
        for (int s = 0; s < 2; s++) begin
          local_low[0] = low[s][0];
          local_low[1] = low[s][1] - 7 * (p % 2);
          local_low[2] = low[s][2] - 7 * (p / 2);
          own[s][p] = local_low[0] >= 0 && local_low[0] <= 14 && local_low[1] >= 0 && local_low[1] <= 6
                      && local_low[2] >= 0 && local_low[2] <= 6;
          if (own[s][p]) begin
            touched[p] = 1'b1;
            for (int c = 0; c < 3; c++)
              expected[p][c] = expected[p][c] + longint'(flux[s][c]);
          end
        end
        if (touched[p])
          tiles = tiles + 1;
      end
      if (tiles == 0)
        continue;

      // Deliver once to each touched tile in its own frame
      for (int p = 0; p < 4; p++)
        if (touched[p]) begin
          shift[0] = 0;
          shift[1] = FACE * (p % 2);
          shift[2] = FACE * (p / 2);
          for (int axis = 0; axis < 3; axis++)
            if (failed(harness_relay(first[axis] - shift[axis], second[axis] - shift[axis]) == relay[axis] - shift[axis]))
              check(1'b0, $sformatf("tile %0d finds the relay of %0d to %0d", p, first[axis], second[axis]));
          if (failed(!harness_deposit(p, record(pick(0, 3), first[0] - shift[0], first[1] - shift[1], first[2] - shift[2],
                                           second[0] - shift[0], second[1] - shift[1], second[2] - shift[2]), q)))
            check(1'b0, $sformatf("move %0d on tile %0d is kept", done, p));
        end

      // Compare every touched tile against 256 times its own flux
      // Untouched tiles are compared at the end of each batch.
      later = earlier;
      for (int p = 0; p < 4; p++)
        if (touched[p])
          check_tile(p, expected[p], later[p], done);

      // Compare a fully deposited move with the charge moved
      if ((own[0][0] || own[0][1] || own[0][2] || own[0][3]) && (own[1][0] || own[1][1] || own[1][2] || own[1][3]))
        for (int c = 0; c < 3; c++) begin
          moved = 0;
          for (int p = 0; p < 4; p++)
            moved = moved + later[p][c] - earlier[p][c];
          step = (int'(q) * (second[c] - first[c])) >>> 11;
          whole = longint'(step);
          if (failed(moved % 256 == 0 && moved / 256 - whole >= -2 && moved / 256 - whole <= 2)) begin
            conservation_failures = conservation_failures + 1;
            check(1'b0, $sformatf("move %0d component %0d moves %0d / 256 against %0d", done, c, moved, whole));
          end
          if (moved / 256 - whole > longint'(worst_rounding) || whole - moved / 256 > longint'(worst_rounding))
            worst_rounding = int'((moved / 256 > whole) ? moved / 256 - whole : whole - moved / 256);
        end
      else
        covered_half_outside = covered_half_outside + 1;
      earlier = later;

      // Count what the move covered
      covered_crossings[crossings] = covered_crossings[crossings] + 1;
      if (tiles == 1)
        covered_single = covered_single + 1;
      pair = 0;
      for (int p = 0; p < 4; p++)
        if (touched[p])
          pair = pair | (1 << p);
      if (pair == 3 || pair == 12)
        covered_pair_y = covered_pair_y + 1;
      if (pair == 5 || pair == 10)
        covered_pair_z = covered_pair_z + 1;
      if (pair == 9 || pair == 6)
        covered_pair_diagonal = covered_pair_diagonal + 1;
      for (int s = 0; s < 2; s++)
        for (int axis = 0; axis < 3; axis++) begin
          weight = ((start[s][axis] + stop[s][axis]) - (low[s][axis] << 12)) >> 4;
          if (weight == 0)
            covered_weight_zero = covered_weight_zero + 1;
        end
      for (int axis = 0; axis < 3; axis++)
        if (low[0][axis] != low[1][axis] && (first[axis] == relay[axis] || second[axis] == relay[axis]))
          covered_face_relay = covered_face_relay + 1;
      if (q == 16'sh7FFF || q == 16'sh8000)
        covered_full_charge = covered_full_charge + 1;
      for (int axis = 0; axis < 3; axis++)
        if (second[axis] - first[axis] == 2047 || first[axis] - second[axis] == 2047)
          covered_full_step = covered_full_step + 1;
      done = done + 1;
    end
  endfunction

  // Sum a node over every tile that holds it, as the drain must send it
  function automatic logic [31:0] expected_node(input int c, input int i, input int y, input int z, output int holders);
    logic [31:0] sum;
    sum = '0;
    holders = 0;
    for (int p = 0; p < 4; p++)
      if (y - 7 * (p % 2) >= 0 && y - 7 * (p % 2) <= 7 && z - 7 * (p / 2) >= 0 && z - 7 * (p / 2) <= 7) begin
        sum = sum + model_grid[p][c][i][y - 7 * (p % 2)][z - 7 * (p / 2)];
        holders = holders + 1;
      end
    return sum;
  endfunction

  // Check the beats of one drain against the tile sums
  function automatic void check_beats(input string name, ref logic [255:0] beats [$], output int histogram [5]);
    int          t;
    int          c;
    int          i;
    int          j;
    int          k;
    int          index;
    int          holders;
    int          highest;
    int          wrong;
    logic [31:0] value;

    for (int n = 0; n < 5; n++)
      histogram[n] = 0;
    check(beats.size() == 1350, $sformatf("%s: %0d beats", name, beats.size()));
    index = 0;
    wrong = 0;
    for (int n = 0; n < 4 * 3 * 1024; n++) begin
      t = n / 3072;
      c = (n / 1024) % 3;
      k = (n / 128) % 8;
      j = (n / 16) % 8;
      i = n % 16;

      // Skip lines that a higher tile sends
      highest = 0;
      for (int p = 0; p < 4; p++)
        if (j + 7 * (t % 2) - 7 * (p % 2) inside {[0:7]} && k + 7 * (t / 2) - 7 * (p / 2) inside {[0:7]})
          highest = p;
      if (highest != t)
        continue;

      value = expected_node(c, i, j + 7 * (t % 2), k + 7 * (t / 2), holders);
      histogram[holders] = histogram[holders] + 1;
      if (index < beats.size() && beats[index][32 * (i % 8) +: 32] != value) begin
        wrong = wrong + 1;
        if (wrong <= 4)
          check(1'b0, $sformatf("%s: beat %0d (tile %0d, %0d/%0d/%0d/%0d) node %0d is %h, expected %h", name, index,
                                t, c, k, j, i / 8, i % 8, beats[index][32 * (i % 8) +: 32], value));
      end
      if (i % 8 == 7)
        index = index + 1;
    end
    check(wrong == 0, $sformatf("%s: %0d nodes wrong", name, wrong));
  endfunction

  // Fill every node of every tile with one value or random values
  function automatic void fill_grid(input bit scatter, input current_t value);
    for (int n = 0; n < 4 * 3 * 1024; n++)
      model_grid[n / 3072][(n / 1024) % 3][(n / 64) % 16][(n / 8) % 8][n % 8]
        = scatter ? current_t'(pick(-(1 << 28), 1 << 28)) : value;
  endfunction

  function automatic void check_drain();
    logic [255:0] beats [$];
    bit           seam_overflow;
    int           histogram [5];
    longint       sums [4][3];

    // Drain every tile holding one
    model_clear();
    fill_grid(1'b0, 32'sd1);
    model_drain(beats, seam_overflow);
    check_beats("ones", beats, histogram);
    check(!seam_overflow, "ones: no seam overflow");
    check(histogram[1] == 3 * (16 * 15 * 15 - 16 * 2 * 14 - 16), $sformatf("ones: %0d nodes of one tile", histogram[1]));
    check(histogram[2] == 3 * 16 * 2 * 14, $sformatf("ones: %0d face nodes at 2", histogram[2]));
    check(histogram[4] == 3 * 16, $sformatf("ones: %0d shared line nodes at 4", histogram[4]));
    $display("  ones: %0d beats, %0d nodes at 1, %0d at 2, %0d at 4", beats.size(), histogram[1], histogram[2],
             histogram[4]);

    // Drain random values and leave the grid alone
    fill_grid(1'b1, '0);
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 3; c++)
        sums[p][c] = model_component_sum(p, c);
    model_drain(beats, seam_overflow);
    check_beats("random", beats, histogram);
    check(!seam_overflow, "random: no seam overflow");
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 3; c++)
        check(model_component_sum(p, c) == sums[p][c], "random: drain leaves the grid unchanged");

    // Wrap the two-tile and four-tile sums of the shared line
    model_clear();
    for (int p = 0; p < 4; p++)
      model_grid[p][1][5][(p % 2 == 1) ? 0 : 7][(p / 2 == 1) ? 0 : 7] = 32'sh4000_0000;
    model_drain(beats, seam_overflow);
    check_beats("shared line wrap", beats, histogram);
    check(seam_overflow, "shared line wrap: seam overflow set");
    check(beats[294 + 336 + 336 + 128][32 * 5 +: 32] == 32'h0, "shared line wrap: four tiles sum to zero");
    check(model_seam_overflow, "shared line wrap: sticky flag set");

    // Wrap a face of two tiles
    model_clear();
    model_grid[0][2][9][3][7] = 32'sh7FFF_FFF0;
    model_grid[2][2][9][3][0] = 32'sh0000_0020;
    model_drain(beats, seam_overflow);
    check_beats("face wrap", beats, histogram);
    check(seam_overflow, "face wrap: seam overflow set");

    // Reach the limit without a wrap
    model_clear();
    model_grid[1][0][2][4][7] = 32'sh3FFF_FFFF;
    model_grid[3][0][2][4][0] = 32'sh4000_0000;
    model_grid[0][0][0][7][7] = -32'sh4000_0000;
    model_grid[1][0][0][0][7] = -32'sh4000_0000;
    model_grid[2][0][0][7][0] = 32'sh7FFF_FFFF;
    model_grid[3][0][0][0][0] = 32'sh0;
    model_drain(beats, seam_overflow);
    check_beats("limit", beats, histogram);
    check(!seam_overflow, "limit: no seam overflow");
    check(!model_seam_overflow, "limit: sticky flag clear after clear");
    model_clear();
  endfunction

  initial begin
    if (!$value$plusargs("break=%s", breaking))
      breaking = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("moves=%d", moves))
      moves = 10000;
    state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    failures = 0;
    checks = 0;
    worst_rounding = 0;
    conservation_failures = 0;
    for (int n = 0; n < 4; n++)
      covered_crossings[n] = 0;
    if (breaking != "")
      $display("model test: harness copy broken at the %s rule", breaking);

    $display("model test: bank mapping");
    check_mapping();
    $display("model test: relay, %0d failures so far", failures);
    check_relay();
    $display("model test: drops, %0d failures so far", failures);
    check_drops();
    $display("model test: routing, %0d failures so far", failures);
    check_routing();
    $display("model test: node overflow, %0d failures so far", failures);
    check_overflow();
    $display("model test: conservation over %0d moves, seed %0d, %0d failures so far", moves, seed, failures);
    check_conservation(moves);
    $display("  moves in one tile %0d, tile pairs in y %0d, in z %0d, diagonal %0d, half outside %0d",
             covered_single, covered_pair_y, covered_pair_z, covered_pair_diagonal, covered_half_outside);
    $display("  crossings on 0/1/2/3 axes %0d/%0d/%0d/%0d, W = 0 %0d, relay on a face %0d, full charge %0d, full step %0d",
             covered_crossings[0], covered_crossings[1], covered_crossings[2], covered_crossings[3],
             covered_weight_zero, covered_face_relay, covered_full_charge, covered_full_step);
    $display("  largest rounding of a whole move %0d LSB, %0d conservation failures", worst_rounding,
             conservation_failures);
    check(covered_pair_y > 0 && covered_pair_z > 0 && covered_pair_diagonal > 0 && covered_crossings[3] > 0
          && covered_weight_zero > 0 && covered_face_relay > 0 && covered_full_charge > 0 && covered_full_step > 0,
          "conservation moves cover every case");
    $display("model test: drain and seams, %0d failures so far", failures);
    check_drain();

    $display("model test: %0d checks, %0d failures", checks, failures);
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
