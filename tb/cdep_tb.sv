// Deposition block testbench
`timescale 1ns/1ps

module cdep_tb;

  import cdep_model_pkg::*;

  localparam int BEATS = 1350;
  localparam int APPLY = 1;
  localparam int CLEAR = 2;
  localparam int DRAIN = 3;
  localparam int BIST = 4;

  // Cut a BIST near the middle of a partition's descending elements, which run from about 640 to 1,150
  // cycles after its start. The write's response, where the count begins, comes some 45 cycles after it.
  localparam int BIST_CUT_CYCLES = 840;

  localparam int ADDRESS_ID = 0;
  localparam int ADDRESS_CHARGE = 1;
  localparam int ADDRESS_TILE = 5;
  localparam int ADDRESS_COMMAND = 9;
  localparam int ADDRESS_STATUS = 10;
  localparam int ADDRESS_DROPPED = 11;
  localparam int ADDRESS_REFUSED = 12;
  localparam int ADDRESS_BIST = 13;

  // run selection
  string test_name = "workload";
  int    seed = 1;
  int    lanes = 4;
  real   period_ns = 0.943;
  longint cycle_limit = 100000;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  real  clock_high_ns = 0.471;
  real  clock_low_ns = 0.472;

  // Inputs change a fifth of a period after the edge, away from the muxed clocks inside the block.
  real  drive_delay = 0.188;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clock_high_ns = (period_ps / 2) / 1000.0;
    clock_low_ns = (period_ps - period_ps / 2) / 1000.0;
    drive_delay = period_ps / 5000.0;
    forever begin
      #(clock_low_ns) clk = 1'b1;
      #(clock_high_ns) clk = 1'b0;
    end
  end

  // Start the ring and scan clocks off the core grid, so that no edge pattern repeats within a run.
  initial begin
    #(3.3);
    forever begin
      ring_clk = 1'b1;
      #(5.0) ring_clk = 1'b0;
      #(5.0);
    end
  end

  initial begin
    #(7.77);
    forever begin
      scan_clk = 1'b1;
      #(5.0) scan_clk = 1'b0;
      #(5.0);
    end
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  longint ring_cycle = 0;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // device under test
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;
  logic [1:0]   stream_valid = '0;
  logic [127:0] stream_data [2] = '{default: '0};
  wire          ptcl0_ready;
  wire          ptcl1_ready;
  wire  [1:0]   stream_ready = {ptcl1_ready, ptcl0_ready};
  wire          cur_valid;
  wire  [255:0] cur_data;
  wire          cur_last;
  logic         cur_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;

  cdep_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ptcl0_valid(stream_valid[0]),
    .ptcl0_data(stream_data[0]),
    .ptcl0_ready(ptcl0_ready),
    .ptcl1_valid(stream_valid[1]),
    .ptcl1_data(stream_data[1]),
    .ptcl1_ready(ptcl1_ready),
    .cur_valid(cur_valid),
    .cur_data(cur_data),
    .cur_last(cur_last),
    .cur_ready(cur_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return low + int'(longint'(random32()) % span);
  endfunction

  // checks
  int failures = 0;
  int monitor_failures = 0;

  function automatic void report(input bit ok, input string name, input string detail = "");
    if (ok) begin
      $display("%s: ok%s", name, (detail.len() > 0) ? {" (", detail, ")"} : "");
    end else begin
      failures++;
      $display("%s: FAIL %s", name, detail);
    end
  endfunction

  function automatic void fail(input string message);
    failures++;
    monitor_failures++;
    if (monitor_failures <= 60) $display("FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  function automatic void progress(input string message);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  // configuration mirrors
  logic signed [15:0] shadow_charge [4] = '{default: '0};
  logic [6:0]         shadow_map [4] = '{default: '0};
  logic signed [15:0] core_charge [4] = '{default: '0};
  logic [6:0]         core_map [4] = '{default: '0};
  int                 global_tile [4] = '{12, 13, 20, 21};
  logic signed [15:0] default_charge [4] = '{16'sd12000, -16'sd9000, 16'sd3000, -16'sd21000};

  // expected core state
  bit     model_valid = 1'b0;
  bit     grid_valid = 1'b0;
  bit     clear_needed_state = 1'b1;
  bit     seam_sticky = 1'b0;
  bit     status_refused_expected = 1'b0;
  int     bench_dropped = 0;
  int     refused_expected = 0;

  // particle records
  function automatic logic [127:0] make_record(input int tile, input int x1, y1, z1, x2, y2, z2, input int species);
    logic [127:0] record;
    record[15:0] = x1[15:0];
    record[31:16] = y1[15:0];
    record[47:32] = z1[15:0];
    record[63:48] = x2[15:0];
    record[79:64] = y2[15:0];
    record[95:80] = z2[15:0];
    record[101:96] = tile[5:0];
    record[103:102] = species[1:0];
    record[127:104] = random32();
    return record;
  endfunction

  function automatic int coordinate(input logic [127:0] record, input int index);
    return int'($signed(record[16*index +: 16]));
  endfunction

  function automatic int relay_point(input int a1, input int a2);
    int c1, c2, low, high, middle, result;
    c1 = a1 >>> 11;
    c2 = a2 >>> 11;
    low = ((c1 < c2) ? c1 : c2) * 2048 + 2048;
    high = ((c1 > c2) ? c1 : c2) * 2048;
    middle = (a1 + a2) >>> 1;
    result = (high > middle) ? high : middle;
    return (low < result) ? low : result;
  endfunction

  function automatic bit range_dropped(input logic [127:0] record);
    for (int axis = 0; axis < 3; axis++) begin
      int d;
      d = coordinate(record, axis + 3) - coordinate(record, axis);
      if (d >= 2048 || d <= -2048) return 1;
    end
    for (int index = 0; index < 6; index++) begin
      int value;
      value = coordinate(record, index);
      if (value < -2048) return 1;
      if ((index % 3) != 0 && value > 16383) return 1;
    end
    return 0;
  endfunction

  function automatic int lookup_partition(input logic [127:0] record);
    for (int p = 0; p < 4; p++)
      if (core_map[p][6] && core_map[p][5:0] == record[101:96]) return p;
    return -1;
  endfunction

  function automatic int cell_key(input logic [127:0] record);
    return ((coordinate(record, 2) >>> 11) * 8 + (coordinate(record, 1) >>> 11)) * 16 + (coordinate(record, 0) >>> 11);
  endfunction

  // particle streams
  typedef struct packed {
    logic [63:0]  not_before;
    logic [127:0] record;
  } item_t;

  item_t  stream_items [2][$];
  longint accepted_total = 0;
  longint accepted_stream [2] = '{0, 0};
  longint last_accept_cycle [2] = '{-1, -1};
  longint window_start = -1;
  longint window_end = -1;
  longint window_count = 0;
  bit     no_accept = 1'b0;
  string  no_accept_reason = "";
  bit     order_check = 1'b0;
  longint order_conflicts = 0;
  longint order_both_valid = 0;
  longint order_pattern_errors = 0;
  longint order_accepted [2] = '{0, 0};
  bit     watch_stop = 1'b0;
  longint watch_from = -1;
  longint stop_cycle = -1;
  bit     withdraw = 1'b0;
  longint window_stream [2] = '{0, 0};
  int     pending_action = 0;
  logic signed [15:0] pending_charge [4] = '{default: '0};
  logic [6:0]         pending_map [4] = '{default: '0};

  function automatic void deposit_record(input logic [127:0] record);
    int partition;
    partition = model_particle(record, core_map, core_charge);
    if (partition < 0 && bench_dropped < 65535) bench_dropped++;
  endfunction

  function automatic void accept_particle(input int s, input logic [127:0] record);
    accepted_total++;
    accepted_stream[s]++;
    last_accept_cycle[s] = cycle;
    if (cycle >= window_start && cycle < window_end) begin
      window_count++;
      window_stream[s]++;
    end
    if (no_accept) fail($sformatf("stream %0d particle accepted while it must be held off (%s)", s, no_accept_reason));
    if (order_check) begin
      int expected_partition;
      expected_partition = (s == 0) ? int'(order_accepted[s] % 4) : int'((order_accepted[s] + 2) % 4);
      if (lookup_partition(record) != expected_partition) order_pattern_errors++;
      order_accepted[s]++;
    end
    deposit_record(record);
  endfunction

  function automatic void boundary_action();
    case (pending_action)
      APPLY: begin
        core_charge = pending_charge;
        core_map = pending_map;
      end
      CLEAR: begin
        model_clear();
        bench_dropped = 0;
        model_valid = 1;
        grid_valid = 1;
      end
      default: ;
    endcase
    pending_action = 0;
  endfunction

  logic [1:0]   next_valid = '0;
  logic [127:0] next_data [2] = '{default: '0};

  always @(posedge clk) begin
    if (order_check && stream_valid == 2'b11) begin
      order_both_valid++;
      if (lookup_partition(stream_data[0]) == lookup_partition(stream_data[1])) order_conflicts++;
    end
    next_valid = stream_valid;
    next_data = stream_data;
    for (int s = 0; s < 2; s++) begin
      if (stream_valid[s] && stream_ready[s]) accept_particle(s, stream_data[s]);
      if (withdraw) begin
        next_valid[s] = 1'b0;
      end else if (!stream_valid[s] || stream_ready[s]) begin
        if (stream_items[s].size() > 0 && cycle >= longint'(stream_items[s][0].not_before)) begin
          item_t item;
          item = stream_items[s].pop_front();
          next_valid[s] = 1'b1;
          next_data[s] = item.record;
        end else begin
          next_valid[s] = 1'b0;
        end
      end
    end
    withdraw = 0;
    if (watch_stop && watch_from >= 0 && cycle > watch_from && stream_ready == 2'b00) begin
      watch_stop = 0;
      stop_cycle = cycle;
      boundary_action();
    end
    #(drive_delay);
    stream_valid = next_valid;
    stream_data = next_data;
  end

  function automatic void push_particle(input int s, input logic [127:0] record, input longint not_before = 0);
    item_t item;
    item.not_before = not_before;
    item.record = record;
    stream_items[s].push_back(item);
  endfunction

  // Withdrawing a record that was never taken is legal, as the streams have no hold rule for the sender.
  function automatic void flush_streams();
    stream_items[0].delete();
    stream_items[1].delete();
    withdraw = 1;
  endfunction

  task automatic wait_streams_idle(input int limit = 200000);
    int waited;
    waited = 0;
    while ((stream_items[0].size() > 0 || stream_items[1].size() > 0 || stream_valid != 2'b00) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("particle streams did not drain");
  endtask

  // current stream
  int     cur_ready_mode = 0;
  int     cur_ready_percent = 60;
  int     stall_beat = -1;
  bit     cur_monitor = 1'b0;
  bit     hold_check = 1'b1;
  bit     drain_armed = 1'b0;
  bit     drain_compare = 1'b1;
  int     beat_index = 0;
  int     beat_mismatches = 0;
  int     nonzero_beats = 0;
  bit     last_seen = 1'b0;
  bit     expected_seam = 1'b0;
  logic [255:0] expected_beats [$];
  logic         previous_valid = 1'b0;
  logic         previous_ready = 1'b0;
  logic         previous_last = 1'b0;
  logic [255:0] previous_data = '0;
  logic         next_ready = 1'b0;
  int     beat_tile [BEATS];
  int     beat_comp [BEATS];
  int     beat_k [BEATS];
  int     beat_j [BEATS];
  int     beat_h [BEATS];
  current_t drained [4][3][16][8][8];
  bit       drained_bad [4][3][16][8][8];

  always @(posedge clk) begin
    if (cur_monitor && hold_check && previous_valid && !previous_ready) begin
      if (!cur_valid) fail("cur_valid fell while its beat was still waiting");
      else if (cur_data !== previous_data || cur_last !== previous_last) fail("cur_data or cur_last changed while cur_ready was low");
    end
    previous_valid <= cur_valid;
    previous_ready <= cur_ready;
    previous_last <= cur_last;
    previous_data <= cur_data;
    if (cur_monitor && cur_valid && cur_ready) take_beat(cur_data, cur_last);
    case (cur_ready_mode)
      0: next_ready = 1'b1;
      1: next_ready = (random_range(0, 99) < cur_ready_percent);
      default: next_ready = 1'b0;
    endcase
    if (stall_beat >= 0 && beat_index >= stall_beat) next_ready = 1'b0;
    #(drive_delay);
    cur_ready = next_ready;
  end

  function automatic void build_beat_table();
    int index;
    index = 0;
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 3; c++)
        for (int k = 0; k < 8; k++)
          for (int j = 0; j < 8; j++)
            for (int h = 0; h < 2; h++) begin
              bit sent;
              sent = !((p == 0 && (j == 7 || k == 7)) || (p == 1 && k == 7) || (p == 2 && j == 7));
              if (sent) begin
                beat_tile[index] = p;
                beat_comp[index] = c;
                beat_k[index] = k;
                beat_j[index] = j;
                beat_h[index] = h;
                index++;
              end
            end
  endfunction

  function automatic void take_beat(input logic [255:0] data, input logic last);
    int p, c, j, k, h;
    if (!drain_armed || last_seen) begin
      fail("beat on cur_* outside a drain");
      return;
    end
    if (beat_index == 0) begin
      bit overflow;
      overflow = 0;
      if (drain_compare) model_drain(expected_beats, overflow);
      expected_seam = overflow;
      beat_mismatches = 0;
      nonzero_beats = 0;
            for (int index = 0; index < 4 * 3 * 16 * 8 * 8; index++) begin
        drained[index / 3072][(index / 1024) % 3][(index / 64) % 16][(index / 8) % 8][index % 8] = 0;
        drained_bad[index / 3072][(index / 1024) % 3][(index / 64) % 16][(index / 8) % 8][index % 8] = 0;
      end
    end
    if (beat_index >= BEATS) begin
      fail("more than 1350 beats in one drain");
      return;
    end
    if (data != '0) nonzero_beats++;
    p = beat_tile[beat_index];
    c = beat_comp[beat_index];
    k = beat_k[beat_index];
    j = beat_j[beat_index];
    h = beat_h[beat_index];
    for (int n = 0; n < 8; n++) begin
      drained[p][c][8*h + n][j][k] = data[32*n +: 32];
      if (drain_compare && data[32*n +: 32] !== expected_beats[beat_index][32*n +: 32]) begin
        drained_bad[p][c][8*h + n][j][k] = 1;
        beat_mismatches++;
        if (beat_mismatches <= 12)
          $display("  beat %0d tile %0d %s k %0d j %0d node i %0d: expected %0d, drained %0d", beat_index, p,
                   (c == 0) ? "Jx" : (c == 1) ? "Jy" : "Jz", k, j, 8*h + n,
                   $signed(expected_beats[beat_index][32*n +: 32]), $signed(data[32*n +: 32]));
      end
    end
    if (last !== (beat_index == BEATS - 1)) fail($sformatf("cur_last is %b on beat %0d", last, beat_index));
    if (last) begin
      last_seen = 1;
      last_beat_cycle = cycle;
    end
    beat_index++;
  endfunction

  function automatic void arm_drain(input bit compare = 1);
    drain_armed = 1;
    drain_compare = compare && model_valid && grid_valid;
    beat_index = 0;
    last_seen = 0;
    beat_mismatches = 0;
  endfunction

  // Map a node to the tile that sends it, the highest-numbered holder.
  function automatic void sending_node(inout int p, inout int j, inout int k);
    if (j == 7 && p[0] == 0) begin
      p = p + 1;
      j = 0;
    end
    if (k == 7 && p[1] == 0) begin
      p = p + 2;
      k = 0;
    end
  endfunction

  function automatic bit node_bad(input int p, input int c, input int i, input int j, input int k);
    int sp, sj, sk;
    sp = p;
    sj = j;
    sk = k;
    sending_node(sp, sj, sk);
    return drained_bad[sp][c][i][sj][sk];
  endfunction

  function automatic current_t node_drained(input int p, input int c, input int i, input int j, input int k);
    int sp, sj, sk;
    sp = p;
    sj = j;
    sk = k;
    sending_node(sp, sj, sk);
    return drained[sp][c][i][sj][sk];
  endfunction

  // Block-wide node value, with y and z counted across the 2 x 2 tiles.
  function automatic current_t block_drained(input int c, input int i, input int y, input int z);
    int p;
    p = ((y >= 7) ? 1 : 0) + ((z >= 7) ? 2 : 0);
    return drained[p][c][i][y - ((y >= 7) ? 7 : 0)][z - ((z >= 7) ? 7 : 0)];
  endfunction

  function automatic bit cell_bad(input int p, input int ci, input int cj, input int ck);
    if (ci < 0 || ci > 14 || cj < 0 || cj > 6 || ck < 0 || ck > 6) return 0;
    for (int a = 0; a < 2; a++)
      for (int b = 0; b < 2; b++) begin
        if (node_bad(p, 0, ci, cj + a, ck + b)) return 1;
        if (node_bad(p, 1, ci + a, cj, ck + b)) return 1;
        if (node_bad(p, 2, ci + a, cj + b, ck)) return 1;
      end
    return 0;
  endfunction

  function automatic bit record_bad(input logic [127:0] record, input int p);
    int c1 [3], c2 [3];
    for (int axis = 0; axis < 3; axis++) begin
      c1[axis] = coordinate(record, axis) >>> 11;
      c2[axis] = coordinate(record, axis + 3) >>> 11;
    end
    return cell_bad(p, c1[0], c1[1], c1[2]) || cell_bad(p, c2[0], c2[1], c2[2]);
  endfunction

  // register ring
  logic [63:0] ring_frames [$];
  int          ring_lengths [$];
  logic [63:0] ring_building = '0;
  int          ring_building_length = 0;
  bit          ring_monitor = 1'b0;
  longint      ring_data_cycle = 0;
  int          ring_poll_gap = 2;

  always @(posedge ring_clk) begin
    if (ring_monitor) begin
      if (ring_out_valid) begin
        if (ring_building_length < 4) ring_building[16*ring_building_length +: 16] = ring_out_data;
        ring_building_length++;
      end else if (ring_building_length > 0) begin
        if (ring_building_length != 3) fail($sformatf("ring_out frame of %0d flits (first 0x%04h)", ring_building_length, ring_building[15:0]));
        ring_frames.push_back(ring_building);
        ring_lengths.push_back(ring_building_length);
        ring_building = '0;
        ring_building_length = 0;
      end
    end else begin
      ring_building = '0;
      ring_building_length = 0;
    end
  end

  function automatic void ring_flush();
    ring_frames.delete();
    ring_lengths.delete();
  endfunction

  // Every ring access goes through one agent process, which keeps each call site small.
  int          ring_posted = 0;
  int          ring_served = 0;
  logic [15:0] ring_flits [3] = '{default: '0};
  int          ring_count = 3;
  bit          ring_aligned = 1'b0;
  logic [15:0] ring_extra = '0;
  bit          ring_answer = 1'b0;
  logic [63:0] ring_response = '0;
  bit          ring_got = 1'b0;
  int          ring_kind = 0;

  initial begin
    forever begin
      wait (ring_posted != ring_served);
      if (!ring_aligned) @(posedge ring_clk);
      for (int n = 0; n < ring_count; n++) begin
        #1;
        ring_in_valid = 1'b1;
        ring_in_data = (n < 3) ? ring_flits[n] : ring_extra + 16'(n);
        @(posedge ring_clk);
        if (n == 2) begin
          ring_data_cycle = cycle;
          if (watch_stop && watch_from < 0) watch_from = cycle;
        end
      end
      #1;
      ring_in_valid = 1'b0;
      ring_in_data = 16'h0;
      ring_got = 0;
      if (ring_answer) begin
        int waited;
        waited = 0;
        while (ring_frames.size() == 0 && waited < 40) begin
          @(posedge ring_clk);
          waited++;
        end
        if (ring_frames.size() > 0) begin
          ring_response = ring_frames.pop_front();
          void'(ring_lengths.pop_front());
          ring_got = 1;
        end
      end
      if (ring_kind == 1 && !ring_got)
        fail($sformatf("ring write of 0x%04h to 0x%02h got no response", ring_flits[2], ring_flits[1]));
      if (ring_kind == 1 && ring_got && (ring_response[15:14] != 2'd2 || ring_response[12:0] != 0 ||
                                          ring_response[31:16] != ring_flits[1] || ring_response[47:32] != ring_flits[2]))
        fail($sformatf("ring write of 0x%04h to 0x%02h answered %04h %04h %04h", ring_flits[2], ring_flits[1],
                       ring_response[15:0], ring_response[31:16], ring_response[47:32]));
      if (ring_kind == 2 && !ring_got)
        fail($sformatf("ring read of 0x%02h got no response", ring_flits[1]));
      if (ring_kind == 2 && ring_got && (ring_response[15:14] != 2'd3 || ring_response[13:0] != 0 || ring_response[31:16] != ring_flits[1]))
        fail($sformatf("ring read of 0x%02h answered %04h %04h", ring_flits[1], ring_response[15:0], ring_response[31:16]));
      ring_served = ring_posted;
    end
  end

  task automatic ring_transfer(input logic [15:0] f0, f1, f2, input int count, input bit aligned, input bit answer,
                               output logic [63:0] flits, output bit got, input logic [15:0] extra = 16'h0,
                               input int kind = 0);
    ring_kind = kind;
    ring_flits = '{f0, f1, f2};
    ring_count = count;
    ring_aligned = aligned;
    ring_answer = answer;
    ring_extra = extra;
    ring_posted++;
    wait (ring_served == ring_posted);
    flits = ring_response;
    got = ring_got;
  endtask

  task automatic ring_send(input logic [15:0] f0, f1, f2, input int count = 3, input bit aligned = 0,
                           input logic [15:0] extra = 16'h0);
    logic [63:0] flits;
    bit got;
    ring_transfer(f0, f1, f2, count, aligned, 0, flits, got, extra);
  endtask

  task automatic ring_wait_frame(output logic [63:0] flits, output bit got, input int timeout = 40);
    int waited;
    waited = 0;
    got = 0;
    flits = '0;
    while (ring_frames.size() == 0 && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_frames.size() > 0) begin
      flits = ring_frames.pop_front();
      void'(ring_lengths.pop_front());
      got = 1;
    end
  endtask

  function automatic void mirror_write(input int address, input logic [15:0] data);
    if (address >= ADDRESS_CHARGE && address < ADDRESS_CHARGE + 4) shadow_charge[address - ADDRESS_CHARGE] = data;
    if (address >= ADDRESS_TILE && address < ADDRESS_TILE + 4) shadow_map[address - ADDRESS_TILE] = data[6:0];
  endfunction

  task automatic ring_write(input int address, input logic [15:0] data, output bit refused, input bit aligned = 0);
    logic [63:0] flits;
    bit got;
    ring_transfer(16'h0000, address[15:0], data, 3, aligned, 1, flits, got, 16'h0, 1);
    refused = got && flits[13];
    if (got && !refused) mirror_write(address, data);
  endtask

  task automatic ring_read(input int address, output logic [15:0] data);
    logic [63:0] flits;
    bit got;
    ring_transfer(16'h4000, address[15:0], 16'h0, 3, 0, 1, flits, got, 16'h0, 2);
    data = flits[47:32];
  endtask

  // Send writes with one idle cycle between frames, then collect the responses in order.
  task automatic ring_write_burst(input int addresses [$], input logic [15:0] values [$], output int refused_count,
                                  output logic [31:0] refused_mask);
    logic [63:0] flits;
    bit got;
    refused_count = 0;
    refused_mask = '0;
    foreach (addresses[n]) ring_send(16'h0000, addresses[n][15:0], values[n]);
    foreach (addresses[n]) begin
      ring_wait_frame(flits, got);
      if (!got) begin
        fail($sformatf("burst write %0d to 0x%02h got no response", n, addresses[n]));
      end else if (flits[15:14] != 2'd2 || flits[12:0] != 0 || flits[31:16] != addresses[n][15:0] || flits[47:32] != values[n]) begin
        fail($sformatf("burst write %0d answered %04h %04h %04h", n, flits[15:0], flits[31:16], flits[47:32]));
      end else if (flits[13]) begin
        refused_count++;
        refused_mask[n] = 1'b1;
      end else begin
        mirror_write(addresses[n], values[n]);
      end
    end
  endtask

  task automatic write_shadow(input int address, input logic [15:0] data);
    bit refused;
    ring_write(address, data, refused);
    if (refused) fail($sformatf("shadow write of 0x%04h to 0x%02h refused", data, address));
  endtask

  task automatic configure_body(input logic signed [15:0] charge [4], input logic [6:0] map [4]);
    for (int s = 0; s < 4; s++) write_shadow(ADDRESS_CHARGE + s, charge[s]);
    for (int p = 0; p < 4; p++) write_shadow(ADDRESS_TILE + p, {9'b0, map[p]});
  endtask

  function automatic void default_map(output logic [6:0] map [4]);
    for (int p = 0; p < 4; p++) map[p] = {1'b1, global_tile[p][5:0]};
  endfunction

  // commands
  task automatic command_write(input int code, output bit refused, input bit aligned = 0);
    ring_write(ADDRESS_COMMAND, code[15:0], refused, aligned);
    status_refused_expected = refused ? 1'b1 : 1'b0;
  endtask

  task automatic wait_not_busy(input string label, output logic [15:0] status, input int polls = 400);
    status = '0;
    for (int n = 0; n < polls; n++) begin
      ring_read(ADDRESS_STATUS, status);
      if (!status[0]) return;
      repeat (ring_poll_gap) @(posedge ring_clk);
    end
    fail($sformatf("%s: STATUS.BUSY still set after %0d polls", label, polls));
  endtask

  // Compare STATUS and DROPPED with what the accepted traffic and commands imply.
  task automatic status_body(input string label, input bit quiet);
    logic [15:0] status, dropped, expected;
    logic [15:0] mask;
    ring_read(ADDRESS_STATUS, status);
    ring_read(ADDRESS_DROPPED, dropped);
    expected = '0;
    expected[1] = status_refused_expected;
    expected[3] = model_overflow[0] | model_overflow[1] | model_overflow[2] | model_overflow[3];
    expected[4] = seam_sticky;
    expected[5] = clear_needed_state;
    mask = 16'h007F;
    if (!model_valid) mask = 16'h0067;
    if ((status & mask) !== (expected & mask) || (model_valid && dropped !== 16'(bench_dropped)))
      report(0, {label, " status"}, $sformatf("STATUS 0x%04h expected 0x%04h (mask 0x%04h), DROPPED %0d expected %0d",
                                                status, expected, mask, dropped, bench_dropped));
    else if (!quiet)
      progress($sformatf("%s: STATUS 0x%04h DROPPED %0d as expected", label, status, dropped));
  endtask

  task automatic command_body(input int code, input string label, input bit check);
    bit refused;
    logic [15:0] status;
    if (code == DRAIN) arm_drain();
    if (code == APPLY) begin
      pending_charge = shadow_charge;
      pending_map = shadow_map;
    end
    pending_action = code;
    command_write(code, refused);
    if (refused) begin
      fail($sformatf("%s: command %0d refused", label, code));
      pending_action = 0;
      return;
    end
    if (!watch_stop) boundary_action();
    wait_not_busy(label, status);
    if (code == CLEAR) begin
      clear_needed_state = 0;
      seam_sticky = 0;
    end
    if (code == DRAIN || code == BIST) clear_needed_state = 1;
    if (code == BIST) grid_valid = 0;
    if (code == DRAIN) finish_body(label);
    if (check) status_body(label, 0);
  endtask

  task automatic finish_body(input string label);
    int waited;
    waited = 0;
    while (!last_seen && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    seam_sticky = seam_sticky | expected_seam;
    if (beat_index != BEATS || !last_seen)
      report(0, {label, " drain"}, $sformatf("%0d beats, cur_last %s", beat_index, last_seen ? "seen" : "missing"));
    else if (drain_compare)
      report(beat_mismatches == 0, {label, " drain of 1350 beats against the model"},
             (beat_mismatches == 0) ? "" : $sformatf("%0d node mismatches", beat_mismatches));
    else
      progress($sformatf("%s: drain of 1350 beats taken without comparison", label));
    drain_armed = 0;
  endtask

  // Heavy operations run in one service process, so that each call site stays a few lines long.
  localparam int SERVICE_COMMAND = 1;
  localparam int SERVICE_STATUS = 2;
  localparam int SERVICE_FINISH = 3;
  localparam int SERVICE_RESTORE = 4;
  localparam int SERVICE_READ_ALL = 5;
  localparam int SERVICE_CONFIGURE = 6;

  int    service_posted = 0;
  int    service_served = 0;
  int    service_kind = 0;
  int    service_code = 0;
  bit    service_flag = 1'b0;
  string service_label = "";
  logic signed [15:0] service_charge [4] = '{default: '0};
  logic [6:0]         service_map [4] = '{default: '0};

  task automatic service(input int kind, input int code, input string label, input bit flag);
    service_kind = kind;
    service_code = code;
    service_label = label;
    service_flag = flag;
    service_posted++;
    wait (service_served == service_posted);
  endtask

  initial begin
    forever begin
      wait (service_posted != service_served);
      case (service_kind)
        SERVICE_COMMAND: command_body(service_code, service_label, service_flag);
        SERVICE_STATUS: status_body(service_label, service_flag);
        SERVICE_FINISH: finish_body(service_label);
        SERVICE_RESTORE: restore_body(service_label, service_flag);
        SERVICE_READ_ALL: read_all_body(service_label, service_flag);
        SERVICE_CONFIGURE: configure_body(service_charge, service_map);
        default: ;
      endcase
      service_served = service_posted;
    end
  end

  task automatic run_command(input int code, input string label, input bit check = 1);
    service(SERVICE_COMMAND, code, label, check);
  endtask

  task automatic check_status(input string label, input bit quiet = 0);
    service(SERVICE_STATUS, 0, label, quiet);
  endtask

  task automatic finish_drain(input string label);
    service(SERVICE_FINISH, 0, label, 0);
  endtask

  task automatic restore(input string label, input bit reconfigure = 1);
    service(SERVICE_RESTORE, 0, label, reconfigure);
  endtask

  task automatic read_all_registers(input string label, input bit after_reset = 0);
    service(SERVICE_READ_ALL, 0, label, after_reset);
  endtask

  task automatic configure(input logic signed [15:0] charge [4], input logic [6:0] map [4]);
    service_charge = charge;
    service_map = map;
    service(SERVICE_CONFIGURE, 0, "configure", 0);
  endtask

  task automatic clear_grid(input string label);
    run_command(CLEAR, label);
  endtask

  task automatic apply_config(input string label);
    run_command(APPLY, label);
  endtask

  // resets
  bit     core_reset_checks = 1'b1;
  int     reset_live_stream [2] = '{0, 0};
  int     reset_live_cur = 0;
  longint reset_fall_cycle = -1;
  longint last_beat_cycle = -1;

  // Edge n counts the clk edges after rst_n falls. The router is in reset from edge 4 and the drain from edge 5,
  // so no particle may move at edge 4 or later, and no current beat at edge 5 or later.
  task automatic core_reset(input int length = 16);
    int low_ready;
    int high_valid;
    int late_particles [2];
    int late_beats;
    int first_late;
    logic [1:0] live;
    bit live_cur;
    @(posedge clk);
    reset_fall_cycle = cycle;
    #(drive_delay) rst_n = 1'b0;
    hold_check = 0;
    low_ready = 0;
    high_valid = 0;
    late_particles = '{0, 0};
    late_beats = 0;
    first_late = 0;
    live = 2'b00;
    live_cur = 0;
    for (int n = 1; n <= length; n++) begin
      @(posedge clk);
      if (n > length - 8) begin
        if (stream_ready != 2'b00) low_ready++;
        if (cur_valid) high_valid++;
      end

      // Count beats that move at each edge
      for (int s = 0; s < 2; s++) begin
        if (stream_valid[s] && stream_ready[s]) begin
          if (n < 4) live[s] = 1'b1;
          else begin
            late_particles[s]++;
            if (first_late == 0) first_late = n;
          end
        end
      end
      if (cur_valid && cur_ready) begin
        if (n < 5) live_cur = 1;
        else late_beats++;
      end
    end
    #(drive_delay) rst_n = 1'b1;
    if (core_reset_checks && (low_ready > 0 || high_valid > 0))
      fail($sformatf("during a core reset of %0d cycles: ptclN_ready high in %0d and cur_valid high in %0d of the last 8 cycles",
                     length, low_ready, high_valid));
    if (core_reset_checks && (late_particles[0] > 0 || late_particles[1] > 0))
      fail($sformatf("core reset: particles moved at clk edge 4 or later after rst_n fell (%0d on stream 0, %0d on stream 1, first at edge %0d)",
                     late_particles[0], late_particles[1], first_late));
    if (core_reset_checks && late_beats > 0)
      fail($sformatf("core reset: %0d current beats moved at clk edge 5 or later after rst_n fell", late_beats));
    for (int s = 0; s < 2; s++) if (live[s]) reset_live_stream[s]++;
    if (live_cur) reset_live_cur++;
    for (int p = 0; p < 4; p++) begin
      core_map[p] = 0;
      core_charge[p] = 0;
    end
    clear_needed_state = 1;
    model_valid = 0;
    grid_valid = 0;
    no_accept = 1;
    no_accept_reason = "clear-needed after a core reset";
    drain_armed = 0;
    @(posedge clk);
    hold_check = 1;
  endtask

  task automatic ring_reset(input int length = 8);
    int high_valid;
    @(posedge ring_clk);
    #1 ring_rst_n = 1'b0;
    ring_monitor = 0;
    high_valid = 0;
    for (int n = 0; n < length; n++) begin
      @(posedge ring_clk);
      if (n >= length - 4 && ring_out_valid) high_valid++;
    end
    #1 ring_rst_n = 1'b1;
    if (high_valid > 0) fail($sformatf("ring_out_valid high in %0d of the last 4 cycles of a ring reset", high_valid));
    for (int s = 0; s < 4; s++) begin
      shadow_charge[s] = 0;
      shadow_map[s] = 0;
    end
    refused_expected = 0;
    status_refused_expected = 0;
    ring_flush();
    ring_monitor = 1;

    // Give the node time to leave reset, since a frame that starts too early is discarded.
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic wait_unblocked(input string label);
    logic [15:0] status;
    for (int n = 0; n < 600; n++) begin
      ring_read(ADDRESS_STATUS, status);
      if (!status[6] && !status[0]) return;
      repeat (4) @(posedge ring_clk);
    end
    fail({label, ": STATUS.BLOCKED or BUSY never fell"});
  endtask

  task automatic bring_up();
    logic [15:0] id;
    logic [6:0] map [4];
    progress("power-on reset of both domains");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (24) @(posedge clk);
    repeat (10) @(posedge ring_clk);
    #(drive_delay) rst_n = 1'b1;
    @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    cur_monitor = 1;
    ring_flush();
    ring_monitor = 1;
    repeat (4) @(posedge ring_clk);
    wait_unblocked("power-on");
    ring_read(ADDRESS_ID, id);
    report(id == 16'hCD01, "ID reads 0xCD01", $sformatf("read 0x%04h", id));
    default_map(map);
    configure(default_charge, map);
    apply_config("power-on apply");
    clear_grid("power-on clear");
    no_accept = 0;
  endtask

  // traffic builders
  function automatic int clamp(input int value, input int low, input int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // A move that starts at a random point of cell (i, j, k) and stays in the tile's own cells.
  function automatic logic [127:0] random_move(input int p, input int i, input int j, input int k, input int step,
                                                input int species = -1);
    int x1, y1, z1, x2, y2, z2;
    x1 = i * 2048 + random_range(0, 2047);
    y1 = j * 2048 + random_range(0, 2047);
    z1 = k * 2048 + random_range(0, 2047);
    x2 = clamp(x1 + random_range(-step, step), 0, 15 * 2048 - 1);
    y2 = clamp(y1 + random_range(-step, step), 0, 7 * 2048 - 1);
    z2 = clamp(z1 + random_range(-step, step), 0, 7 * 2048 - 1);
    return make_record(global_tile[p], x1, y1, z1, x2, y2, z2, (species < 0) ? random_range(0, 3) : species);
  endfunction

  logic [127:0] tile_lists [4][$];

  // Interleave the tile lists so that stream 0 visits tiles 0, 1, 2, 3 and stream 1 tiles 2, 3, 0, 1.
  function automatic int schedule_conflict_free();
    int slot;
    slot = 0;
    while (tile_lists[slot % 4].size() > 0 || tile_lists[(slot + 2) % 4].size() > 0) begin
      if (tile_lists[slot % 4].size() == 0 || tile_lists[(slot + 2) % 4].size() == 0) break;
      push_particle(0, tile_lists[slot % 4].pop_front());
      push_particle(1, tile_lists[(slot + 2) % 4].pop_front());
      slot++;
    end
    return slot;
  endfunction

  // Deliver a move given in block coordinates (y and z across both tile rows) to every tile it touches.
  function automatic int deliver_block_move(input int x1, y1, z1, x2, y2, z2, input int species, input int s = 0,
                                            input int fallback = 0);
    int tiles [4];
    int count;
    int cells [2][3];
    count = 0;
    cells[0][0] = x1 >>> 11;
    cells[0][1] = y1 >>> 11;
    cells[0][2] = z1 >>> 11;
    cells[1][0] = x2 >>> 11;
    cells[1][1] = y2 >>> 11;
    cells[1][2] = z2 >>> 11;
    for (int segment = 0; segment < 2; segment++) begin
      int p;
      bit seen;
      if (cells[segment][0] < 0 || cells[segment][0] > 14 || cells[segment][1] < 0 || cells[segment][1] > 13 ||
          cells[segment][2] < 0 || cells[segment][2] > 13) continue;
      p = ((cells[segment][1] >= 7) ? 1 : 0) + ((cells[segment][2] >= 7) ? 2 : 0);
      seen = 0;
      for (int n = 0; n < count; n++) if (tiles[n] == p) seen = 1;
      if (!seen) begin
        tiles[count] = p;
        count++;
      end
    end
    if (count == 0) begin
      tiles[0] = fallback;
      count = 1;
    end
    for (int n = 0; n < count; n++) begin
      int p, dy, dz;
      p = tiles[n];
      dy = (p % 2) * 7 * 2048;
      dz = (p / 2) * 7 * 2048;
      push_particle(s, make_record(global_tile[p], x1, y1 - dy, z1 - dz, x2, y2 - dy, z2 - dz, species));
    end
    return count;
  endfunction

  // Flux of the own-cell segments of a block move, times 256, per component.
  function automatic void block_move_flux(input int x1, y1, z1, x2, y2, z2, input int q, inout longint total [3]);
    int a1 [3], a2 [3], ar [3];
    a1 = '{x1, y1, z1};
    a2 = '{x2, y2, z2};
    for (int axis = 0; axis < 3; axis++) if (a2[axis] - a1[axis] >= 2048 || a1[axis] - a2[axis] >= 2048) return;
    for (int axis = 0; axis < 3; axis++) ar[axis] = relay_point(a1[axis], a2[axis]);
    for (int segment = 0; segment < 2; segment++) begin
      int home [3];
      bit own;
      for (int axis = 0; axis < 3; axis++) home[axis] = (segment ? a2[axis] : a1[axis]) >>> 11;
      own = home[0] >= 0 && home[0] <= 14 && home[1] >= 0 && home[1] <= 13 && home[2] >= 0 && home[2] <= 13;
      if (!own) continue;
      for (int axis = 0; axis < 3; axis++) begin
        int d;
        d = segment ? (a2[axis] - ar[axis]) : (ar[axis] - a1[axis]);
        total[axis] += longint'((q * d) >>> 11) * 256;
      end
    end
  endfunction

  // sustained conflict-free workload
  task automatic test_workload();
    int slots;
    int sorted_errors;
    longint first_accept;
    real rate;
    int goal;
    progress("workload: building sorted per-tile lists");
        for (int index = 0; index < 4 * 735 * 8; index++) begin
      int p, cell_number;
      p = index / (735 * 8);
      cell_number = (index % (735 * 8)) / 8;
      tile_lists[p].push_back(random_move(p, cell_number % 15, (cell_number / 15) % 7, cell_number / 105, 700));
    end
    sorted_errors = 0;
    for (int p = 0; p < 4; p++)
      for (int n = 1; n < tile_lists[p].size(); n++)
        if (cell_key(tile_lists[p][n]) < cell_key(tile_lists[p][n - 1])) sorted_errors++;
    report(sorted_errors == 0, "R3 workload particles sorted by cell within each tile");
    slots = schedule_conflict_free();
    progress($sformatf("workload: %0d particles per stream, stream 0 tiles 0 1 2 3, stream 1 tiles 2 3 0 1", slots));
    order_check = 1;
    order_accepted = '{0, 0};
    wait (accepted_total > 0);
    first_accept = cycle;
    window_start = first_accept + 200;
    window_end = window_start + 10240;
    window_count = 0;
    progress($sformatf("workload: steady window from cycle %0d to %0d", window_start, window_end));
    wait (cycle >= window_end);
    $display("FIGURE steady_start_ns %0d", $rtoi(window_start * period_ns));
    $display("FIGURE steady_end_ns %0d", $rtoi(window_end * period_ns));
    rate = window_count * 1000.0 / 10240.0;
    $display("FIGURE particles_per_kcycle %0d", $rtoi(rate));
    goal = $rtoi(4000.0 / ((8 + lanes - 1) / lanes) * 0.995);
    report(rate >= goal, $sformatf("R2 sustained rate at LANES = %0d of at least %0d particles per kcycle", lanes, goal),
           $sformatf("%0.1f over 10240 cycles", rate));
    wait_streams_idle();
    order_check = 0;
    report(order_conflicts == 0 && order_pattern_errors == 0, "R3 both stream heads never wanted one partition",
           $sformatf("%0d cycles with both valid, %0d conflicts, %0d out of pattern", order_both_valid, order_conflicts,
                     order_pattern_errors));
    run_command(DRAIN, "workload");
    clear_grid("workload clear");
  endtask

  // back-to-back updates on one node and one word
  task automatic hazard_pair(input string name, input int p, input logic [127:0] first, input logic [127:0] second,
                             input int spacing, ref logic [127:0] records [$], ref int owners [$],
                             ref string names [$]);
    longint start;
    start = cycle + 4;
    push_particle(0, first, start);
    push_particle(0, second, start + spacing);
    records.push_back(first);
    owners.push_back(p);
    names.push_back(name);
    records.push_back(second);
    owners.push_back(p);
    names.push_back(name);
    wait_streams_idle();
    repeat (40) @(posedge clk);
  endtask

  task automatic test_hazards();
    logic [127:0] records [$];
    int owners [$];
    string names [$];
    string case_names [$];
    int case_count;
    cur_ready_mode = 1;
    case_count = 0;
    progress("hazards: isolated pairs at port spacings 2 to 5 (bank distances 1 to 4 at LANES = 4)");
    for (int distance = 1; distance <= 4; distance++) begin
      for (int half = 0; half < 3; half++) begin
        int p, i, j, k;
        string name;
        logic [127:0] first, second;
        p = case_count % 4;
        j = 1 + 2 * ((case_count / 4) % 3);
        k = 1 + 2 * ((case_count / 12) % 3);
        i = 2 * (case_count % 2) + 4;
        case (half)
          0: begin
            // The first move ends in cell i and the second starts there, so only Jx nodes at i see both.
            name = $sformatf("R5 hazard distance %0d one node", distance);
            first = make_record(global_tile[p], i*2048 - 300, j*2048 + 700, k*2048 + 900, i*2048 + 400, j*2048 + 760, k*2048 + 980, 0);
            second = make_record(global_tile[p], i*2048 + 500, j*2048 + 800, k*2048 + 1000, i*2048 + 2400, j*2048 + 900, k*2048 + 1100, 1);
          end
          1: begin
            // Cells 2m and 2m + 1 put Jx on the two halves of one word.
            name = $sformatf("R5 hazard distance %0d half 1 of a word", distance);
            first = make_record(global_tile[p], i*2048 + 300, j*2048 + 500, k*2048 + 600, i*2048 + 1700, j*2048 + 1500, k*2048 + 1400, 2);
            second = make_record(global_tile[p], i*2048 + 2300, j*2048 + 400, k*2048 + 700, i*2048 + 3800, j*2048 + 1600, k*2048 + 1500, 3);
          end
          default: begin
            // Cells i and i + 4 put Jy and Jz on the two halves of one word.
            name = $sformatf("R5 hazard distance %0d half 0 and 1 of Jy and Jz", distance);
            first = make_record(global_tile[p], 1*2048 + 300, j*2048 + 200, k*2048 + 600, 1*2048 + 1500, j*2048 + 1900, k*2048 + 1700, 0);
            second = make_record(global_tile[p], 5*2048 + 200, j*2048 + 300, k*2048 + 500, 5*2048 + 1600, j*2048 + 1800, k*2048 + 1800, 3);
          end
        endcase
        hazard_pair(name, p, first, second, distance + 1, records, owners, names);
        case_names.push_back(name);
        case_count++;
      end
    end
    progress("hazards: same-cell bursts on both streams to one partition");
        for (int p = 0; p < 4; p++) begin
            // Keep this loop rolled, as its body expands every call inline.
      /*verilator unroll_disable*/
      for (int n = 0; n < 24; n++) begin
        logic [127:0] record;
        record = random_move(p, 10 + (n % 2), 5, 5, 900);
        push_particle(n % 2, record);
        records.push_back(record);
        owners.push_back(p);
        names.push_back("R5 hazard burst in two cells sharing words");
      end
      wait_streams_idle();
    end
    case_names.push_back("R5 hazard burst in two cells sharing words");
    progress("hazards: one-cell moves, both segments on the same nodes at distance 1");
        // Keep this loop rolled, as its body expands every call inline.
    /*verilator unroll_disable*/
    for (int n = 0; n < 16; n++) begin
      logic [127:0] record;
      int p;
      p = n % 4;
      record = random_move(p, 12, 1 + (n / 4), 6, 300);
      push_particle(0, record, cycle + 6 * n);
      records.push_back(record);
      owners.push_back(p);
      names.push_back("R5 hazard distance 1 between the segments of one move");
    end
    wait_streams_idle();
    case_names.push_back("R5 hazard distance 1 between the segments of one move");
    run_command(DRAIN, "hazards");
    foreach (case_names[n]) begin
      bit bad;
      bad = 0;
      foreach (records[m]) if (names[m] == case_names[n] && record_bad(records[m], owners[m])) bad = 1;
      report(!bad, case_names[n]);
    end
    clear_grid("hazards clear");
    cur_ready_mode = 0;
  endtask

  // moves across every face
  longint face_flux [3];
  int     face_moves;
  int     face_deliveries;

  task automatic face_move(input int x1, y1, z1, x2, y2, z2, input int s = 0);
    int species;
    species = random_range(0, 3);
    face_deliveries += deliver_block_move(x1, y1, z1, x2, y2, z2, species, s);
    block_move_flux(x1, y1, z1, x2, y2, z2, core_charge[species], face_flux);
    face_moves++;
  endtask

  task automatic test_faces();
    int face = 7 * 2048;
    longint drained_total [3];
    cur_ready_mode = 1;
    face_flux = '{0, 0, 0};
    face_moves = 0;
    face_deliveries = 0;
    progress("faces: internal y and z faces, the shared line and the outer faces");
        // Keep this loop rolled, as its body expands every call inline.
    /*verilator unroll_disable*/
    for (int n = 0; n < 24; n++) begin
      int x, y, z, s;
      x = random_range(0, 15 * 2048 - 1);
      y = random_range(0, 14 * 2048 - 1);
      z = random_range(0, 14 * 2048 - 1);
      s = n % 2;
      // inner y face, both ways
      face_move(x, face - random_range(1, 1000), z, near(x, 900, 0, 30719), face + random_range(0, 1000), near(z, 900, 0, 28671), s);
      face_move(x, face + random_range(0, 1000), z, x, face - random_range(1, 1000), near(z, 600, 0, 28671), s);
      // inner z face, both ways
      face_move(x, y, face - random_range(1, 1000), near(x, 900, 0, 30719), near(y, 900, 0, 28671), face + random_range(0, 1000), s);
      face_move(x, y, face + random_range(0, 1000), x, near(y, 600, 0, 28671), face - random_range(1, 1000), s);
      // shared line, diagonally
      face_move(x, face - random_range(1, 1000), face - random_range(1, 1000), x, face + random_range(0, 1000), face + random_range(0, 1000), s);
      face_move(x, face + random_range(0, 1000), face - random_range(1, 1000), near(x, 500, 0, 30719), face - random_range(1, 1000), face + random_range(0, 1000), s);
      // outer faces of the block
      face_move(-random_range(1, 1000), y, z, random_range(0, 1000), near(y, 500, 0, 28671), near(z, 500, 0, 28671), s);
      face_move(15 * 2048 - random_range(1, 1000), y, z, 15 * 2048 + random_range(0, 1000), near(y, 500, 0, 28671), near(z, 500, 0, 28671), s);
      face_move(x, -random_range(1, 1000), z, x, random_range(0, 1000), z, s);
      face_move(x, 14 * 2048 - random_range(1, 1000), z, x, 14 * 2048 + random_range(0, 1000), z, s);
      face_move(x, y, -random_range(1, 1000), x, y, random_range(0, 1000), s);
      face_move(x, y, 14 * 2048 - random_range(1, 1000), x, y, 14 * 2048 + random_range(0, 1000), s);
    end
    progress("faces: endpoints and relay points exactly on faces");
        // Keep this loop rolled, as its body expands every call inline.
    /*verilator unroll_disable*/
    for (int n = 0; n < 6; n++) begin
      int x;
      x = 2048 * (2 * n + 1) + 77 * n;
      face_move(x, face, 3 * 2048 + 100, x + 500, face + 900, 3 * 2048 + 300);
      face_move(x, face, 3 * 2048 + 100, x + 500, face - 900, 3 * 2048 + 300);
      face_move(x, face - 900, 10 * 2048, x + 500, face, 10 * 2048 + 400);
      face_move(x, face + 900, 10 * 2048, x + 500, face, 10 * 2048 + 400);
      face_move(x, 2 * 2048 + 400, face, x - 500, 2 * 2048, face - 1000);
      face_move(x, 11 * 2048 + 400, face + 1000, x - 500, 11 * 2048, face);
      face_move(x, face, face, x + 1000, face + 700, face + 600);
      face_move(x, face, face, x + 1000, face - 700, face - 600);
      face_move(x, face - 1000, face - 1000, x + 1000, face + 1000, face + 1000);
      face_move(x, face, face - 1000, x + 700, face, face + 1000);
      face_move(x, face - 1000, face, x + 700, face + 1000, face);
      face_move(x, face + 1023, face + 1023, x, face - 1023, face - 1023);
      face_move(0, face + 300, 5 * 2048, 0, face - 300, 5 * 2048);
      face_move(15 * 2048, face + 300, 5 * 2048, 15 * 2048 - 700, face - 300, 5 * 2048);
      face_move(x, 0, 0, x + 400, -600, -600);
      face_move(x, 14 * 2048, 14 * 2048, x + 400, 14 * 2048 - 600, 14 * 2048 - 600);
    end
    wait_streams_idle();
    progress($sformatf("faces: %0d moves delivered as %0d records", face_moves, face_deliveries));
    run_command(DRAIN, "faces");
    drained_total = '{0, 0, 0};
        for (int node = 0; node < 3 * 16 * 15 * 15; node++)
      drained_total[node / 3600] += longint'(block_drained(node / 3600, (node / 225) % 16, (node / 15) % 15, node % 15));
    for (int c = 0; c < 3; c++)
      report(drained_total[c] == face_flux[c], $sformatf("R1 charge conservation of %s across the faces", (c == 0) ? "Jx" : (c == 1) ? "Jy" : "Jz"),
             $sformatf("drained %0d, moved %0d", drained_total[c], face_flux[c]));
    clear_grid("faces clear");
    cur_ready_mode = 0;
  endtask

  function automatic int near(input int value, input int step, input int low, input int high);
    return clamp(value + random_range(-step, step), low, high);
  endfunction

  // drop rules, headroom, W = 0 and seam overflow
  task automatic drop_group(input string name, input logic [127:0] records [$], input int expected_drops);
    int earlier;
    int own_drops;
    logic [15:0] dropped;
    earlier = bench_dropped;
    own_drops = 0;
    foreach (records[n]) begin
      if (lookup_partition(records[n]) < 0 || range_dropped(records[n])) own_drops++;
      push_particle(n % 2, records[n]);
    end
    wait_streams_idle();
    apply_config({name, " apply"});
    ring_read(ADDRESS_DROPPED, dropped);
    report(own_drops == expected_drops && int'(dropped) - earlier == expected_drops, name,
           $sformatf("DROPPED rose by %0d, expected %0d", int'(dropped) - earlier, expected_drops));
  endtask

  task automatic test_limits();
    logic [127:0] records [$];
    logic [6:0] map [4];
    logic signed [15:0] charge [4];
    int g;
    int base;
    int x, y, z;
    g = global_tile[1];
    base = 3 * 2048 + 100;
    progress("limits: drop rules");
    records = {};
    records.push_back(make_record(g, base, base, base, base + 2048, base, base, 0));
    records.push_back(make_record(g, base + 2048, base, base, base, base, base, 0));
    records.push_back(make_record(g, base, base, base, base, base + 2048, base, 1));
    records.push_back(make_record(g, base, base, base, base, base - 2048, base, 1));
    records.push_back(make_record(g, base, base, base, base, base, base + 2048, 2));
    records.push_back(make_record(g, base, base, base, base, base, base - 2048, 2));
    records.push_back(make_record(g, base, base, base, base + 2047, base - 2047, base + 2047, 3));
    drop_group("drop rule: a move of one cell or more on any axis (2048 dropped, 2047 kept)", records, 6);
    records = {};
    records.push_back(make_record(g, -2049, base, base, -1500, base, base, 0));
    records.push_back(make_record(g, -1500, base, base, -2049, base, base, 0));
    records.push_back(make_record(g, -32768, base, base, -32768, base, base, 0));
    records.push_back(make_record(g, -2048, base, base, -1000, base, base, 1));
    records.push_back(make_record(g, 32767, base, base, 31000, base, base, 1));
    records.push_back(make_record(g, 30720, base, base, 32767, base, base, 1));
    drop_group("drop rule: x outside [-2048, 32767]", records, 3);
    records = {};
    records.push_back(make_record(g, base, -2049, base, base, -1500, base, 0));
    records.push_back(make_record(g, base, 16384, base, base, 16000, base, 0));
    records.push_back(make_record(g, base, 15000, base, base, 16384, base, 0));
    records.push_back(make_record(g, base, base, -2049, base, base, -1500, 0));
    records.push_back(make_record(g, base, base, 16000, base, base, 16384, 0));
    records.push_back(make_record(g, base, 32767, base, base, 32767, base, 0));
    records.push_back(make_record(g, base, -2048, 16383, base, -1000, 15000, 2));
    records.push_back(make_record(g, base, 16383, -2048, base, 15000, -1000, 2));
    drop_group("drop rule: y or z outside [-2048, 16383]", records, 6);
    records = {};
        // Keep this loop rolled, as its body expands every call inline.
    /*verilator unroll_disable*/
    for (int n = 0; n < 64; n++) begin
      int t;
      t = n;
      if (t == global_tile[0] || t == global_tile[1] || t == global_tile[2] || t == global_tile[3]) continue;
      records.push_back(make_record(t, base, base, base, base + 100, base, base, 0));
    end
    drop_group("drop rule: tile matches no enabled map entry", records, 60);

    progress("limits: disabled entries and duplicate entries");
    default_map(map);
    map[2] = {1'b0, global_tile[2][5:0]};
    map[3] = {1'b1, global_tile[1][5:0]};
    configure(default_charge, map);
    apply_config("map with a disabled entry and a duplicate");
    records = {};
        // Keep this loop rolled, as its body expands every call inline.
    /*verilator unroll_disable*/
    for (int n = 0; n < 8; n++) begin
      records.push_back(random_move(2, 3 + n, 2, 2, 900));
      records.push_back(random_move(1, 3 + n, 4, 4, 900));
      records.push_back(random_move(3, 3 + n, 5, 5, 900));
    end
    drop_group("drop rule: a disabled entry drops its tile, a duplicate goes to the lower partition", records, 16);
    run_command(DRAIN, "map entries");
    begin
      bit bad;
      bad = 0;
      for (int n = 0; n < 8; n++) bad = bad | cell_bad(1, 3 + n, 4, 4) | cell_bad(3, 3 + n, 4, 4) | cell_bad(3, 3 + n, 5, 5);
      report(!bad && model_component_sum(1, 0) != 0, "duplicate tile map entry: the lower partition takes the tile");
    end
    default_map(map);
    configure(default_charge, map);
    apply_config("default map");
    clear_grid("limits clear after map");
    report(bench_dropped == 0, "DROPPED cleared by clear");

    progress("limits: headroom of 256 full-scale contributions of one sign");
    charge = '{-16'sd32768, 16'sd32767, 16'sd2048, 16'sd1000};
    configure(charge, map);
    apply_config("full-scale charges");
    x = 5;
    y = 3;
    z = 4;
        for (int n = 0; n < 256; n++) begin
      // A full x move ending on the next cell face, at y and z on grid nodes (W = 0), puts F x 256 on one node.
      push_particle(0, make_record(global_tile[0], x*2048 + 1, y*2048, z*2048, x*2048 + 2048, y*2048, z*2048, 0));
      push_particle(1, make_record(global_tile[2], x*2048 + 2048, y*2048, z*2048, x*2048 + 1, y*2048, z*2048, 0));
      push_particle(1, make_record(global_tile[3], x*2048 + 1, y*2048, z*2048, x*2048 + 2048, y*2048, z*2048, 1));
    end
    wait_streams_idle();
    apply_config("after 256 full-scale contributions");
    begin
      logic [15:0] status;
      ring_read(ADDRESS_STATUS, status);
      report(status[3] == 1'b0, "headroom: 256 full-scale contributions of one sign fit, STATUS.OVERFLOW clear");
    end
    push_particle(0, make_record(global_tile[0], x*2048 + 1, y*2048, z*2048, x*2048 + 2048, y*2048, z*2048, 0));
    wait_streams_idle();
    apply_config("after the 257th contribution");
    begin
      logic [15:0] status;
      ring_read(ADDRESS_STATUS, status);
      report(status[3] == 1'b1, "headroom: the 257th wraps and sets STATUS.OVERFLOW");
    end
    progress("limits: W = 0 on one or both transverse axes");
        // Keep this loop rolled, as its body expands every call inline.
    /*verilator unroll_disable*/
    for (int n = 0; n < 4; n++) begin
      push_particle(0, make_record(global_tile[1], 9*2048 + 10, 2*2048, 2*2048 + 128*16*n, 9*2048 + 1800, 2*2048, 2*2048 + 128*16*n, 2));
      push_particle(0, make_record(global_tile[1], 11*2048 + 10, 4*2048 + 1000, 5*2048, 11*2048 + 10, 4*2048 + 1000 + 300*n, 5*2048, 3));
      push_particle(0, make_record(global_tile[1], 2*2048, 2*2048, 6*2048 + 500, 2*2048, 2*2048, 6*2048 + 1500 + 100*n, 2));
    end
    wait_streams_idle();
    run_command(DRAIN, "headroom and W = 0");
    begin
      longint negative, positive, reverse;
      negative = longint'((-32768 * 2047) >>> 11) * 256;
      reverse = longint'((-32768 * -2047) >>> 11) * 256;
      positive = longint'((32767 * 2047) >>> 11) * 256;
      report(node_drained(0, 0, x, y, z) == current_t'(negative * 257),
             "headroom: 257 negative full-scale contributions wrap",
             $sformatf("%0d, expected %0d", node_drained(0, 0, x, y, z), current_t'(negative * 257)));
      report(node_drained(2, 0, x, y, z) == current_t'(reverse * 256) && node_drained(3, 0, x, y, z) == current_t'(positive * 256),
             "headroom: 256 positive full-scale contributions fit",
             $sformatf("%0d and %0d", node_drained(2, 0, x, y, z), node_drained(3, 0, x, y, z)));
      report(!cell_bad(1, 9, 2, 2) && !cell_bad(1, 11, 4, 5) && !cell_bad(1, 2, 2, 6), "R4 W = 0 products match the model");
    end
    clear_grid("limits clear after headroom");
    begin
      logic [15:0] status;
      ring_read(ADDRESS_STATUS, status);
      report(status[3] == 1'b0, "clear resets STATUS.OVERFLOW");
    end

    progress("limits: seam sums that wrap while every tile node fits");
        for (int n = 0; n < 145; n++) begin
      // Tile 0 at W_y = 255 and tile 1 at W_y = 0 both load x nodes of the y face at k = 3.
      push_particle(0, make_record(global_tile[0], 6*2048 + 1, 6*2048 + 2040, 3*2048, 6*2048 + 2048, 6*2048 + 2040, 3*2048, 1));
      push_particle(1, make_record(global_tile[1], 6*2048 + 1, 0, 3*2048, 6*2048 + 2048, 0, 3*2048, 1));
    end
    wait_streams_idle();
    apply_config("two-tile seam load");
    begin
      logic [15:0] status;
      ring_read(ADDRESS_STATUS, status);
      report(status[3] == 1'b0, "seam overflow: each tile node fits (STATUS.OVERFLOW clear)");
    end
    run_command(DRAIN, "two-tile seam overflow");
    begin
      logic [15:0] status;
      ring_read(ADDRESS_STATUS, status);
      report(status[4] == 1'b1 && expected_seam, "seam overflow: a two-tile sum wraps and sets STATUS.SEAM_OVERFLOW",
             $sformatf("STATUS 0x%04h, model %0d", status, expected_seam));
    end
    clear_grid("limits clear after two-tile seam");
        for (int n = 0; n < 72; n++) begin
      // Each tile loads its own copy of the shared line node at i = 8 to about 0.6e9.
      push_particle(0, make_record(global_tile[0], 8*2048 + 1, 6*2048 + 2040, 6*2048 + 2040, 8*2048 + 2048, 6*2048 + 2040, 6*2048 + 2040, 1));
      push_particle(0, make_record(global_tile[1], 8*2048 + 1, 0, 6*2048 + 2040, 8*2048 + 2048, 0, 6*2048 + 2040, 1));
      push_particle(1, make_record(global_tile[2], 8*2048 + 1, 6*2048 + 2040, 0, 8*2048 + 2048, 6*2048 + 2040, 0, 1));
      push_particle(1, make_record(global_tile[3], 8*2048 + 1, 0, 0, 8*2048 + 2048, 0, 0, 1));
    end
    wait_streams_idle();
    run_command(DRAIN, "four-tile seam overflow");
    begin
      logic [15:0] status;
      longint pair, four;
      ring_read(ADDRESS_STATUS, status);
      pair = longint'(model_grid[0][0][8][7][7]) + longint'(model_grid[1][0][8][0][7]);
      four = pair + longint'(model_grid[2][0][8][7][0]) + longint'(model_grid[3][0][8][0][0]);
      report(pair < 64'sd2147483648 && four >= 64'sd2147483648, "seam overflow case: pairs fit and the four-tile sum does not",
             $sformatf("pair %0d, four %0d", pair, four));
      report(status[4] == 1'b1 && status[3] == 1'b0, "seam overflow: the four-tile sum of the shared line wraps and sets STATUS.SEAM_OVERFLOW",
             $sformatf("STATUS 0x%04h", status));
      report(node_drained(0, 0, 8, 7, 7) == current_t'(four), "seam overflow: the wrapped line sum is sent",
             $sformatf("%0d", node_drained(0, 0, 8, 7, 7)));
    end
    clear_grid("limits clear after four-tile seam");
    begin
      logic [15:0] status;
      ring_read(ADDRESS_STATUS, status);
      report(status[4] == 1'b0, "clear resets STATUS.SEAM_OVERFLOW");
    end
    configure(default_charge, map);
    apply_config("default charges");

    progress("limits: DROPPED saturates at 65535");
    for (int n = 0; n < 32800; n++) begin
      push_particle(0, make_record(63, 4096, 4096, 4096, 4196, 4096, 4096, 0));
      push_particle(1, make_record(62, 4096, 4096, 4096, 4196, 4096, 4096, 0));
    end
    wait_streams_idle();
    apply_config("after 65600 unmapped particles");
    begin
      logic [15:0] dropped;
      ring_read(ADDRESS_DROPPED, dropped);
      report(dropped == 16'hFFFF && bench_dropped == 65535, "DROPPED saturates at 65535", $sformatf("DROPPED %0d", dropped));
    end
    clear_grid("limits clear after saturation");
  endtask

  // resets
  task automatic start_traffic(input int count, input int step = 800);
            // Keep this loop rolled, as its body expands every call inline.
    /*verilator unroll_disable*/
    for (int n = 0; n < count; n++) begin
      int slot;
      slot = n % 4;
      push_particle(0, random_move(slot, random_range(0, 14), random_range(0, 6), random_range(0, 6), step));
      push_particle(1, random_move((slot + 2) % 4, random_range(0, 14), random_range(0, 6), random_range(0, 6), step));
    end
  endtask

  task automatic restore_body(input string label, input bit reconfigure);
    logic [6:0] map [4];
    default_map(map);
    if (reconfigure) configure_body(default_charge, map);
    command_body(APPLY, {label, " apply"}, 1);
    flush_streams();
    wait_streams_idle();
    no_accept = 0;
    command_body(CLEAR, {label, " clear"}, 1);
  endtask

  task automatic test_resets();
    logic [15:0] status, value;
    bit refused;
    longint earlier;
    logic [127:0] records [$];
    logic [6:0] map [4];

    progress("resets: core reset alone in mid-traffic, 16 cycles");
    start_traffic(400);
    repeat (300) @(posedge clk);
    core_reset(16);
    earlier = accepted_total;
    repeat (300) @(posedge clk);
    report(accepted_total == earlier, "core reset: no particle accepted after release until a clear",
           $sformatf("%0d accepted", accepted_total - earlier));
    flush_streams();
    wait_streams_idle();
    wait_not_busy("after core reset", status);
    no_accept = 0;
    run_command(CLEAR, "clear with the tile map zeroed by the core reset");
    records = {};
        for (int n = 0; n < 6; n++) records.push_back(random_move(n % 4, 4, 4, 4, 300));
    drop_group("core reset zeroes the tile map (every tile disabled)", records, 6);
    restore("after core reset");

    progress("resets: core resets in traffic on both streams at eight phases");
    // Keep this loop rolled, as its body expands every call inline.
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 8; phase++) begin
      start_traffic(200);
      repeat (150 + phase) @(posedge clk);
      core_reset(16);
      flush_streams();
      wait_streams_idle();
      wait_not_busy("core reset in traffic", status);
      restore($sformatf("core reset in traffic at phase %0d", phase), 0);
    end
    report(reset_live_stream[0] >= 4 && reset_live_stream[1] >= 4, "core resets in traffic found both streams moving up to edge 3",
           $sformatf("stream 0 in %0d, stream 1 in %0d of the resets", reset_live_stream[0], reset_live_stream[1]));

    progress("resets: core resets during a drain with cur_ready high at six phases");
    // Keep this loop rolled, as its body expands every call inline.
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 6; phase++) begin
      arm_drain(0);
      command_write(DRAIN, refused);
      wait (beat_index >= 60);
      repeat (phase) @(posedge clk);
      core_reset(16);
      earlier = beat_index;
      repeat (100) @(posedge clk);
      report(beat_index == earlier && !cur_valid, $sformatf("core reset at phase %0d of a flowing drain: no beat after the reset", phase),
             $sformatf("%0d beats after", beat_index - earlier));
      wait_not_busy("drain cut by core reset", status);
      drain_armed = 0;
      restore($sformatf("core reset at phase %0d of a drain", phase), 0);
    end
    report(reset_live_cur > 0, "core resets during a flowing drain found beats moving up to edge 4",
           $sformatf("in %0d of 6 resets", reset_live_cur));

    progress("resets: ring reset alone in mid-traffic, 8 cycles");
    start_traffic(400);
    repeat (200) @(posedge clk);
    earlier = accepted_total;
    ring_reset(8);
    report(accepted_total > earlier, "ring reset alone leaves the core running", $sformatf("%0d accepted during it", accepted_total - earlier));
    read_all_registers("after a ring reset", 1);
    wait_streams_idle();
    restore("after ring reset");

    progress("resets: both resets together in mid-traffic");
    start_traffic(400);
    repeat (250) @(posedge clk);
    fork
      core_reset(16);
      ring_reset(8);
    join
    earlier = accepted_total;
    repeat (100) @(posedge clk);
    report(accepted_total == earlier, "both resets: no particle accepted after release");
    flush_streams();
    wait_streams_idle();
    wait_unblocked("after both resets");
    read_all_registers("after both resets", 1);
    restore("after both resets");

    progress("resets: a frame in the first ring cycle after release is discarded");
    @(posedge ring_clk);
    #1 ring_rst_n = 1'b0;
    ring_monitor = 0;
    repeat (8) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    for (int s = 0; s < 4; s++) begin
      shadow_charge[s] = 0;
      shadow_map[s] = 0;
    end
    ring_flush();
    ring_monitor = 1;
    ring_send(16'h0000, ADDRESS_CHARGE + 2, 16'h1234, 3, 1);
    repeat (12) @(posedge ring_clk);
    report(ring_frames.size() == 0, "ring reset: a frame in the first cycle after release gets no response");
    ring_flush();
    ring_read(ADDRESS_CHARGE + 2, value);
    report(value == 16'h0000, "ring reset: a frame in the first cycle after release writes nothing", $sformatf("CHARGE2 0x%04h", value));
    wait_unblocked("after ring reset");

    progress("resets: a particle in the first cycle after rst_n release");
    restore("before the release test");
    push_particle(0, random_move(0, 3, 3, 3, 300));
    push_particle(1, random_move(2, 3, 3, 3, 300));
    stream_items[0][0].not_before = cycle + 1000000;
    stream_items[1][0].not_before = cycle + 1000000;
    @(posedge clk);
    #(drive_delay) rst_n = 1'b0;
    hold_check = 0;
    no_accept = 1;
    no_accept_reason = "offered during a core reset";
    repeat (12) @(posedge clk);
    stream_items[0][0].not_before = 0;
    stream_items[1][0].not_before = 0;
    repeat (4) @(posedge clk);
    #(drive_delay) rst_n = 1'b1;
    for (int p = 0; p < 4; p++) begin
      core_map[p] = 0;
      core_charge[p] = 0;
    end
    clear_needed_state = 1;
    model_valid = 0;
    grid_valid = 0;
    hold_check = 1;
    no_accept_reason = "offered in the first cycle after rst_n release";
    earlier = accepted_total;
    repeat (200) @(posedge clk);
    report(accepted_total == earlier && stream_valid == 2'b11, "core reset: particles offered from the first cycle after release are held off");
    flush_streams();
    wait_streams_idle();
    restore("after release test");

    progress("resets: a command written during a core reset is acknowledged as aborted");
    @(posedge clk);
    #(drive_delay) rst_n = 1'b0;
    hold_check = 0;
    fork
      begin
        repeat (80) @(posedge clk);
        #(drive_delay) rst_n = 1'b1;
      end
      command_write(APPLY, refused);
    join
    hold_check = 1;
    for (int p = 0; p < 4; p++) begin
      core_map[p] = 0;
      core_charge[p] = 0;
    end
    clear_needed_state = 1;
    model_valid = 0;
    grid_valid = 0;
    wait_not_busy("apply during core reset", status);
    report(!refused && status[2] == 1'b1, "command pending when the core leaves reset ends with STATUS.ABORTED", $sformatf("STATUS 0x%04h", status));
    no_accept = 0;
    run_command(CLEAR, "clear after an aborted apply");
    records = {};
        for (int n = 0; n < 4; n++) records.push_back(random_move(n, 5, 5, 5, 300));
    drop_group("aborted apply did not run (map still zero)", records, 4);
    ring_read(ADDRESS_STATUS, status);
    report(status[2] == 1'b0, "STATUS.ABORTED cleared by the next command", $sformatf("STATUS 0x%04h", status));
    restore("after aborted apply");

    progress("resets: core reset during a drain");
    start_traffic(100);
    wait_streams_idle();
    stall_beat = 400;
    arm_drain();
    command_write(DRAIN, refused);
    wait (beat_index == 400);
    repeat (20) @(posedge clk);
    core_reset(16);
    stall_beat = -1;
    earlier = beat_index;
    repeat (400) @(posedge clk);
    report(beat_index == earlier && !cur_valid, "core reset during a drain: no beat after the reset (drain not restarted)",
           $sformatf("%0d beats after", beat_index - earlier));
    wait_not_busy("drain cut by core reset", status);
    report(status[2] == 1'b1, "core reset during a drain: STATUS.ABORTED", $sformatf("STATUS 0x%04h", status));
    drain_armed = 0;
    no_accept = 0;
    restore("after drain reset");

    progress("resets: ring reset during a drain stalled by cur_ready");
    start_traffic(100);
    wait_streams_idle();
    stall_beat = 500;
    arm_drain();
    command_write(DRAIN, refused);
    wait (beat_index == 500);
    repeat (20) @(posedge clk);
    ring_reset(8);
    repeat (2) @(posedge ring_clk);
    ring_read(ADDRESS_STATUS, status);
    report(status[6] == 1'b1 && status[0] == 1'b1, "ring reset during a stalled drain: STATUS.BLOCKED and BUSY", $sformatf("STATUS 0x%04h", status));
    ring_write(ADDRESS_COMMAND, CLEAR, refused);
    report(refused, "ring reset during a stalled drain: a clear is refused while BLOCKED");
    ring_write(ADDRESS_CHARGE, 16'h0101, refused);
    report(refused, "ring reset during a stalled drain: a shadow write is refused while BLOCKED");
    ring_read(ADDRESS_REFUSED, value);
    report(value == 16'd1, "REFUSED counts the refused shadow write", $sformatf("REFUSED %0d", value));
    stall_beat = -1;
    finish_drain("drain after ring reset");
    clear_needed_state = 1;
    wait_unblocked("after the drain ends");
    status_refused_expected = 1;
    run_command(CLEAR, "clear after BLOCKED falls");
    restore("after ring reset in drain");

    transfer_sweep();
  endtask

  // outcomes of a core reset at a command's end
  int outcome_own = 0;
  int outcome_aborted = 0;
  int outcome_wrong = 0;

  function automatic void clear_outcomes();
    outcome_own = 0;
    outcome_aborted = 0;
    outcome_wrong = 0;
  endfunction

  // Drop six unmapped particles, so that the command's own DROPPED differs from the aborted one
  task automatic preload_dropped();
    for (int n = 0; n < 3; n++) begin
      push_particle(0, make_record(63, 4096, 4096, 4096, 4196, 4096, 4096, 0));
      push_particle(1, make_record(62, 4096, 4096, 4096, 4196, 4096, 4096, 0));
    end
    wait_streams_idle();
    repeat (40) @(posedge clk);
  endtask

  // Read the status once BUSY falls and match it with the command's own outcome or the aborted one
  task automatic reset_outcome(input string label, input logic [15:0] own_status, input logic [15:0] own_bist,
                               output logic [15:0] status);
    logic [15:0] dropped, bist;
    wait_not_busy(label, status);
    ring_read(ADDRESS_DROPPED, dropped);
    ring_read(ADDRESS_BIST, bist);
    if (status === own_status && dropped === 16'd6 && bist === own_bist) begin
      outcome_own++;
    end else if (status === 16'h0024 && dropped === 16'd0 && bist === 16'h0000) begin
      outcome_aborted++;
    end else begin
      outcome_wrong++;
      report(0, label, $sformatf("STATUS 0x%04h DROPPED %0d BIST_RESULT 0x%04h, neither its own 0x%04h, 6, 0x%04h nor aborted 0x0024, 0, 0x0000",
                                 status, dropped, bist, own_status, own_bist));
    end
  endtask

  // Resets at each cycle of an apply handshake.
  task automatic transfer_sweep();
    logic [15:0] status;
    bit refused;
    longint data_cycle;
    int transfer_cycles;
    int step;
    logic [6:0] map [4];

    progress("resets: calibrating the apply handshake");
    @(posedge ring_clk);
    command_write(APPLY, refused, 1);
    data_cycle = ring_data_cycle;
    for (int n = 0; n < 100; n++) begin
      ring_read(ADDRESS_STATUS, status);
      if (!status[0]) break;
    end
    transfer_cycles = int'(cycle - data_cycle);
    progress($sformatf("resets: an apply is open for about %0d clk cycles after its data flit", transfer_cycles));

    // Step one clk cycle through the handshake itself and four through the status polls behind it.
    clear_outcomes();
    step = 1;
    for (int offset = -8; offset <= transfer_cycles; offset += step) begin
      if (offset >= 64) step = 4;
      start_traffic(2);
      preload_dropped();
      @(posedge ring_clk);
      begin
        longint target;
        target = cycle + $rtoi(30.0 / period_ns) + offset;
        fork
          command_write(APPLY, refused, 1);
          begin
            while (cycle < target) @(posedge clk);
            core_reset(16);
          end
        join
      end
      reset_outcome($sformatf("core reset at offset %0d of an apply", offset), 16'h0000, 16'h0000, status);
      if (status[6] || status[0]) fail($sformatf("core reset at offset %0d of an apply: STATUS 0x%04h", offset, status));
      flush_streams();
      wait_streams_idle();
      no_accept = 0;
      restore($sformatf("core reset at offset %0d", offset), 0);
    end
    report(outcome_wrong == 0 && outcome_own > 0 && outcome_aborted > 0,
           "core reset at each cycle of an apply handshake leaves the apply's own status or the aborted one",
           $sformatf("%0d own, %0d aborted, %0d neither", outcome_own, outcome_aborted, outcome_wrong));

    drain_end_sweep();
    bist_end_sweep();

    for (int offset = 0; offset <= 10; offset++) begin
      @(posedge ring_clk);
      fork
        ring_send(16'h0000, ADDRESS_COMMAND, APPLY, 3, 1);
        begin
          repeat (offset) @(posedge ring_clk);
          ring_reset(8);
        end
      join
      wait_unblocked($sformatf("ring reset at ring cycle %0d of an apply", offset));
      read_all_registers($sformatf("ring reset at ring cycle %0d of an apply", offset), 1);
      restore($sformatf("ring reset at offset %0d", offset));
    end
    report(1, "ring reset at each ring cycle of an apply handshake recovers");

    for (int offset = 0; offset <= 10; offset += 2) begin
      @(posedge ring_clk);
      fork
        ring_send(16'h0000, ADDRESS_COMMAND, APPLY, 3, 1);
        begin
          repeat (offset) @(posedge ring_clk);
          fork
            core_reset(16);
            ring_reset(8);
          join
        end
      join
      wait_unblocked($sformatf("both resets at ring cycle %0d of an apply", offset));
      no_accept = 0;
      restore($sformatf("both resets at offset %0d", offset));
    end
    report(1, "both resets at each other ring cycle of an apply handshake recover");

    progress("resets: final traffic and drain after the sweep");
    start_traffic(300);
    wait_streams_idle();
    run_command(DRAIN, "after reset sweep");
  endtask

  // Stall the last beat of a drain, release it, and start a core reset a set number of cycles after it moves.
  task automatic drain_end_sweep();
    logic [15:0] status;
    bit refused;

    progress("resets: core reset at each cycle around the last beat of a drain");
    clear_outcomes();
    // Keep this loop rolled, as its body expands every call inline.
    /*verilator unroll_disable*/
    for (int offset = -6; offset <= 34; offset++) begin
      string label;
      int distance;
      preload_dropped();
      stall_beat = BEATS - 1;
      arm_drain(0);
      last_beat_cycle = -1;
      command_write(DRAIN, refused);
      wait (beat_index == BEATS - 1 && cur_valid);

      // Raise cur_ready after edge 8, so that the last beat moves at edge 10
      fork
        begin
          repeat (8) @(posedge clk);
          #(drive_delay / 2) stall_beat = -1;
        end
        begin
          repeat (9 + offset) @(posedge clk);
          core_reset(16);
        end
      join
      distance = (last_beat_cycle >= 0) ? int'(reset_fall_cycle - last_beat_cycle) : offset;
      if (distance < 0) label = $sformatf("core reset %0d cycles before the last beat of a drain", -distance);
      else label = $sformatf("core reset %0d cycles after the last beat of a drain", distance);
      reset_outcome(label, 16'h0020, 16'h0000, status);
      restore(label, 0);
    end
    report(outcome_wrong == 0 && outcome_own > 0 && outcome_aborted > 0,
           "core reset at each cycle around the end of a drain leaves the drain's own status or the aborted one",
           $sformatf("%0d own, %0d aborted, %0d neither", outcome_own, outcome_aborted, outcome_wrong));
  endtask

  // Find where a BIST's outcome under a core reset turns from aborted to its own, then step one cycle at a time around it.
  task automatic bist_end_sweep();
    logic [15:0] status;
    bit refused;
    longint data_cycle;
    int low, high, offset, last;
    bit searching;

    progress("resets: calibrating the length of a BIST");
    preload_dropped();
    @(posedge ring_clk);
    command_write(BIST, refused, 1);
    data_cycle = ring_data_cycle;
    wait_not_busy("BIST calibration", status);
    high = int'(cycle - data_cycle) + 60;
    clear_needed_state = 1;
    grid_valid = 0;
    restore("after BIST calibration", 0);
    progress($sformatf("resets: a BIST is open for about %0d clk cycles after its data flit", high - 60));

    clear_outcomes();
    low = 0;
    searching = 1;
    last = 0;
    offset = 0;
    // Keep this loop rolled, as its body expands every call inline.
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 100; trial++) begin
      if (searching && high - low <= 1) begin
        searching = 0;
        offset = high - 6;
        last = high + 34;
        progress($sformatf("resets: a core reset at %0d cycles after the BIST's data flit is the first not aborted", high));
      end
      if (searching) offset = (low + high) / 2;
      else if (offset > last) break;
      preload_dropped();
      @(posedge ring_clk);
      begin
        longint target;
        target = cycle + $rtoi(30.0 / period_ns) + offset;
        fork
          command_write(BIST, refused, 1);
          begin
            while (cycle < target) @(posedge clk);
            core_reset(16);
          end
        join
      end
      reset_outcome($sformatf("core reset at offset %0d of a BIST", offset), 16'h0020, 16'h8000, status);
      restore($sformatf("core reset at offset %0d of a BIST", offset), 0);
      if (!searching) offset++;
      else if (status[2]) low = offset;
      else high = offset;
    end
    report(!searching && offset > last && outcome_wrong == 0 && outcome_own > 0 && outcome_aborted > 0,
           "core reset at each cycle around the end of a BIST leaves the BIST's own status or the aborted one",
           $sformatf("%0d own, %0d aborted, %0d neither", outcome_own, outcome_aborted, outcome_wrong));
  endtask

  // Read every register and compare with the mirrors and reset values.
  task automatic read_all_body(input string label, input bit after_reset);
    logic [15:0] value;
    int errors;
    string detail;
    errors = 0;
    detail = "";
    for (int address = 0; address < 16; address++) begin
      logic [15:0] expected;
      logic [15:0] mask;
      mask = 16'hFFFF;
      case (address)
        ADDRESS_ID: expected = 16'hCD01;
        1, 2, 3, 4: expected = shadow_charge[address - ADDRESS_CHARGE];
        5, 6, 7, 8: begin
          expected = {9'b0, shadow_map[address - ADDRESS_TILE]};
          mask = 16'h007F;
        end
        ADDRESS_STATUS: begin
          expected = 16'h0000;
          mask = after_reset ? 16'hFFBE : 16'h0000;
        end
        ADDRESS_DROPPED, ADDRESS_BIST: begin
          expected = 16'h0000;
          mask = after_reset ? 16'hFFFF : 16'h0000;
        end
        ADDRESS_REFUSED: expected = 16'(refused_expected);
        default: expected = 16'h0000;
      endcase
      ring_read(address, value);
      if ((value & mask) !== (expected & mask)) begin
        errors++;
        detail = {detail, $sformatf(" 0x%02h read 0x%04h expected 0x%04h;", address, value, expected)};
      end
    end
    report(errors == 0, {label, ": readback of every register"}, detail);
  endtask

  // ring
  int refused_codes [4] = '{0, 5, 7, 16'hFFFF};

  // frame kinds for back-to-back pairs
  localparam int PAIR_KINDS = 7;
  logic [15:0] pair_flits [PAIR_KINDS][4] = '{
    '{16'h0000, 16'h000E, 16'hABCD, 16'h0000},
    '{16'h4000, 16'h0001, 16'h0BAD, 16'h0000},
    '{16'h0004, 16'h0002, 16'hBEEF, 16'h0000},
    '{16'h4003, 16'h0001, 16'h7E57, 16'h0000},
    '{16'hC000, 16'h0002, 16'hDA9A, 16'h0000},
    '{16'h4000, 16'h0001, 16'h0BAD, 16'h0BAE},
    '{16'h4000, 16'h0001, 16'h0000, 16'h0000}};
  int pair_lengths [PAIR_KINDS] = '{3, 3, 3, 3, 3, 4, 2};
  logic [47:0] pair_responses [PAIR_KINDS] = '{
    48'hABCD_000E_8000, 48'h5555_0001_C000, 48'hBEEF_0002_0003, 48'h7E57_0001_4002, 48'hDA9A_0002_C000, 48'h0, 48'h0};
  string pair_names [PAIR_KINDS] = '{"own write", "own read", "write for a later node", "read for a later node",
                                     "read response", "four-flit own read", "two-flit own read"};

  // Drive two frames straight onto ring_in with gap idle cycles between them, then compare every frame that leaves.
  task automatic ring_pair(input int first, input int second, input int gap, output bit ok, output string detail);
    int kinds [2];
    logic [47:0] expected [$];
    kinds = '{first, second};
    for (int f = 0; f < 2; f++) if (pair_lengths[kinds[f]] == 3) expected.push_back(pair_responses[kinds[f]]);
    ring_flush();
    @(posedge ring_clk);
    for (int f = 0; f < 2; f++) begin
      for (int n = 0; n < pair_lengths[kinds[f]]; n++) begin
        #1;
        ring_in_valid = 1'b1;
        ring_in_data = pair_flits[kinds[f]][n];
        @(posedge ring_clk);
      end
      #1;
      ring_in_valid = 1'b0;
      ring_in_data = 16'h0;
      repeat (gap) @(posedge ring_clk);
    end
    repeat (12) @(posedge ring_clk);

    ok = (ring_frames.size() == expected.size());
    detail = "";
    foreach (expected[n]) begin
      logic [63:0] frame;
      frame = (n < ring_frames.size()) ? ring_frames[n] : 64'h0;
      if (frame[47:0] != expected[n]) ok = 0;
      detail = {detail, $sformatf(" %04h %04h %04h (expected %04h %04h %04h)", frame[15:0], frame[31:16], frame[47:32],
                                  expected[n][15:0], expected[n][31:16], expected[n][47:32])};
    end
    if (ring_frames.size() != expected.size())
      detail = {detail, $sformatf(" %0d frames left, expected %0d", ring_frames.size(), expected.size())};
    ring_flush();
  endtask
  logic [15:0] passing_headers [6] = '{16'h8001, 16'h80FF, 16'hA07F, 16'hC080, 16'hE0AA, 16'hC000};
  logic [15:0] reserved_headers [5] = '{16'h8405, 16'hDF00, 16'hB100, 16'h1F02, 16'h4A01};

  task automatic test_ring();
    logic [15:0] value, status;
    bit refused;
    logic [63:0] flits;
    bit got;
    logic [6:0] map [4];
    logic signed [15:0] charge [4];
    int refused_count;

    progress("ring: reset values");
    ring_reset(8);
    wait_unblocked("ring reset");
    read_all_registers("ring reset values", 1);

    progress("ring: back-to-back writes and readback");
    begin
      int addresses [$];
      logic [15:0] values [$];
      int count;
      logic [31:0] mask;
      for (int address = 1; address <= 8; address++) begin
        addresses.push_back(address);
        values.push_back(16'(16'hA5C3 ^ (address * 16'h1111)));
      end
      ring_write_burst(addresses, values, count, mask);
      report(count == 0, "back-to-back shadow writes with one idle cycle all taken");
    end
    read_all_registers("back-to-back writes");
    ring_write(ADDRESS_ID, 16'h1234, refused);
    ring_write(ADDRESS_STATUS, 16'hFFFF, refused);
    ring_write(16'h0020, 16'hFFFF, refused);
    report(!refused, "write to an unlisted address is answered normally");
    ring_read(16'h0020, value);
    report(value == 0, "unlisted address reads zero");
    ring_read(ADDRESS_COMMAND, value);
    report(value == 0, "COMMAND reads zero");
    read_all_registers("after writes to read-only and unlisted addresses");

    progress("ring: unknown command codes");
    foreach (refused_codes[n]) begin
      command_write(refused_codes[n], refused);
      report(refused, $sformatf("command code %0d refused with header bit 13", refused_codes[n]));
      ring_read(ADDRESS_STATUS, status);
      report(status[1] && !status[0], $sformatf("command code %0d sets STATUS.REFUSED and opens nothing", refused_codes[n]),
             $sformatf("STATUS 0x%04h", status));
    end
    default_map(map);
    configure(default_charge, map);
    apply_config("apply after refused codes");
    ring_read(ADDRESS_STATUS, status);
    report(!status[1], "STATUS.REFUSED cleared by the next accepted command", $sformatf("STATUS 0x%04h", status));

    progress("ring: requests for other nodes and responses pass through");
    for (int hops = 1; hops <= 3; hops++) begin
      ring_send(16'(hops) | 16'h0000, ADDRESS_CHARGE, 16'h7777);
      ring_wait_frame(flits, got);
      report(got && flits[15:0] == 16'(hops - 1) && flits[31:16] == ADDRESS_CHARGE && flits[47:32] == 16'h7777,
             $sformatf("write request with hops %0d passes with hops %0d", hops, hops - 1), $sformatf("%04h %04h %04h", flits[15:0], flits[31:16], flits[47:32]));
    end
    ring_send(16'h4002, ADDRESS_ID, 16'h0000);
    ring_wait_frame(flits, got);
    report(got && flits[15:0] == 16'h4001 && flits[47:32] == 16'h0000, "read request with hops 2 passes with hops 1");
    ring_send(16'h8000, ADDRESS_CHARGE, 16'h5555);
    ring_wait_frame(flits, got);
    report(got && flits[15:0] == 16'h8000 && flits[47:32] == 16'h5555, "write response passes unchanged");
    ring_send(16'hE000, ADDRESS_ID, 16'h3333);
    ring_wait_frame(flits, got);
    report(got && flits[15:0] == 16'hE000 && flits[47:32] == 16'h3333, "read response with refused bit passes unchanged");
    foreach (passing_headers[n]) begin
      ring_send(passing_headers[n], ADDRESS_STATUS, 16'h0F0F);
      ring_wait_frame(flits, got);
      report(got && flits[15:0] == passing_headers[n] && flits[31:16] == ADDRESS_STATUS && flits[47:32] == 16'h0F0F,
             $sformatf("response with header 0x%04h passes unchanged", passing_headers[n]),
             $sformatf("%04h %04h %04h", flits[15:0], flits[31:16], flits[47:32]));
    end

    // Check that reserved bits 12:8 pass unchanged on responses and on requests for later nodes
    progress("ring: reserved header bits 12:8 on passing frames");
    foreach (reserved_headers[n]) begin
      logic [15:0] expected;
      expected = reserved_headers[n];
      if (!expected[15]) expected[7:0] = expected[7:0] - 8'd1;
      ring_send(reserved_headers[n], ADDRESS_CHARGE + 1, 16'h2D2D);
      ring_wait_frame(flits, got);
      report(got && flits[15:0] == expected && flits[31:16] == ADDRESS_CHARGE + 1 && flits[47:32] == 16'h2D2D,
             $sformatf("header 0x%04h passes as 0x%04h with bits 12:8 unchanged", reserved_headers[n], expected),
             $sformatf("%04h %04h %04h", flits[15:0], flits[31:16], flits[47:32]));
    end
    ring_read(ADDRESS_CHARGE, value);
    report(value == shadow_charge[0], "passing frames leave the registers alone");

    progress("ring: frames of the wrong length");
    ring_send(16'h0000, ADDRESS_CHARGE + 1, 16'h0BAD, 2);
    repeat (10) @(posedge ring_clk);
    report(ring_frames.size() == 0, "a two-flit frame gets no response");
    ring_flush();
    ring_send(16'h0000, ADDRESS_CHARGE + 2, 16'h0DAD, 6, 0, 16'h0000);
    repeat (12) @(posedge ring_clk);
    progress($sformatf("ring: a six-flit frame gave %0d response frames", ring_frames.size()));
    ring_flush();
    ring_read(ADDRESS_CHARGE + 2, value);
    if (value == 16'h0DAD) shadow_charge[2] = value;
    ring_read(ADDRESS_CHARGE + 1, value);
    report(value == shadow_charge[1], "a two-flit frame writes nothing", $sformatf("CHARGE1 0x%04h", value));
    read_all_registers("after frames of the wrong length");

    progress("ring: every pair of frame kinds back to back, with one and with two idle cycles between them");
    write_shadow(ADDRESS_CHARGE, 16'h5555);
    write_shadow(ADDRESS_CHARGE + 1, 16'h6666);
    begin
      int wrong [3];
      wrong = '{0, 0, 0};
      // Keep this loop rolled, as its body expands every call inline.
      /*verilator unroll_disable*/
      for (int index = 0; index < 2 * PAIR_KINDS * PAIR_KINDS; index++) begin
        int gap, first, second;
        bit ok;
        string detail;
        gap = 1 + index / (PAIR_KINDS * PAIR_KINDS);
        first = (index / PAIR_KINDS) % PAIR_KINDS;
        second = index % PAIR_KINDS;
        ring_pair(first, second, gap, ok, detail);
        if (!ok) begin
          wrong[gap]++;
          $display("  %s then %s, %0d idle: left as%s", pair_names[first], pair_names[second], gap, detail);
        end
      end
      report(wrong[1] == 0, "ring: both frames of every back-to-back pair leave correctly with one idle cycle between them",
             $sformatf("%0d of %0d pairs wrong", wrong[1], PAIR_KINDS * PAIR_KINDS));
      report(wrong[2] == 0, "ring: both frames of every back-to-back pair leave correctly with two idle cycles between them",
             $sformatf("%0d of %0d pairs wrong", wrong[2], PAIR_KINDS * PAIR_KINDS));
    end
    read_all_registers("after back-to-back pairs");

    progress("ring: R7 ring reset released at each flit of a frame");
    for (int offset = -3; offset <= 5; offset++) begin
      logic [15:0] first_value, second_value;
      bit first_answered, second_answered;
      fork
        begin
          @(posedge ring_clk);
          #1 ring_rst_n = 1'b0;
          ring_monitor = 0;
          repeat (8) @(posedge ring_clk);
          #1 ring_rst_n = 1'b1;
          ring_flush();
          ring_monitor = 1;
        end
        begin
          // The header of frame one is sampled offset cycles after the first cycle out of reset.
          repeat (9 + offset) @(posedge ring_clk);
          ring_send(16'h0000, ADDRESS_CHARGE + 1, 16'h0003, 3, 1);
          ring_send(16'h0000, ADDRESS_CHARGE + 2, 16'h2222);
        end
      join
      for (int s = 0; s < 4; s++) begin
        shadow_charge[s] = 0;
        shadow_map[s] = 0;
      end
      refused_expected = 0;
      status_refused_expected = 0;
      repeat (10) @(posedge ring_clk);
      first_answered = 0;
      second_answered = 0;
      while (ring_frames.size() > 0) begin
        logic [63:0] frame;
        frame = ring_frames.pop_front();
        void'(ring_lengths.pop_front());
        if (frame[31:16] == ADDRESS_CHARGE + 1) first_answered = 1;
        if (frame[31:16] == ADDRESS_CHARGE + 2) second_answered = 1;
      end
      ring_read(ADDRESS_CHARGE + 1, first_value);
      ring_read(ADDRESS_CHARGE + 2, second_value);
      shadow_charge[1] = first_value;
      shadow_charge[2] = second_value;
      report(first_value == (first_answered ? 16'h0003 : 16'h0000) && second_value == (second_answered ? 16'h2222 : 16'h0000),
             $sformatf("R7 frame %0d cycles after release: each frame acted on whole or not at all", offset),
             $sformatf("CHARGE1 0x%04h answered %0d, CHARGE2 0x%04h answered %0d", first_value, first_answered, second_value, second_answered));
      if (offset == 0) report(!first_answered, "R7 a frame in the first cycle after release is discarded");
      if (offset >= 0) report(second_answered, $sformatf("R7 frame %0d cycles after release: the next whole frame is taken", offset));
      if (offset >= 4) report(first_answered, $sformatf("R7 frame %0d cycles after release is taken", offset));
      read_all_registers($sformatf("R7 frame %0d cycles after release", offset), 1);
    end
    wait_unblocked("after R7");

    progress("ring: R8 back-to-back writes during an apply under full traffic");
    default_map(map);
    configure(default_charge, map);
    apply_config("before R8");
    charge = default_charge;
    charge[3] = 16'sd7777;
    write_shadow(ADDRESS_CHARGE + 3, charge[3]);
        for (int n = 0; n < 600; n++) begin
      int slot;
      slot = n % 4;
      push_particle(0, random_move(slot, random_range(0, 14), random_range(0, 6), random_range(0, 6), 600, random_range(0, 2)));
      push_particle(1, random_move((slot + 2) % 4, random_range(0, 14), random_range(0, 6), random_range(0, 6), 600, random_range(0, 2)));
    end
    repeat (100) @(posedge clk);
    pending_charge = shadow_charge;
    pending_map = shadow_map;
    begin
      int addresses [$];
      logic [15:0] values [$];
      logic [31:0] refused_mask;
      addresses.push_back(ADDRESS_COMMAND);
      values.push_back(APPLY);
      for (int n = 0; n < 6; n++) begin
        addresses.push_back(ADDRESS_CHARGE + (n % 3));
        values.push_back(16'(1000 + n));
      end
      ring_write_burst(addresses, values, refused_count, refused_mask);
      report(!refused_mask[0], "R8 apply under full traffic accepted");
      refused_count = $countones(refused_mask[6:1]);
      progress($sformatf("R8: refused pattern of the six writes behind the apply %b", refused_mask[6:1]));
    end
    core_charge = pending_charge;
    core_map = pending_map;
    wait_not_busy("R8 apply", status);
    ring_read(ADDRESS_REFUSED, value);
    refused_expected += refused_count;
    report(refused_count > 0 && value == 16'(refused_expected), "R8 shadow writes during an open apply refused and counted in REFUSED",
           $sformatf("%0d refused, REFUSED %0d", refused_count, value));
    read_all_registers("R8 readback");
    wait_streams_idle();
        // Keep this loop rolled, as its body expands every call inline.
    /*verilator unroll_disable*/
    for (int n = 0; n < 40; n++) push_particle(n % 2, random_move(n % 4, random_range(0, 14), 3, 3, 600, n % 4));
    wait_streams_idle();
    arm_drain();
    run_command(DRAIN, "R8 apply copies the values from before the refused writes");
    for (int s = 0; s < 3; s++) write_shadow(ADDRESS_CHARGE + s, default_charge[s]);
    write_shadow(ADDRESS_CHARGE + 3, default_charge[3]);
    progress("ring: a shadow write during a stalled drain is taken and waits for the next apply");
    stall_beat = 100;
    arm_drain();
    command_write(DRAIN, refused);
    wait (beat_index == 100);
    ring_write(ADDRESS_CHARGE + 3, 16'h1357, refused);
    report(!refused, "shadow write during a drain accepted");
    ring_write(ADDRESS_COMMAND, APPLY, refused);
    report(refused, "apply during a drain refused");
    status_refused_expected = 1;
    stall_beat = -1;
    wait_not_busy("stalled drain", status);
    finish_drain("ring stalled drain");
    clear_needed_state = 1;
    check_status("after refused apply");
    write_shadow(ADDRESS_CHARGE + 3, default_charge[3]);
    apply_config("ring restore");
    clear_grid("ring clear");
  endtask

  // drain with seams
  task automatic test_drain_seams();
    logic signed [15:0] charge [4];
    logic [6:0] map [4];
    int errors [5];
    int checked [5];
    longint unit;
    logic [15:0] status, value;
    bit refused;
    int stall_points [7] = '{5, 294, 462, 630, 966, 1100, 1349};

    progress("drain_seams: one move per axis through the centre of every own cell of every tile");
    charge = '{16'sd2048, 16'sd2048, 16'sd2048, 16'sd2048};
    default_map(map);
    configure(charge, map);
    apply_config("unit charges");
    for (int index = 0; index < 4 * 735; index++) begin
      int p, cx, cy, cz;
      p = index / 735;
      cx = (index % 15) * 2048 + 1024;
      cy = ((index / 15) % 7) * 2048 + 1024;
      cz = ((index / 105) % 7) * 2048 + 1024;
      tile_lists[p].push_back(make_record(global_tile[p], cx - 512, cy, cz, cx + 512, cy, cz, 0));
      tile_lists[p].push_back(make_record(global_tile[p], cx, cy - 512, cz, cx, cy + 512, cz, 1));
      tile_lists[p].push_back(make_record(global_tile[p], cx, cy, cz - 512, cx, cy, cz + 512, 2));
    end
    void'(schedule_conflict_free());
    wait_streams_idle();
    run_command(DRAIN, "uniform cells");
    // Every cell adds 64 x (512 + 512) to each of its four nodes; a node gets that once per adjacent cell.
    unit = 65536;
    errors = '{0, 0, 0, 0, 0};
    checked = '{0, 0, 0, 0, 0};
    for (int node = 0; node < 3 * 16 * 15 * 15; node++) begin
      longint expected;
      int index [3];
      int kind, c, i, y, z;
      c = node / 3600;
      i = (node / 225) % 16;
      y = (node / 15) % 15;
      z = node % 15;
      index = '{i, y, z};
      expected = unit;
      for (int axis = 0; axis < 3; axis++) begin
        int last;
        last = (axis == 0) ? 15 : 14;
        if (axis == c) begin
          if (index[axis] == last) expected = 0;
        end else if (index[axis] != 0 && index[axis] != last) begin
          expected = expected * 2;
        end
      end
      kind = 0;
      if ((y == 7) != (z == 7)) kind = (y == 7) ? 1 : 2;
      if (y == 7 && z == 7) kind = 3;
      if (i == 0 || i == 15 || y == 0 || y == 14 || z == 0 || z == 14) kind = 4;
      checked[kind]++;
      if (longint'(block_drained(c, i, y, z)) != expected) begin
        errors[kind]++;
        if (errors[kind] <= 3) $display("  %s node (%0d, %0d, %0d): drained %0d, expected %0d",
                                        (c == 0) ? "Jx" : (c == 1) ? "Jy" : "Jz", i, y, z, block_drained(c, i, y, z), expected);
      end
    end
    report(errors[0] == 0, "R6 inner nodes drain to 4 units", $sformatf("%0d of %0d nodes wrong", errors[0], checked[0]));
    report(errors[1] == 0, "R6 y faces 0|1 and 2|3: 2 units from each tile sum to 4", $sformatf("%0d of %0d nodes wrong", errors[1], checked[1]));
    report(errors[2] == 0, "R6 z faces 0|2 and 1|3: 2 units from each tile sum to 4", $sformatf("%0d of %0d nodes wrong", errors[2], checked[2]));
    report(errors[3] == 0, "R6 shared line: 1 unit from each of four tiles sums to 4", $sformatf("%0d of %0d nodes wrong", errors[3], checked[3]));
    report(errors[4] == 0, "R6 outer faces of the block keep their own share", $sformatf("%0d of %0d nodes wrong", errors[4], checked[4]));

    progress("drain_seams: R9 clear and BIST sent while the drain is stalled in each phase");
    arm_drain();
    stall_beat = 0;
    command_write(DRAIN, refused);
    report(!refused, "second drain of the same grid accepted");
    repeat (3) @(posedge ring_clk);
    command_write(CLEAR, refused);
    report(refused, "R9 clear before the first beat refused");
    foreach (stall_points[n]) begin
      stall_beat = stall_points[n];
      wait (beat_index == stall_points[n]);
      repeat (30) @(posedge clk);
      command_write(CLEAR, refused);
      report(refused, $sformatf("R9 clear at beat %0d (tile %0d) refused", stall_points[n], beat_tile[stall_points[n]]));
      command_write(BIST, refused);
      report(refused, $sformatf("R9 BIST at beat %0d refused", stall_points[n]));
      ring_read(ADDRESS_STATUS, status);
      report(status[1] && status[0], $sformatf("R9 STATUS.REFUSED and BUSY at beat %0d", stall_points[n]), $sformatf("STATUS 0x%04h", status));
    end
    stall_beat = -1;
    wait_not_busy("R9 drain", status);
    finish_drain("R9 drain continues intact");
    ring_read(ADDRESS_BIST, value);
    report(value == 16'h0000, "R9 no BIST ran during the drain", $sformatf("BIST_RESULT 0x%04h", value));
    check_status("after R9 drain");
    clear_grid("drain_seams clear");
    charge = default_charge;
    configure(charge, map);
    apply_config("default charges");
  endtask

  // BIST
  task automatic test_bist();
    logic [15:0] value;
    longint earlier;
    ring_read(ADDRESS_BIST, value);
    report(value == 16'h0000, "BIST_RESULT reads zero before any BIST");
    start_traffic(200);
    wait_streams_idle();
    for (int round = 0; round < 2; round++) begin
      run_command(BIST, $sformatf("BIST %0d", round + 1));
      ring_read(ADDRESS_BIST, value);
      report(value[15] && value[4:0] == 0, $sformatf("BIST %0d on all 52 macros: result valid, no partition or seam buffer fails", round + 1),
             $sformatf("BIST_RESULT 0x%04h", value));
      if (round == 0) bist_background();
      start_traffic(50);
      earlier = accepted_total;
      no_accept = 1;
      no_accept_reason = "clear-needed after BIST";
      repeat (300) @(posedge clk);
      report(accepted_total == earlier, $sformatf("after BIST %0d particles are held off until a clear", round + 1));
      no_accept = 0;
      run_command(CLEAR, $sformatf("mandatory clear after BIST %0d", round + 1));
      wait_streams_idle();
      start_traffic(300);
      wait_streams_idle();
      run_command(DRAIN, $sformatf("traffic after BIST %0d", round + 1));
      clear_grid("bist clear");
    end
    bist_reset();
    bist_cut();
  endtask

  // Drain the grid that a finished BIST leaves, before the mandatory clear
  task automatic bist_background();
    progress("bist: drain before the clear, over banks that held traffic before the BIST");
    run_command(DRAIN, "drain after BIST 1");
    // March C- ends with w0 and r0, so every word of every macro holds the zero background.
    report(nonzero_beats == 0, "BIST leaves every bank at the zero background of March C-",
           $sformatf("%0d of 1350 beats not zero", nonzero_beats));
  endtask

  // Reset the core halfway through a BIST, which must leave nothing of the test behind.
  task automatic bist_reset();
    bit refused;
    logic [15:0] status;
    progress("bist: core reset in the middle of a BIST");
    command_write(BIST, refused);
    report(!refused, "BIST before a core reset accepted");
    repeat (600) @(posedge clk);
    core_reset(16);
    wait_not_busy("BIST cut by a core reset", status);
    report(status[2] == 1'b1, "core reset during a BIST: STATUS.ABORTED", $sformatf("STATUS 0x%04h", status));
    restore("after a BIST cut by a core reset", 0);
    start_traffic(300);
    wait_streams_idle();
    run_command(DRAIN, "traffic after a BIST cut by a core reset");
    clear_grid("bist clear after reset");
  endtask

  // Cut a BIST in its descending elements and drain what the banks kept through the reset
  task automatic bist_cut();
    bit refused;
    logic [15:0] status;
    int differing, ones, others;
    progress("bist: core reset in the second half of a BIST, then a drain before the clear");
    command_write(BIST, refused);
    report(!refused, "BIST before a later core reset accepted");
    repeat (BIST_CUT_CYCLES) @(posedge clk);
    core_reset(16);
    wait_not_busy("BIST cut late by a core reset", status);
    report(status[2] == 1'b1, "late core reset during a BIST: STATUS.ABORTED", $sformatf("STATUS 0x%04h", status));
    run_command(DRAIN, "drain after a BIST cut late");

    // Compare the lines that no seam touches, since every partition runs the same March from one start
    differing = 0;
    ones = 0;
    others = 0;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < 16; i++)
        for (int j = 1; j < 7; j++)
          for (int k = 1; k < 7; k++) begin
            if (drained[0][c][i][j][k] == '1) ones++;
            else if (drained[0][c][i][j][k] != '0) others++;
            for (int p = 1; p < 4; p++) if (drained[p][c][i][j][k] !== drained[0][c][i][j][k]) differing++;
          end
    progress($sformatf("bist: the cut left %0d of 1728 currents of partition 0 at all ones", ones));
    report(ones > 0 && others == 0, "a BIST cut by a core reset leaves only the two March backgrounds, ones still in place",
           $sformatf("%0d at all ones, %0d at neither background", ones, others));
    report(differing == 0, "a BIST cut by a core reset leaves the same pattern in all four partitions",
           $sformatf("%0d currents differ from partition 0", differing));
    restore("after a BIST cut late by a core reset", 0);
  endtask

  // conflict cases
  task automatic measure_rate(input string figure, input string label, output real rate);
    longint start;
    wait (accepted_total > 0);
    start = cycle + 100;
    window_start = start;
    window_end = start + 2000;
    window_count = 0;
    wait (cycle >= window_end);
    rate = window_count * 1000.0 / 2000.0;
    $display("FIGURE %s %0d", figure, $rtoi(rate));
    progress($sformatf("%s: %0.1f particles per kcycle (conflict case)", label, rate));
  endtask

  task automatic test_conflict();
    real rate;
    cur_ready_mode = 1;
    progress("conflict: random tiles on both streams");
        for (int n = 0; n < 2600; n++) begin
      push_particle(0, random_move(random_range(0, 3), random_range(0, 14), random_range(0, 6), random_range(0, 6), 1000));
      push_particle(1, random_move(random_range(0, 3), random_range(0, 14), random_range(0, 6), random_range(0, 6), 1000));
    end
    measure_rate("conflict_random_per_kcycle", "R3 random tiles", rate);
    report(rate > 0, "R3 random tiles rate printed as a conflict case", $sformatf("%0.1f", rate));
    wait_streams_idle();
    run_command(DRAIN, "random tiles");
    clear_grid("random tiles clear");
    progress("conflict: both streams on one tile, sorted by cell");
            for (int n = 0; n < 700; n++) begin
      push_particle(0, random_move(1, (n / 8) % 15, (n / 120) % 7, 3, 600));
      push_particle(1, random_move(1, (n / 8) % 15, (n / 120) % 7, 4, 600));
    end
    window_stream = '{0, 0};
    measure_rate("conflict_single_per_kcycle", "R3 single tile", rate);
    report(rate > 0, "R3 single-tile rate printed as a conflict case", $sformatf("%0.1f", rate));
    report(window_stream[0] - window_stream[1] <= 2 && window_stream[1] - window_stream[0] <= 2,
           "round robin shares one partition evenly between the streams",
           $sformatf("%0d and %0d in the window", window_stream[0], window_stream[1]));
    wait_streams_idle();
    run_command(DRAIN, "single tile");
    clear_grid("single tile clear");
    cur_ready_mode = 0;
  endtask

  // commands at each offset after an isolated particle
  task automatic offset_sweep(input int code, input string name);
    bit covered [21];
    bit refused;
    logic [15:0] status;
    int calibration;
    int trials;
    logic [127:0] records [$];
    int owners [$];
    int offsets [$];
    int missing;

    calibration = -1000;
    trials = 0;
    covered = '{default: 0};
    for (int attempt = 0; attempt < 40; attempt++) begin
      int target, p, m;
      logic [127:0] record;
      longint c0, predicted, accept_at, accepted, data_cycle;
      target = -1;
      for (int d = 0; d < 21; d++) if (!covered[(d + attempt) % 21] && target < 0) target = (d + attempt) % 21;
      if (target < 0) break;
      p = trials % 4;
      m = trials / 4;
      record = random_move(p, 2 * (m % 5) + 2, 1 + 2 * ((m / 5) % 3), 1 + 2 * ((m / 15) % 3), 900, 0);
      if (code == APPLY) write_shadow(ADDRESS_CHARGE, (trials % 2) ? 16'sd14000 : -16'sd11000);
      // Count the clk edges up to the data flit, three ring edges from now.
      @(posedge ring_clk);
      c0 = cycle;
      predicted = c0 + longint'($floor(($realtime + 30.0 - clock_low_ns) / period_ns)) -
                  longint'($floor(($realtime - clock_low_ns) / period_ns));
      accept_at = (calibration < -100) ? predicted - 40 : predicted + calibration - 1 - target;
      push_particle(0, record, accept_at - 1);
      if (code == DRAIN) arm_drain();
      if (code == APPLY) begin
        pending_charge = shadow_charge;
        pending_map = shadow_map;
      end
      pending_action = code;
      stop_cycle = -1;
      watch_from = -1;
      watch_stop = 1;
      command_write(code, refused, 1);
      data_cycle = ring_data_cycle;
      if (refused) fail({name, ": command refused"});
      wait_not_busy(name, status);
      if (code == CLEAR) clear_needed_state = 0;
      if (watch_stop) begin
        fail({name, ": ptclN_ready never fell for the command"});
        watch_stop = 0;
        boundary_action();
      end
      if (code == DRAIN) begin
        clear_needed_state = 1;
        finish_drain($sformatf("%s trial %0d", name, trials));
        clear_grid({name, " clear"});
      end
      wait_streams_idle();
      accepted = last_accept_cycle[0];
      if (calibration < -100) calibration = int'(stop_cycle - data_cycle);
      // Count the offset from the cycle in which the command stops the streams when no particle is near.
      begin
        int actual;
        actual = int'(data_cycle + calibration - accepted - 1);
        if (calibration < -100 || accepted >= stop_cycle) actual = -1;
        if (actual >= 0 && actual < 21) covered[actual] = 1;
        offsets.push_back(actual);
        records.push_back(record);
        owners.push_back(p);
      end
      if (code == DRAIN) begin
        if (offsets[$] >= 0)
          report(!record_bad(record, p), $sformatf("%s started %0d cycles after a particle: its current is in the drain", name, offsets[$]));
      end else begin
        check_status($sformatf("%s offset %0d", name, offsets[$]), 1);
      end
      trials++;
    end
    missing = 0;
    for (int d = 0; d < 21; d++) if (!covered[d]) missing++;
    report(missing == 0, $sformatf("%s at every offset 0 to 20 after a particle", name), $sformatf("%0d trials, %0d offsets missing", trials, missing));
    if (code != DRAIN) begin
      run_command(DRAIN, {name, " sweep"});
      foreach (records[n])
        report(!record_bad(records[n], owners[n]),
               (code == APPLY) ? $sformatf("%s %0d cycles after a particle keeps its charge", name, offsets[n])
                               : $sformatf("%s %0d cycles after a particle leaves nothing behind", name, offsets[n]));
      clear_grid({name, " sweep clear"});
    end
    if (code == APPLY) begin
      write_shadow(ADDRESS_CHARGE, default_charge[0]);
      apply_config("default charges");
    end
  endtask

  task automatic test_commands();
    longint earlier;
    bit refused;
    logic [15:0] status;
    offset_sweep(APPLY, "apply");
    offset_sweep(CLEAR, "clear");
    offset_sweep(DRAIN, "drain");

    progress("commands: valids held high through a drain");
    start_traffic(1500);
    repeat (200) @(posedge clk);
    arm_drain();
    command_write(DRAIN, refused);
    wait (beat_index > 0);
    no_accept = 1;
    no_accept_reason = "drain running or clear-needed";
    wait_not_busy("drain under held valids", status);
    finish_drain("drain under held valids");
    clear_needed_state = 1;
    check_status("after drain under held valids");
    earlier = accepted_total;
    repeat (200) @(posedge clk);
    report(accepted_total == earlier && stream_valid == 2'b11, "after a drain, held particles wait for a clear");
    no_accept = 0;
    run_command(CLEAR, "clear with valids high");

    progress("commands: valids held high through a BIST");
    repeat (300) @(posedge clk);
    command_write(BIST, refused);
    fork
      begin
        repeat (80) @(posedge clk);
        no_accept = 1;
        no_accept_reason = "BIST running or clear-needed";
      end
      wait_not_busy("BIST under held valids", status);
    join
    clear_needed_state = 1;
    earlier = accepted_total;
    repeat (200) @(posedge clk);
    report(accepted_total == earlier && stream_valid == 2'b11, "after a BIST, held particles wait for a clear");
    no_accept = 0;
    grid_valid = 0;
    run_command(CLEAR, "clear after BIST with valids high");

    progress("commands: valids held high through a core reset");
    repeat (300) @(posedge clk);
    core_reset(16);
    repeat (200) @(posedge clk);
    restore_held("after core reset with valids high");
    wait_streams_idle();
    run_command(DRAIN, "particles accepted after the clear");
  endtask

  task automatic restore_held(input string label);
    logic [6:0] map [4];
    logic [15:0] status;
    default_map(map);
    configure(default_charge, map);
    wait_not_busy(label, status);
    run_command(APPLY, {label, " apply in clear-needed state"});
    no_accept = 0;
    run_command(CLEAR, {label, " clear"});
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle == cycle_limit) begin
      $display("FAIL: watchdog after %0d cycles in run %s", cycle, test_name);
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
  end

  bit bench_ready = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random32());
    build_beat_table();
    model_clear();
    case (test_name)
      "workload": cycle_limit = 40000;
      "hazards": cycle_limit = 40000;
      "faces": cycle_limit = 40000;
      "limits": cycle_limit = 120000;
      "resets": cycle_limit = 1200000;
      "ring": cycle_limit = 120000;
      "drain_seams": cycle_limit = 60000;
      "bist": cycle_limit = 80000;
      "conflict": cycle_limit = 80000;
      "commands": cycle_limit = 400000;
      default: begin
        report(0, {"unknown run ", test_name});
        finish_run();
      end
    endcase
    $display("run %s, seed %0d, clk period %0.3f ns, ring_clk and scan_clk 10 ns", test_name, seed, period_ns);
    bring_up();
    bench_ready = 1;
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  // Each run has a process of its own, which keeps the generated code of each one small.
  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "hazards") begin
      test_hazards();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "faces") begin
      test_faces();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "limits") begin
      test_limits();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "drain_seams") begin
      test_drain_seams();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "bist") begin
      test_bist();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "conflict") begin
      test_conflict();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "commands") begin
      test_commands();
      finish_run();
    end
  end

endmodule
