// Deposition reference model

// verilator lint_off UNUSEDSIGNAL
package cdep_model_pkg;

  typedef logic signed [31:0] current_t;

  localparam int DRAIN_BEATS = 1350;

  current_t model_grid [4][3][16][8][8];
  bit       model_overflow [4];
  int       model_dropped;

  // Flux ledger of deposited segments, sticky seam flag and last drain
  longint       model_flux [4][3];
  bit           model_seam_overflow;
  logic [255:0] model_beat [DRAIN_BEATS];
  bit           model_beat_overflow;
  current_t     model_seam [4][3][16][8];

  // Nested loops over nodes are written as one flat loop because Verilator unrolls small constant loops,
  // which multiplies its build time and memory many times over.
  function automatic void model_clear();
    for (int n = 0; n < 4 * 3 * 1024; n++)
      model_grid[n / 3072][(n / 1024) % 3][(n / 64) % 16][(n / 8) % 8][n % 8] = '0;
    for (int n = 0; n < 12; n++)
      model_flux[n / 3][n % 3] = 0;
    for (int p = 0; p < 4; p++)
      model_overflow[p] = 1'b0;
    model_dropped = 0;
    model_seam_overflow = 1'b0;
  endfunction

  // Relay coordinate of one axis
  function automatic logic signed [16:0] model_relay(input logic signed [15:0] a1, input logic signed [15:0] a2);
    int c1;
    int c2;
    int low;
    int high;
    int middle;
    int relay;
    c1 = int'(a1) >>> 11;
    c2 = int'(a2) >>> 11;
    low = ((c1 < c2) ? c1 : c2) * 2048 + 2048;
    high = ((c1 > c2) ? c1 : c2) * 2048;
    middle = (int'(a1) + int'(a2)) >>> 1;
    relay = (high > middle) ? high : middle;
    relay = (low < relay) ? low : relay;
    return relay[16:0];
  endfunction

  // Node to bank, word and half
  function automatic int model_bank(input int comp, input int i, input int j, input int k);
    case (comp)
      0: return 2 * ((j & 1) ^ ((i >> 1) & 1)) + ((k & 1) ^ ((i >> 2) & 1));
      1: return 2 * (i & 1) + ((k & 1) ^ ((i >> 1) & 1));
      default: return 2 * (i & 1) + ((j & 1) ^ ((i >> 1) & 1));
    endcase
  endfunction

  function automatic int model_word(input int comp, input int i, input int j, input int k);
    case (comp)
      0: return ((i >> 1) & 7) * 16 + ((j >> 1) & 3) * 4 + ((k >> 1) & 3);
      1: return ((i >> 3) & 1) * 64 + (j & 7) * 8 + (k & 7);
      default: return ((i >> 3) & 1) * 64 + (k & 7) * 8 + (j & 7);
    endcase
  endfunction

  function automatic int model_half(input int comp, input int i, input int j, input int k);
    return (comp == 0) ? (i & 1) : ((i >> 2) & 1);
  endfunction

  // Add one update with the sticky overflow check
  function automatic void model_add(input int p, input int c, input int i, input int j, input int k,
                                    input current_t value);
    current_t old;
    current_t sum;
    old = model_grid[p][c][i][j][k];
    sum = old + value;
    if (old[31] == value[31] && sum[31] != old[31])
      model_overflow[p] = 1'b1;
    model_grid[p][c][i][j][k] = sum;
  endfunction

  // Deposit one segment of one low_cell on every component
  function automatic void model_segment(input int p, input logic signed [15:0] q,
                                        input int sx, input int sy, input int sz,
                                        input int ex, input int ey, input int ez,
                                        input int cx, input int cy, input int cz);
    int start [3];
    int stop [3];
    int low_cell [3];
    int flux [3];
    int weight [3];
    int a;
    int b;
    int node [3];
    int node_i [4];
    int node_j [4];
    int node_k [4];
    longint value [4];
    longint rest;
    int bank;
    int factor_a;
    int factor_b;

    start[0] = sx;
    start[1] = sy;
    start[2] = sz;
    stop[0] = ex;
    stop[1] = ey;
    stop[2] = ez;
    low_cell[0] = cx;
    low_cell[1] = cy;
    low_cell[2] = cz;

    // Skip segments outside the own cells
    if (cx < 0 || cx > 14 || cy < 0 || cy > 6 || cz < 0 || cz > 6)
      return;

    // Form flux and weights per axis
    for (int axis = 0; axis < 3; axis++) begin
      flux[axis] = (int'(q) * (stop[axis] - start[axis])) >>> 11;
      weight[axis] = ((start[axis] + stop[axis]) - (low_cell[axis] << 12)) >> 4;
    end

    for (int c = 0; c < 3; c++) begin
      a = (c == 0) ? 1 : 0;
      b = (c == 2) ? 1 : 2;

      // Place the four products by bank
      for (int corner = 0; corner < 4; corner++) begin
        node[0] = low_cell[0];
        node[1] = low_cell[1];
        node[2] = low_cell[2];
        node[a] = node[a] + (corner >> 1);
        node[b] = node[b] + (corner & 1);
        bank = model_bank(c, node[0], node[1], node[2]);
        node_i[bank] = node[0];
        node_j[bank] = node[1];
        node_k[bank] = node[2];
        factor_a = (corner >= 2) ? weight[a] : 256 - weight[a];
        factor_b = (corner % 2 == 1) ? weight[b] : 256 - weight[b];
        value[bank] = (longint'(flux[c]) * longint'(factor_a) * longint'(factor_b)) >>> 8;
      end

      // Give bank 3 the rest of the segment total
      rest = longint'(flux[c]) * 256;
      for (int bank_index = 0; bank_index < 3; bank_index++)
        rest = rest - value[bank_index];
      value[3] = rest;

      for (int bank_index = 0; bank_index < 4; bank_index++)
        model_add(p, c, node_i[bank_index], node_j[bank_index], node_k[bank_index],
                  current_t'(value[bank_index]));
      model_flux[p][c] = model_flux[p][c] + longint'(flux[c]);
    end
  endfunction

  // Range rules of one record
  function automatic bit model_out_of_range(input logic [97:0] rec);
    int first;
    int second;
    int limit;
    for (int axis = 0; axis < 3; axis++) begin
      first = int'($signed(rec[16 * axis +: 16]));
      second = int'($signed(rec[48 + 16 * axis +: 16]));
      limit = (axis == 0) ? 32767 : 16383;
      if (second - first >= 2048 || first - second >= 2048)
        return 1'b1;
      if (first < -2048 || first > limit || second < -2048 || second > limit)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit model_deposit(input int p, input logic [97:0] rec, input logic signed [15:0] q);
    int first [3];
    int second [3];
    int relay [3];
    int cell_first [3];
    int cell_second [3];

    if (model_out_of_range(rec)) begin
      if (model_dropped < 65535)
        model_dropped = model_dropped + 1;
      return 1'b1;
    end

    // Split every axis at its relay
    for (int axis = 0; axis < 3; axis++) begin
      first[axis] = int'($signed(rec[16 * axis +: 16]));
      second[axis] = int'($signed(rec[48 + 16 * axis +: 16]));
      relay[axis] = int'(model_relay(first[axis][15:0], second[axis][15:0]));
      cell_first[axis] = first[axis] >>> 11;
      cell_second[axis] = second[axis] >>> 11;
    end

    model_segment(p, q, first[0], first[1], first[2], relay[0], relay[1], relay[2],
                  cell_first[0], cell_first[1], cell_first[2]);
    model_segment(p, q, relay[0], relay[1], relay[2], second[0], second[1], second[2],
                  cell_second[0], cell_second[1], cell_second[2]);
    return 1'b0;
  endfunction

  // Route with a packed map {TILE3..TILE0} and packed charges as on cfg_charge
  function automatic int model_particle_packed(input logic [127:0] rec, input logic [27:0] tile_map,
                                               input logic [63:0] charge);
    int partition;
    int species;
    partition = -1;
    for (int p = 3; p >= 0; p--)
      if (tile_map[7 * p + 6] && tile_map[7 * p +: 6] == rec[101:96])
        partition = p;
    if (partition < 0) begin
      if (model_dropped < 65535)
        model_dropped = model_dropped + 1;
      return -1;
    end
    species = int'(rec[103:102]);
    if (model_deposit(partition, {rec[103:102], rec[95:0]}, charge[16 * species +: 16]))
      return -1;
    return partition;
  endfunction

  // Seam addition with the sticky seam flag
  function automatic current_t model_seam_add(input current_t own, input current_t partial);
    current_t sum;
    sum = own + partial;
    if (own[31] == partial[31] && sum[31] != own[31])
      model_beat_overflow = 1'b1;
    return sum;
  endfunction

  // Build the drain beats in model_beat through the four seam buffers
  function automatic void model_drain_fill();
    int t;
    int c;
    int i;
    int j;
    int k;
    int n;
    int count;
    current_t value;
    logic [255:0] beat;

    count = 0;
    model_beat_overflow = 1'b0;
    for (int index = 0; index < 4 * 3 * 1024; index++) begin
      t = index / 3072;
      c = (index / 1024) % 3;
      k = (index / 128) % 8;
      j = (index / 16) % 8;
      i = index % 16;
      n = index % 8;
      value = model_grid[t][c][i][j][k];

      // Add the partial sums of lower tiles
      if (t == 1 && j == 0)
        value = model_seam_add(value, model_seam[0][c][i][k]);
      if (t == 2 && k == 0)
        value = model_seam_add(value, model_seam[1][c][i][j]);
      if (t == 3 && k == 0)
        value = model_seam_add(value, model_seam[2][c][i][j]);
      if (t == 3 && j == 0)
        value = model_seam_add(value, model_seam[3][c][i][k]);

      // Write the face lines for higher tiles
      // The shared line goes only through 0|1 and 1|3 on the way from tile 0 to tile 3.
      if (t == 0 && j == 7)
        model_seam[0][c][i][k] = value;
      if (t == 0 && k == 7)
        model_seam[1][c][i][j] = (j == 7) ? '0 : value;
      if (t == 1 && k == 7)
        model_seam[2][c][i][j] = value;
      if (t == 2 && j == 7)
        model_seam[3][c][i][k] = value;

      // Send the line from the highest tile that holds it
      beat[32 * n +: 32] = value;
      if (n == 7 && (t == 3 || (t == 2 && j <= 6) || (t == 1 && k <= 6) || (t == 0 && j <= 6 && k <= 6))) begin
        model_beat[count] = beat;
        count = count + 1;
      end
    end
    if (model_beat_overflow)
      model_seam_overflow = 1'b1;
  endfunction

  function automatic longint model_component_sum(input int p, input int comp);
    longint sum;
    sum = 0;
    for (int n = 0; n < 1024; n++)
      sum = sum + longint'(model_grid[p][comp][n / 64][(n / 8) % 8][n % 8]);
    return sum;
  endfunction

  function automatic longint model_flux_component(input int p, input int comp);
    return model_flux[p][comp];
  endfunction

  function automatic longint model_flux_total(input int p);
    return model_flux[p][0] + model_flux[p][1] + model_flux[p][2];
  endfunction

`ifndef __ICARUS__
  // Icarus has no output or ref arguments on functions and no unpacked subroutine ports.

  function automatic void model_split(input logic signed [15:0] a1, a2, output logic signed [16:0] ar);
    ar = model_relay(a1, a2);
  endfunction

  function automatic int model_particle(input logic [127:0] rec, input logic [6:0] tile_map [4],
                                        input logic signed [15:0] charge [4]);
    return model_particle_packed(rec, {tile_map[3], tile_map[2], tile_map[1], tile_map[0]},
                                 {charge[3], charge[2], charge[1], charge[0]});
  endfunction

  function automatic void model_drain(ref logic [255:0] beats [$], output bit seam_overflow);
    model_drain_fill();
    beats.delete();
    for (int n = 0; n < DRAIN_BEATS; n++)
      beats.push_back(model_beat[n]);
    seam_overflow = model_beat_overflow;
  endfunction
`else
  task automatic model_split(input logic signed [15:0] a1, a2, output logic signed [16:0] ar);
    ar = model_relay(a1, a2);
  endtask
`endif

endpackage
// verilator lint_on UNUSEDSIGNAL
