// Deposition block top level

module cdep_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         scan_clk,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [39:0]  scan_in,
  output wire [39:0]  scan_out,
  input  wire         ptcl0_valid,
  input  wire [127:0] ptcl0_data,
  output wire         ptcl0_ready,
  input  wire         ptcl1_valid,
  input  wire [127:0] ptcl1_data,
  output wire         ptcl1_ready,
  output wire         cur_valid,
  output wire [255:0] cur_data,
  output wire         cur_last,
  input  wire         cur_ready,
  input  wire         ring_in_valid,
  input  wire [15:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [15:0]  ring_out_data
);

  localparam [2:0] COMMAND_APPLY = 3'd1;
  localparam [2:0] COMMAND_CLEAR = 3'd2;
  localparam [2:0] COMMAND_DRAIN = 3'd3;
  localparam [2:0] COMMAND_BIST  = 3'd4;

  localparam [3:0] STATE_START       = 4'd0;
  localparam [3:0] STATE_IDLE        = 4'd1;
  localparam [3:0] STATE_QUIESCE     = 4'd2;
  localparam [3:0] STATE_APPLY       = 4'd3;
  localparam [3:0] STATE_CLEAR       = 4'd4;
  localparam [3:0] STATE_DRAIN       = 4'd5;
  localparam [3:0] STATE_BIST        = 4'd6;
  localparam [3:0] STATE_FINISH      = 4'd7;
  localparam [3:0] STATE_ACKNOWLEDGE = 4'd8;

  // Clock roots
  wire core_clock;
  wire ring_clock;

  cdep_clock_mux u_clk_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  cdep_clock_mux u_ring_clk_mux (
    .clk       (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  // Reset synchronizers
  wire core_reset_n;
  wire ring_reset_n;

  cdep_reset_sync u_core_rst (
    .clk        (core_clock),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n)
  );

  cdep_reset_sync u_ring_rst (
    .clk        (ring_clock),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_reset_n)
  );

  // Carry the core reset along the spine, one register beside each region, so that
  // synthesis cannot merge the copies into one flop with a net across the block
  reg       control_reset;
  reg       middle_reset;
  reg       east_reset;
  reg [3:0] tile_reset;

  always @(posedge core_clock) begin
    control_reset <= core_reset_n;
    middle_reset <= control_reset;
    east_reset <= middle_reset;
    tile_reset <= {4{middle_reset}};
  end

  wire       control_rst_n = control_reset | test_mode;
  wire       drain_rst_n = middle_reset | test_mode;
  wire       bist_rst_n = east_reset | test_mode;
  wire [3:0] tile_rst_n = tile_reset | {4{test_mode}};

  // Partition pins
  wire [3:0]    tile_credit;
  wire [3:0]    tile_done;
  wire [3:0]    tile_retire;
  wire [3:0]    tile_drop;
  wire [3:0]    tile_overflow;
  wire [3:0]    tile_drn_valid;
  wire [1023:0] tile_drn_data;
  wire [3:0]    tile_bist_done;
  wire [3:0]    tile_bist_fail;
  wire [3:0]    send_valid;
  wire [391:0]  send_data;
  wire [3:0]    drn_req;
  wire [8:0]    drn_line;

  reg  [63:0]   cfg_charge;
  reg  [27:0]   tile_map;
  reg           tile_clear;
  reg           tile_bist_start;

  // Register the partition outputs beside their pins
  reg [3:0] credit_pulse;
  reg [3:0] done_pulse;
  reg [3:0] retire_pulse;
  reg [3:0] drop_pulse;
  reg [3:0] overflow_level;
  reg [3:0] bist_done_pulse;
  reg [3:0] bist_fail_level;

  always @(posedge core_clock) begin
    if (!control_rst_n) begin
      credit_pulse <= 4'd0;
      done_pulse <= 4'd0;
      retire_pulse <= 4'd0;
      drop_pulse <= 4'd0;
      overflow_level <= 4'd0;
      bist_done_pulse <= 4'd0;
      bist_fail_level <= 4'd0;
    end else begin
      credit_pulse <= tile_credit;
      done_pulse <= tile_done;
      retire_pulse <= tile_retire;
      drop_pulse <= tile_drop;
      overflow_level <= tile_overflow;
      bist_done_pulse <= tile_bist_done;
      bist_fail_level <= tile_bist_fail;
    end
  end

  // Register ring
  wire        ring_request;
  wire [2:0]  ring_command;
  wire [63:0] shadow_charge;
  wire [27:0] shadow_tile_map;
  reg         acknowledge;
  reg         busy;
  reg  [15:0] status_dropped;
  reg         status_aborted;
  reg         status_overflow;
  reg         status_seam_overflow;
  reg         status_clear_needed;
  reg  [5:0]  status_bist_result;

  cdep_ring u_ring (
    .clk                (ring_clock),
    .rst_n              (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request            (ring_request),
    .command            (ring_command),
    .shadow_charge      (shadow_charge),
    .shadow_tile_map    (shadow_tile_map),
    .acknowledge        (acknowledge),
    .core_busy          (busy),
    .core_dropped       (status_dropped),
    .core_aborted       (status_aborted),
    .core_overflow      (status_overflow),
    .core_seam_overflow (status_seam_overflow),
    .core_clear_needed  (status_clear_needed),
    .core_bist_result   (status_bist_result)
  );

  wire request_sync;

  cdep_sync u_request_sync (
    .clk (core_clock),
    .d   (ring_request),
    .q   (request_sync)
  );

  // Particle router
  reg        streams_open;
  wire       router_idle;
  wire [1:0] router_drop;

  cdep_router u_router (
    .clk          (core_clock),
    .rst_n        (control_rst_n),
    .rst_next_n   (core_reset_n),
    .scan_en      (scan_en),
    .streams_open (streams_open),
    .tile_map     (tile_map),
    .ptcl0_valid  (ptcl0_valid),
    .ptcl0_data   (ptcl0_data),
    .ptcl0_ready  (ptcl0_ready),
    .ptcl1_valid  (ptcl1_valid),
    .ptcl1_data   (ptcl1_data),
    .ptcl1_ready  (ptcl1_ready),
    .send_valid   (send_valid),
    .send_data    (send_data),
    .credit       (credit_pulse),
    .retire       (retire_pulse),
    .drop         (router_drop),
    .idle         (router_idle)
  );

  // Gate the clocks of the drain, the BIST and the seam buffers while idle. The drain's gate
  // opens while control_rst_n (the drain's rst_next_n) is low as well as drain_rst_n, so that
  // the early clear of cur_valid acts at the edge before the drain's reset from any start state
  reg  drain_enable;
  reg  bist_enable;
  wire drain_clock;
  wire bist_clock;
  wire seam_clock;

  cdep_clock_gate u_drain_gate (
    .clk         (core_clock),
    .enable      (drain_enable || !drain_rst_n || !control_rst_n),
    .test_enable (scan_en),
    .gclk        (drain_clock)
  );

  cdep_clock_gate u_bist_gate (
    .clk         (core_clock),
    .enable      (bist_enable || !bist_rst_n),
    .test_enable (scan_en),
    .gclk        (bist_clock)
  );

  cdep_clock_gate u_seam_gate (
    .clk         (core_clock),
    .enable      (drain_enable || bist_enable),
    .test_enable (scan_en),
    .gclk        (seam_clock)
  );

  // Drain
  reg          drain_start;
  wire         drain_done;
  wire         drain_seam_overflow;
  wire [3:0]   seam_enable;
  wire [3:0]   seam_write;
  wire [31:0]  seam_address;
  wire [255:0] seam_write_data;
  wire [255:0] seam_read_data;

  cdep_drain u_drain (
    .clk             (drain_clock),
    .rst_n           (drain_rst_n),
    .rst_next_n      (control_rst_n),
    .scan_en         (scan_en),
    .start           (drain_start),
    .done            (drain_done),
    .seam_overflow   (drain_seam_overflow),
    .drn_req         (drn_req),
    .drn_line        (drn_line),
    .drn_valid       (tile_drn_valid),
    .drn_data        (tile_drn_data),
    .seam_enable     (seam_enable),
    .seam_write      (seam_write),
    .seam_address    (seam_address),
    .seam_write_data (seam_write_data),
    .seam_read_data  (seam_read_data),
    .cur_valid       (cur_valid),
    .cur_data        (cur_data),
    .cur_last        (cur_last),
    .cur_ready       (cur_ready)
  );

  // Seam buffer BIST
  reg        bist_start;
  wire       mbist_done;
  wire       mbist_fail;
  wire       mbist_active;
  wire       mbist_read;
  wire       mbist_write;
  wire [7:0] mbist_address;
  wire [63:0] mbist_write_data;

  cdep_mbist #(
    .MACROS      (4),
    .ADDR_BITS   (8),
    .SINGLE_PORT (1)
  ) u_mbist (
    .clk       (bist_clock),
    .rst_n     (bist_rst_n),
    .start     (bist_start),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .active    (mbist_active),
    .mem_read  (mbist_read),
    .mem_write (mbist_write),
    .mem_addr  (mbist_address),
    .mem_wdata (mbist_write_data),
    .mem_rdata (seam_read_data)
  );

  // Seam buffers 0|1, 0|2, 1|3 and 2|3
  cdep_seam_buf u_seam0 (
    .clk             (seam_clock),
    .bist_active     (mbist_active),
    .bist_read       (mbist_read),
    .bist_write      (mbist_write),
    .bist_address    (mbist_address),
    .bist_write_data (mbist_write_data),
    .enable          (seam_enable[0]),
    .write           (seam_write[0]),
    .address         (seam_address[7:0]),
    .write_data      (seam_write_data[63:0]),
    .read_data       (seam_read_data[63:0])
  );

  cdep_seam_buf u_seam1 (
    .clk             (seam_clock),
    .bist_active     (mbist_active),
    .bist_read       (mbist_read),
    .bist_write      (mbist_write),
    .bist_address    (mbist_address),
    .bist_write_data (mbist_write_data),
    .enable          (seam_enable[1]),
    .write           (seam_write[1]),
    .address         (seam_address[15:8]),
    .write_data      (seam_write_data[127:64]),
    .read_data       (seam_read_data[127:64])
  );

  cdep_seam_buf u_seam2 (
    .clk             (seam_clock),
    .bist_active     (mbist_active),
    .bist_read       (mbist_read),
    .bist_write      (mbist_write),
    .bist_address    (mbist_address),
    .bist_write_data (mbist_write_data),
    .enable          (seam_enable[2]),
    .write           (seam_write[2]),
    .address         (seam_address[23:16]),
    .write_data      (seam_write_data[191:128]),
    .read_data       (seam_read_data[191:128])
  );

  cdep_seam_buf u_seam3 (
    .clk             (seam_clock),
    .bist_active     (mbist_active),
    .bist_read       (mbist_read),
    .bist_write      (mbist_write),
    .bist_address    (mbist_address),
    .bist_write_data (mbist_write_data),
    .enable          (seam_enable[3]),
    .write           (seam_write[3]),
    .address         (seam_address[31:24]),
    .write_data      (seam_write_data[255:192]),
    .read_data       (seam_read_data[255:192])
  );

  // Command sequencer, core side of the handshake
  reg [3:0]  state;
  reg [2:0]  command;
  reg [2:0]  wait_count;
  reg [3:0]  tile_finished;
  reg        seam_finished;
  reg        aborted;
  reg        clear_needed;
  reg        seam_overflow;
  reg [5:0]  bist_result;
  reg        clear_pulse;

  wire quiesced = (state == STATE_QUIESCE) && (wait_count == 3'd4) && router_idle;
  wire all_tiles_finished = &(tile_finished | done_pulse);
  wire clear_finished = (state == STATE_CLEAR) && all_tiles_finished;
  wire bist_finished = (&(tile_finished | bist_done_pulse)) && (seam_finished || mbist_done);

  always @(posedge core_clock) begin
    if (!control_rst_n) begin
      state <= STATE_START;
      command <= 3'd0;
      wait_count <= 3'd0;
      tile_finished <= 4'd0;
      seam_finished <= 1'b0;
      aborted <= 1'b0;
      clear_needed <= 1'b1;
      bist_result <= 6'd0;
      clear_pulse <= 1'b0;
      drain_start <= 1'b0;
      bist_start <= 1'b0;
      drain_enable <= 1'b0;
      bist_enable <= 1'b0;
      busy <= 1'b0;

      // Keep a raised acknowledge through the reset until the request falls, since the ring
      // may still be taking the status word with it
      if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end else begin
      clear_pulse <= 1'b0;
      drain_start <= 1'b0;
      bist_start <= 1'b0;
      case (state)
        // A request still high when the core leaves reset is answered without running,
        // unless its acknowledge is still up from before the reset
        STATE_START: begin
          if (acknowledge) begin
            state <= STATE_ACKNOWLEDGE;
          end else if (request_sync) begin
            aborted <= 1'b1;
            busy <= 1'b1;
            state <= STATE_FINISH;
          end else begin
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (request_sync) begin
            command <= ring_command;
            aborted <= 1'b0;
            busy <= 1'b1;
            wait_count <= 3'd0;
            state <= STATE_QUIESCE;
          end
        end

        // Wait for the closed streams to empty and every sent particle to retire
        STATE_QUIESCE: begin
          if (wait_count != 3'd4) begin
            wait_count <= wait_count + 3'd1;
          end else if (quiesced) begin
            wait_count <= 3'd0;
            tile_finished <= 4'd0;
            seam_finished <= 1'b0;
            case (command)
              COMMAND_APPLY: begin
                state <= STATE_APPLY;
              end
              COMMAND_CLEAR: begin
                clear_pulse <= 1'b1;
                state <= STATE_CLEAR;
              end
              COMMAND_DRAIN: begin
                drain_start <= 1'b1;
                drain_enable <= 1'b1;
                state <= STATE_DRAIN;
              end
              COMMAND_BIST: begin
                bist_start <= 1'b1;
                bist_enable <= 1'b1;
                state <= STATE_BIST;
              end
              default: begin
                state <= STATE_FINISH;
              end
            endcase
          end
        end

        // Let the new charges reach the partition pins
        STATE_APPLY: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd3) begin
            state <= STATE_FINISH;
          end
        end

        STATE_CLEAR: begin
          tile_finished <= tile_finished | done_pulse;
          if (all_tiles_finished) begin
            clear_needed <= 1'b0;
            state <= STATE_FINISH;
          end
        end

        STATE_DRAIN: begin
          if (drain_done) begin
            drain_enable <= 1'b0;
            clear_needed <= 1'b1;
            state <= STATE_FINISH;
          end
        end

        // Take the held fail levels one cycle after the last done
        STATE_BIST: begin
          tile_finished <= tile_finished | bist_done_pulse;
          seam_finished <= seam_finished | mbist_done;
          if (bist_finished) begin
            wait_count <= 3'd1;
          end
          if (wait_count == 3'd1) begin
            bist_result <= {1'b1, mbist_fail, bist_fail_level};
            bist_enable <= 1'b0;
            clear_needed <= 1'b1;
            state <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          acknowledge <= 1'b1;
          state <= STATE_ACKNOWLEDGE;
        end

        // Hold the acknowledge until the request falls, also from unused state codes
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            busy <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Copy the shadow registers when an apply starts. A ring reset zeroes them and drops
  // the request, so a copy taken within the synchronizer delay before it may mix old and
  // zero bits. The settled zeros are copied again once the request is seen low.
  wire config_copy = (quiesced && (command == COMMAND_APPLY)) || ((state == STATE_APPLY) && !request_sync);

  always @(posedge core_clock) begin
    if (!control_rst_n) begin
      cfg_charge <= 64'd0;
      tile_map <= 28'd0;
    end else if (config_copy) begin
      cfg_charge <= shadow_charge;
      tile_map <= shadow_tile_map;
    end
  end

  // Open the streams only while idle and after a clear
  always @(posedge core_clock) begin
    if (!control_rst_n) begin
      streams_open <= 1'b0;
    end else begin
      streams_open <= (state == STATE_IDLE) && !request_sync && !clear_needed;
    end
  end

  // Count dropped particles, saturating
  reg  [2:0]  drop_total;
  reg  [15:0] dropped;
  wire [16:0] dropped_sum = {1'b0, dropped} + {14'd0, drop_total};

  always @(posedge core_clock) begin
    if (!control_rst_n) begin
      drop_total <= 3'd0;
      dropped <= 16'd0;
    end else begin
      drop_total <= {2'd0, router_drop[0]} + {2'd0, router_drop[1]} + {2'd0, drop_pulse[0]} + {2'd0, drop_pulse[1]} + {2'd0, drop_pulse[2]} + {2'd0, drop_pulse[3]};
      if (clear_finished) begin
        dropped <= 16'd0;
      end else begin
        dropped <= dropped_sum[15:0] | {16{dropped_sum[16]}};
      end
    end
  end

  // Keep the seam overflow flag until a clear
  always @(posedge core_clock) begin
    if (!control_rst_n) begin
      seam_overflow <= 1'b0;
    end else if (clear_finished) begin
      seam_overflow <= 1'b0;
    end else if ((state == STATE_DRAIN) && drain_seam_overflow) begin
      seam_overflow <= 1'b1;
    end
  end

  // Hold the status for the ring from one finish to the next. A core reset leaves it, since
  // the acknowledge that qualifies it can stay up through the reset.
  always @(posedge core_clock) begin
    if (state == STATE_FINISH) begin
      status_dropped <= dropped;
      status_aborted <= aborted;
      status_overflow <= |overflow_level;
      status_seam_overflow <= seam_overflow;
      status_clear_needed <= clear_needed;
      status_bist_result <= bist_result;
    end
  end

  // Register the pulses to the partitions beside their pins
  always @(posedge core_clock) begin
    if (!control_rst_n) begin
      tile_clear <= 1'b0;
      tile_bist_start <= 1'b0;
    end else begin
      tile_clear <= clear_pulse;
      tile_bist_start <= bist_start;
    end
  end

  // Partitions: NW, SW, NE, SE
  cdep_tile u_tile0 (
    .clk          (core_clock),
    .rst_n        (tile_rst_n[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0]),
    .ptcl_valid   (send_valid[0]),
    .ptcl_data    (send_data[97:0]),
    .ptcl_credit  (tile_credit[0]),
    .cfg_charge   (cfg_charge),
    .ctl_clear    (tile_clear),
    .ctl_done     (tile_done[0]),
    .ctl_retire   (tile_retire[0]),
    .ctl_drop     (tile_drop[0]),
    .ctl_overflow (tile_overflow[0]),
    .drn_req      (drn_req[0]),
    .drn_line     (drn_line),
    .drn_valid    (tile_drn_valid[0]),
    .drn_data     (tile_drn_data[255:0]),
    .bist_start   (tile_bist_start),
    .bist_done    (tile_bist_done[0]),
    .bist_fail    (tile_bist_fail[0])
  );

  cdep_tile u_tile1 (
    .clk          (core_clock),
    .rst_n        (tile_rst_n[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8]),
    .ptcl_valid   (send_valid[1]),
    .ptcl_data    (send_data[195:98]),
    .ptcl_credit  (tile_credit[1]),
    .cfg_charge   (cfg_charge),
    .ctl_clear    (tile_clear),
    .ctl_done     (tile_done[1]),
    .ctl_retire   (tile_retire[1]),
    .ctl_drop     (tile_drop[1]),
    .ctl_overflow (tile_overflow[1]),
    .drn_req      (drn_req[1]),
    .drn_line     (drn_line),
    .drn_valid    (tile_drn_valid[1]),
    .drn_data     (tile_drn_data[511:256]),
    .bist_start   (tile_bist_start),
    .bist_done    (tile_bist_done[1]),
    .bist_fail    (tile_bist_fail[1])
  );

  cdep_tile u_tile2 (
    .clk          (core_clock),
    .rst_n        (tile_rst_n[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16]),
    .ptcl_valid   (send_valid[2]),
    .ptcl_data    (send_data[293:196]),
    .ptcl_credit  (tile_credit[2]),
    .cfg_charge   (cfg_charge),
    .ctl_clear    (tile_clear),
    .ctl_done     (tile_done[2]),
    .ctl_retire   (tile_retire[2]),
    .ctl_drop     (tile_drop[2]),
    .ctl_overflow (tile_overflow[2]),
    .drn_req      (drn_req[2]),
    .drn_line     (drn_line),
    .drn_valid    (tile_drn_valid[2]),
    .drn_data     (tile_drn_data[767:512]),
    .bist_start   (tile_bist_start),
    .bist_done    (tile_bist_done[2]),
    .bist_fail    (tile_bist_fail[2])
  );

  cdep_tile u_tile3 (
    .clk          (core_clock),
    .rst_n        (tile_rst_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24]),
    .ptcl_valid   (send_valid[3]),
    .ptcl_data    (send_data[391:294]),
    .ptcl_credit  (tile_credit[3]),
    .cfg_charge   (cfg_charge),
    .ctl_clear    (tile_clear),
    .ctl_done     (tile_done[3]),
    .ctl_retire   (tile_retire[3]),
    .ctl_drop     (tile_drop[3]),
    .ctl_overflow (tile_overflow[3]),
    .drn_req      (drn_req[3]),
    .drn_line     (drn_line),
    .drn_valid    (tile_drn_valid[3]),
    .drn_data     (tile_drn_data[1023:768]),
    .bist_start   (tile_bist_start),
    .bist_done    (tile_bist_done[3]),
    .bist_fail    (tile_bist_fail[3])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[39:32] = 8'd0;

endmodule
