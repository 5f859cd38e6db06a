// Particle router

module cdep_router (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          rst_next_n,
  input  wire          scan_en,
  input  wire          streams_open,
  input  wire [27:0]   tile_map,
  input  wire          ptcl0_valid,
  input  wire [127:0]  ptcl0_data,
  output wire          ptcl0_ready,
  input  wire          ptcl1_valid,
  input  wire [127:0]  ptcl1_data,
  output wire          ptcl1_ready,
  output reg  [3:0]    send_valid,
  output wire [391:0]  send_data,
  input  wire [3:0]    credit,
  input  wire [3:0]    retire,
  output reg  [1:0]    drop,
  output reg           idle
);

  localparam RECORD_BITS = 98;
  localparam ENTRY_BITS = RECORD_BITS + 3;

  wire [1:0]   stream_valid = {ptcl1_valid, ptcl0_valid};
  wire [255:0] stream_data = {ptcl1_data, ptcl0_data};
  // Drop ready at the edge before the reset acts (rst_next_n is rst_n one cycle early),
  // so that no beat moves at an edge at which the buffer resets
  reg  [1:0]   stream_ready;

  assign ptcl0_ready = stream_ready[0];
  assign ptcl1_ready = stream_ready[1];

  wire [1:0]   head_valid;
  wire [1:0]   head_mapped;
  wire [3:0]   head_target;
  wire [195:0] head_record;
  wire [1:0]   pop;
  wire [1:0]   buffer_empty;
  wire [3:0]   grant_stream0;
  wire [3:0]   grant_stream1;

  // Two-entry input buffer per stream, looked up on entry
  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : stream_gen
      wire [127:0] in_data = stream_data[128*s +: 128];
      wire [5:0]   in_tile = in_data[101:96];
      wire         push = stream_valid[s] && stream_ready[s];
      reg          write_pointer;
      reg          read_pointer;
      reg  [1:0]   count;
      wire [1:0]   count_next;
      wire [3:0]   match;
      wire [1:0]   target;
      wire [ENTRY_BITS-1:0] entry_in;
      wire         entry0_clock;
      wire         entry1_clock;
      reg  [ENTRY_BITS-1:0] entry0;
      reg  [ENTRY_BITS-1:0] entry1;
      wire [ENTRY_BITS-1:0] head;

      // Look up the tile map, where the lower partition wins a tie
      assign match[0] = tile_map[6] && (tile_map[5:0] == in_tile);
      assign match[1] = tile_map[13] && (tile_map[12:7] == in_tile);
      assign match[2] = tile_map[20] && (tile_map[19:14] == in_tile);
      assign match[3] = tile_map[27] && (tile_map[26:21] == in_tile);
      assign target = match[0] ? 2'd0 : match[1] ? 2'd1 : match[2] ? 2'd2 : 2'd3;
      assign entry_in = {(|match), target, in_data[103:102], in_data[95:0]};

      // Store each entry behind its own clock gate
      cdep_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (push && !write_pointer),
        .test_enable (scan_en),
        .gclk        (entry0_clock)
      );

      cdep_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (push && write_pointer),
        .test_enable (scan_en),
        .gclk        (entry1_clock)
      );

      always @(posedge entry0_clock) begin
        entry0 <= entry_in;
      end

      always @(posedge entry1_clock) begin
        entry1 <= entry_in;
      end

      assign head = read_pointer ? entry1 : entry0;
      assign head_valid[s] = (count != 2'd0);
      assign head_mapped[s] = head[ENTRY_BITS-1];
      assign head_target[2*s +: 2] = head[ENTRY_BITS-2 -: 2];
      assign head_record[RECORD_BITS*s +: RECORD_BITS] = head[RECORD_BITS-1:0];
      assign buffer_empty[s] = (count == 2'd0);

      // Pop a mapped head on a grant, an unmapped one at once
      assign pop[s] = head_valid[s] && (!head_mapped[s] || ((s == 0) ? (|grant_stream0) : (|grant_stream1)));
      assign count_next = count + {1'b0, push} - {1'b0, pop[s]};

      always @(posedge clk) begin
        if (!rst_n) begin
          write_pointer <= 1'b0;
          read_pointer <= 1'b0;
          count <= 2'd0;
          stream_ready[s] <= 1'b0;
          drop[s] <= 1'b0;
        end else begin
          if (push) begin
            write_pointer <= !write_pointer;
          end
          if (pop[s]) begin
            read_pointer <= !read_pointer;
          end
          count <= count_next;
          stream_ready[s] <= streams_open && (count_next != 2'd2) && rst_next_n;
          drop[s] <= head_valid[s] && !head_mapped[s];
        end
      end
    end
  endgenerate

  // Arbitrate per partition, then register beside its pins
  wire [3:0] partition_quiet;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : partition_gen
      wire       want0 = head_valid[0] && head_mapped[0] && (head_target[1:0] == p);
      wire       want1 = head_valid[1] && head_mapped[1] && (head_target[3:2] == p);
      reg  [3:0] credits;
      reg        prefer1;
      reg  [5:0] sent_count;
      reg  [5:0] retired_count;
      wire       has_credit = (credits != 4'd0);
      wire       grant = grant_stream0[p] || grant_stream1[p];
      wire       send_clock;
      reg  [RECORD_BITS-1:0] record;

      assign grant_stream0[p] = has_credit && want0 && (!want1 || !prefer1);
      assign grant_stream1[p] = has_credit && want1 && (!want0 || prefer1);

      always @(posedge clk) begin
        if (!rst_n) begin
          credits <= 4'd8;
          prefer1 <= 1'b0;
          sent_count <= 6'd0;
          retired_count <= 6'd0;
          send_valid[p] <= 1'b0;
        end else begin
          credits <= credits + {3'd0, credit[p]} - {3'd0, grant};
          if (has_credit && want0 && want1) begin
            prefer1 <= grant_stream0[p];
          end
          if (grant) begin
            sent_count <= sent_count + 6'd1;
          end
          if (retire[p]) begin
            retired_count <= retired_count + 6'd1;
          end
          send_valid[p] <= grant;
        end
      end

      cdep_clock_gate u_send_gate (
        .clk         (clk),
        .enable      (grant),
        .test_enable (scan_en),
        .gclk        (send_clock)
      );

      always @(posedge send_clock) begin
        record <= grant_stream1[p] ? head_record[2*RECORD_BITS-1:RECORD_BITS] : head_record[RECORD_BITS-1:0];
      end

      assign send_data[RECORD_BITS*p +: RECORD_BITS] = record;
      assign partition_quiet[p] = (sent_count == retired_count);
    end
  endgenerate

  // Report the router empty and every sent particle retired
  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (&buffer_empty) && (&partition_quiet);
    end
  end

endmodule
