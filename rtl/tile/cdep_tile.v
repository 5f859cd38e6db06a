// Deposition partition

module cdep_tile #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  input  wire         ptcl_valid,
  input  wire [97:0]  ptcl_data,
  output reg          ptcl_credit,
  input  wire [63:0]  cfg_charge,
  input  wire         ctl_clear,
  output reg          ctl_done,
  output reg          ctl_retire,
  output reg          ctl_drop,
  output reg          ctl_overflow,
  input  wire         drn_req,
  input  wire [8:0]   drn_line,
  output reg          drn_valid,
  output reg  [255:0] drn_data,
  input  wire         bist_start,
  output reg          bist_done,
  output reg          bist_fail
);

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Register the inputs at the pins
  reg        reset_n;
  reg        ptcl_valid_pin;
  reg [97:0] ptcl_data_pin;
  reg [63:0] cfg_charge_pin;
  reg        ctl_clear_pin;
  reg        drn_req_pin;
  reg [8:0]  drn_line_pin;
  reg        bist_start_pin;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      ptcl_valid_pin <= 1'b0;
      ctl_clear_pin  <= 1'b0;
      drn_req_pin    <= 1'b0;
      bist_start_pin <= 1'b0;
    end else begin
      ptcl_valid_pin <= ptcl_valid;
      ctl_clear_pin  <= ctl_clear;
      drn_req_pin    <= drn_req;
      bist_start_pin <= bist_start;
    end
  end

  always @(posedge clk) begin
    ptcl_data_pin  <= ptcl_data;
    cfg_charge_pin <= cfg_charge;
    drn_line_pin   <= drn_line;
  end

  // Particle queue
  wire        queue_valid;
  wire [97:0] queue_data;
  wire        queue_ready;
  wire        queue_credit;

  cdep_ptcl_queue u_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .in_valid    (ptcl_valid_pin),
    .in_data     (ptcl_data_pin),
    .out_valid   (queue_valid),
    .out_data    (queue_data),
    .out_ready   (queue_ready),
    .ptcl_credit (queue_credit)
  );

  // Zigzag split
  wire        seg_valid;
  wire [1:0]  seg_slot;
  wire        seg_last;
  wire        seg_drop;
  wire        seg_own;
  wire [1:0]  seg_species;
  wire [47:0] seg_start;
  wire [47:0] seg_end;
  wire [9:0]  seg_cell;

  cdep_splitter #(
    .LANES (LANES)
  ) u_splitter (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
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

  // Flux and weights
  wire        flux_valid;
  wire [1:0]  flux_slot;
  wire        flux_last;
  wire        flux_drop;
  wire        flux_own;
  wire [9:0]  flux_cell;
  wire [47:0] flux_value;
  wire [23:0] flux_weight;

  cdep_flux u_flux (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .cfg_charge  (cfg_charge_pin),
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

  // Component pipes, with bank b of component c at entry 4c + b of each bus below
  wire [11:0]  upd_valid;
  wire [83:0]  upd_word;
  wire [11:0]  upd_half;
  wire [383:0] upd_value;
  wire         pipe_retire;
  wire         pipe_drop;

  cdep_comp_pipe #(
    .LANES     (LANES),
    .COMPONENT (0)
  ) u_pipe_x (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .flux_valid  (flux_valid),
    .flux_slot   (flux_slot),
    .flux_last   (flux_last),
    .flux_drop   (flux_drop),
    .flux_own    (flux_own),
    .flux_cell   (flux_cell),
    .flux_value  (flux_value),
    .flux_weight (flux_weight),
    .upd_valid   (upd_valid[3:0]),
    .upd_word    (upd_word[27:0]),
    .upd_half    (upd_half[3:0]),
    .upd_value   (upd_value[127:0]),
    .ptcl_retire (pipe_retire),
    .ptcl_drop   (pipe_drop)
  );

  cdep_comp_pipe #(
    .LANES     (LANES),
    .COMPONENT (1)
  ) u_pipe_y (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .flux_valid  (flux_valid),
    .flux_slot   (flux_slot),
    .flux_last   (flux_last),
    .flux_drop   (flux_drop),
    .flux_own    (flux_own),
    .flux_cell   (flux_cell),
    .flux_value  (flux_value),
    .flux_weight (flux_weight),
    .upd_valid   (upd_valid[7:4]),
    .upd_word    (upd_word[55:28]),
    .upd_half    (upd_half[7:4]),
    .upd_value   (upd_value[255:128]),
    .ptcl_retire (),
    .ptcl_drop   ()
  );

  cdep_comp_pipe #(
    .LANES     (LANES),
    .COMPONENT (2)
  ) u_pipe_z (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .flux_valid  (flux_valid),
    .flux_slot   (flux_slot),
    .flux_last   (flux_last),
    .flux_drop   (flux_drop),
    .flux_own    (flux_own),
    .flux_cell   (flux_cell),
    .flux_value  (flux_value),
    .flux_weight (flux_weight),
    .upd_valid   (upd_valid[11:8]),
    .upd_word    (upd_word[83:56]),
    .upd_half    (upd_half[11:8]),
    .upd_value   (upd_value[383:256]),
    .ptcl_retire (),
    .ptcl_drop   ()
  );

  // Accumulators
  wire [11:0]  accum_read;
  wire [83:0]  accum_read_word;
  wire [11:0]  accum_write;
  wire [83:0]  accum_write_word;
  wire [767:0] accum_write_data;
  wire [767:0] accum_write_mask;
  wire [11:0]  accum_overflow;
  wire [767:0] bank_read_data;

  cdep_accum u_accum_x0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .upd_valid       (upd_valid[0]),
    .upd_word        (upd_word[6:0]),
    .upd_half        (upd_half[0]),
    .upd_value       (upd_value[31:0]),
    .bank_read       (accum_read[0]),
    .bank_read_word  (accum_read_word[6:0]),
    .bank_read_data  (bank_read_data[63:0]),
    .bank_write      (accum_write[0]),
    .bank_write_word (accum_write_word[6:0]),
    .bank_write_data (accum_write_data[63:0]),
    .bank_write_mask (accum_write_mask[63:0]),
    .overflow        (accum_overflow[0])
  );

  cdep_accum u_accum_x1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .upd_valid       (upd_valid[1]),
    .upd_word        (upd_word[13:7]),
    .upd_half        (upd_half[1]),
    .upd_value       (upd_value[63:32]),
    .bank_read       (accum_read[1]),
    .bank_read_word  (accum_read_word[13:7]),
    .bank_read_data  (bank_read_data[127:64]),
    .bank_write      (accum_write[1]),
    .bank_write_word (accum_write_word[13:7]),
    .bank_write_data (accum_write_data[127:64]),
    .bank_write_mask (accum_write_mask[127:64]),
    .overflow        (accum_overflow[1])
  );

  cdep_accum u_accum_x2 (
    .clk             (clk),
    .rst_n           (reset_n),
    .upd_valid       (upd_valid[2]),
    .upd_word        (upd_word[20:14]),
    .upd_half        (upd_half[2]),
    .upd_value       (upd_value[95:64]),
    .bank_read       (accum_read[2]),
    .bank_read_word  (accum_read_word[20:14]),
    .bank_read_data  (bank_read_data[191:128]),
    .bank_write      (accum_write[2]),
    .bank_write_word (accum_write_word[20:14]),
    .bank_write_data (accum_write_data[191:128]),
    .bank_write_mask (accum_write_mask[191:128]),
    .overflow        (accum_overflow[2])
  );

  cdep_accum u_accum_x3 (
    .clk             (clk),
    .rst_n           (reset_n),
    .upd_valid       (upd_valid[3]),
    .upd_word        (upd_word[27:21]),
    .upd_half        (upd_half[3]),
    .upd_value       (upd_value[127:96]),
    .bank_read       (accum_read[3]),
    .bank_read_word  (accum_read_word[27:21]),
    .bank_read_data  (bank_read_data[255:192]),
    .bank_write      (accum_write[3]),
    .bank_write_word (accum_write_word[27:21]),
    .bank_write_data (accum_write_data[255:192]),
    .bank_write_mask (accum_write_mask[255:192]),
    .overflow        (accum_overflow[3])
  );

  cdep_accum u_accum_y0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .upd_valid       (upd_valid[4]),
    .upd_word        (upd_word[34:28]),
    .upd_half        (upd_half[4]),
    .upd_value       (upd_value[159:128]),
    .bank_read       (accum_read[4]),
    .bank_read_word  (accum_read_word[34:28]),
    .bank_read_data  (bank_read_data[319:256]),
    .bank_write      (accum_write[4]),
    .bank_write_word (accum_write_word[34:28]),
    .bank_write_data (accum_write_data[319:256]),
    .bank_write_mask (accum_write_mask[319:256]),
    .overflow        (accum_overflow[4])
  );

  cdep_accum u_accum_y1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .upd_valid       (upd_valid[5]),
    .upd_word        (upd_word[41:35]),
    .upd_half        (upd_half[5]),
    .upd_value       (upd_value[191:160]),
    .bank_read       (accum_read[5]),
    .bank_read_word  (accum_read_word[41:35]),
    .bank_read_data  (bank_read_data[383:320]),
    .bank_write      (accum_write[5]),
    .bank_write_word (accum_write_word[41:35]),
    .bank_write_data (accum_write_data[383:320]),
    .bank_write_mask (accum_write_mask[383:320]),
    .overflow        (accum_overflow[5])
  );

  cdep_accum u_accum_y2 (
    .clk             (clk),
    .rst_n           (reset_n),
    .upd_valid       (upd_valid[6]),
    .upd_word        (upd_word[48:42]),
    .upd_half        (upd_half[6]),
    .upd_value       (upd_value[223:192]),
    .bank_read       (accum_read[6]),
    .bank_read_word  (accum_read_word[48:42]),
    .bank_read_data  (bank_read_data[447:384]),
    .bank_write      (accum_write[6]),
    .bank_write_word (accum_write_word[48:42]),
    .bank_write_data (accum_write_data[447:384]),
    .bank_write_mask (accum_write_mask[447:384]),
    .overflow        (accum_overflow[6])
  );

  cdep_accum u_accum_y3 (
    .clk             (clk),
    .rst_n           (reset_n),
    .upd_valid       (upd_valid[7]),
    .upd_word        (upd_word[55:49]),
    .upd_half        (upd_half[7]),
    .upd_value       (upd_value[255:224]),
    .bank_read       (accum_read[7]),
    .bank_read_word  (accum_read_word[55:49]),
    .bank_read_data  (bank_read_data[511:448]),
    .bank_write      (accum_write[7]),
    .bank_write_word (accum_write_word[55:49]),
    .bank_write_data (accum_write_data[511:448]),
    .bank_write_mask (accum_write_mask[511:448]),
    .overflow        (accum_overflow[7])
  );

  cdep_accum u_accum_z0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .upd_valid       (upd_valid[8]),
    .upd_word        (upd_word[62:56]),
    .upd_half        (upd_half[8]),
    .upd_value       (upd_value[287:256]),
    .bank_read       (accum_read[8]),
    .bank_read_word  (accum_read_word[62:56]),
    .bank_read_data  (bank_read_data[575:512]),
    .bank_write      (accum_write[8]),
    .bank_write_word (accum_write_word[62:56]),
    .bank_write_data (accum_write_data[575:512]),
    .bank_write_mask (accum_write_mask[575:512]),
    .overflow        (accum_overflow[8])
  );

  cdep_accum u_accum_z1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .upd_valid       (upd_valid[9]),
    .upd_word        (upd_word[69:63]),
    .upd_half        (upd_half[9]),
    .upd_value       (upd_value[319:288]),
    .bank_read       (accum_read[9]),
    .bank_read_word  (accum_read_word[69:63]),
    .bank_read_data  (bank_read_data[639:576]),
    .bank_write      (accum_write[9]),
    .bank_write_word (accum_write_word[69:63]),
    .bank_write_data (accum_write_data[639:576]),
    .bank_write_mask (accum_write_mask[639:576]),
    .overflow        (accum_overflow[9])
  );

  cdep_accum u_accum_z2 (
    .clk             (clk),
    .rst_n           (reset_n),
    .upd_valid       (upd_valid[10]),
    .upd_word        (upd_word[76:70]),
    .upd_half        (upd_half[10]),
    .upd_value       (upd_value[351:320]),
    .bank_read       (accum_read[10]),
    .bank_read_word  (accum_read_word[76:70]),
    .bank_read_data  (bank_read_data[703:640]),
    .bank_write      (accum_write[10]),
    .bank_write_word (accum_write_word[76:70]),
    .bank_write_data (accum_write_data[703:640]),
    .bank_write_mask (accum_write_mask[703:640]),
    .overflow        (accum_overflow[10])
  );

  cdep_accum u_accum_z3 (
    .clk             (clk),
    .rst_n           (reset_n),
    .upd_valid       (upd_valid[11]),
    .upd_word        (upd_word[83:77]),
    .upd_half        (upd_half[11]),
    .upd_value       (upd_value[383:352]),
    .bank_read       (accum_read[11]),
    .bank_read_word  (accum_read_word[83:77]),
    .bank_read_data  (bank_read_data[767:704]),
    .bank_write      (accum_write[11]),
    .bank_write_word (accum_write_word[83:77]),
    .bank_write_data (accum_write_data[767:704]),
    .bank_write_mask (accum_write_mask[767:704]),
    .overflow        (accum_overflow[11])
  );

  // Drain and clear
  wire [11:0]  drain_read;
  wire         drain_write;
  wire [83:0]  drain_word;
  wire         drain_valid;
  wire [255:0] drain_data;
  wire         clear_done;

  cdep_tile_drain u_drain (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .clear          (ctl_clear_pin),
    .clear_done     (clear_done),
    .request        (drn_req_pin),
    .line           (drn_line_pin),
    .bank_read      (drain_read),
    .bank_write     (drain_write),
    .bank_word      (drain_word),
    .bank_read_data (bank_read_data),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data)
  );

  // Memory BIST, clocked only while it runs or its reset acts
  wire        bist_clk;
  wire        bist_active;
  wire        bist_read;
  wire        bist_write;
  wire [6:0]  bist_word;
  wire [63:0] bist_data;
  wire        bist_end;
  wire        bist_result;

  cdep_clock_gate u_mbist_clock_gate (
    .clk         (clk),
    .enable      (bist_start_pin || bist_active || !reset_n),
    .test_enable (scan_en),
    .gclk        (bist_clk)
  );

  cdep_mbist #(
    .MACROS      (12),
    .ADDR_BITS   (7),
    .SINGLE_PORT (0)
  ) u_mbist (
    .clk       (bist_clk),
    .rst_n     (reset_n),
    .start     (bist_start_pin),
    .done      (bist_end),
    .fail      (bist_result),
    .active    (bist_active),
    .mem_read  (bist_read),
    .mem_write (bist_write),
    .mem_addr  (bist_word),
    .mem_wdata (bist_data),
    .mem_rdata (bank_read_data)
  );

  // Banks

  cdep_bank u_bank_x0 (
    .clk              (clk),
    .accum_read       (accum_read[0]),
    .accum_read_word  (accum_read_word[6:0]),
    .accum_write      (accum_write[0]),
    .accum_write_word (accum_write_word[6:0]),
    .accum_write_data (accum_write_data[63:0]),
    .accum_write_mask (accum_write_mask[63:0]),
    .drain_read       (drain_read[0]),
    .drain_write      (drain_write),
    .drain_word       (drain_word[6:0]),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_word        (bist_word),
    .bist_data        (bist_data),
    .read_data        (bank_read_data[63:0])
  );

  cdep_bank u_bank_x1 (
    .clk              (clk),
    .accum_read       (accum_read[1]),
    .accum_read_word  (accum_read_word[13:7]),
    .accum_write      (accum_write[1]),
    .accum_write_word (accum_write_word[13:7]),
    .accum_write_data (accum_write_data[127:64]),
    .accum_write_mask (accum_write_mask[127:64]),
    .drain_read       (drain_read[1]),
    .drain_write      (drain_write),
    .drain_word       (drain_word[13:7]),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_word        (bist_word),
    .bist_data        (bist_data),
    .read_data        (bank_read_data[127:64])
  );

  cdep_bank u_bank_x2 (
    .clk              (clk),
    .accum_read       (accum_read[2]),
    .accum_read_word  (accum_read_word[20:14]),
    .accum_write      (accum_write[2]),
    .accum_write_word (accum_write_word[20:14]),
    .accum_write_data (accum_write_data[191:128]),
    .accum_write_mask (accum_write_mask[191:128]),
    .drain_read       (drain_read[2]),
    .drain_write      (drain_write),
    .drain_word       (drain_word[20:14]),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_word        (bist_word),
    .bist_data        (bist_data),
    .read_data        (bank_read_data[191:128])
  );

  cdep_bank u_bank_x3 (
    .clk              (clk),
    .accum_read       (accum_read[3]),
    .accum_read_word  (accum_read_word[27:21]),
    .accum_write      (accum_write[3]),
    .accum_write_word (accum_write_word[27:21]),
    .accum_write_data (accum_write_data[255:192]),
    .accum_write_mask (accum_write_mask[255:192]),
    .drain_read       (drain_read[3]),
    .drain_write      (drain_write),
    .drain_word       (drain_word[27:21]),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_word        (bist_word),
    .bist_data        (bist_data),
    .read_data        (bank_read_data[255:192])
  );

  cdep_bank u_bank_y0 (
    .clk              (clk),
    .accum_read       (accum_read[4]),
    .accum_read_word  (accum_read_word[34:28]),
    .accum_write      (accum_write[4]),
    .accum_write_word (accum_write_word[34:28]),
    .accum_write_data (accum_write_data[319:256]),
    .accum_write_mask (accum_write_mask[319:256]),
    .drain_read       (drain_read[4]),
    .drain_write      (drain_write),
    .drain_word       (drain_word[34:28]),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_word        (bist_word),
    .bist_data        (bist_data),
    .read_data        (bank_read_data[319:256])
  );

  cdep_bank u_bank_y1 (
    .clk              (clk),
    .accum_read       (accum_read[5]),
    .accum_read_word  (accum_read_word[41:35]),
    .accum_write      (accum_write[5]),
    .accum_write_word (accum_write_word[41:35]),
    .accum_write_data (accum_write_data[383:320]),
    .accum_write_mask (accum_write_mask[383:320]),
    .drain_read       (drain_read[5]),
    .drain_write      (drain_write),
    .drain_word       (drain_word[41:35]),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_word        (bist_word),
    .bist_data        (bist_data),
    .read_data        (bank_read_data[383:320])
  );

  cdep_bank u_bank_y2 (
    .clk              (clk),
    .accum_read       (accum_read[6]),
    .accum_read_word  (accum_read_word[48:42]),
    .accum_write      (accum_write[6]),
    .accum_write_word (accum_write_word[48:42]),
    .accum_write_data (accum_write_data[447:384]),
    .accum_write_mask (accum_write_mask[447:384]),
    .drain_read       (drain_read[6]),
    .drain_write      (drain_write),
    .drain_word       (drain_word[48:42]),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_word        (bist_word),
    .bist_data        (bist_data),
    .read_data        (bank_read_data[447:384])
  );

  cdep_bank u_bank_y3 (
    .clk              (clk),
    .accum_read       (accum_read[7]),
    .accum_read_word  (accum_read_word[55:49]),
    .accum_write      (accum_write[7]),
    .accum_write_word (accum_write_word[55:49]),
    .accum_write_data (accum_write_data[511:448]),
    .accum_write_mask (accum_write_mask[511:448]),
    .drain_read       (drain_read[7]),
    .drain_write      (drain_write),
    .drain_word       (drain_word[55:49]),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_word        (bist_word),
    .bist_data        (bist_data),
    .read_data        (bank_read_data[511:448])
  );

  cdep_bank u_bank_z0 (
    .clk              (clk),
    .accum_read       (accum_read[8]),
    .accum_read_word  (accum_read_word[62:56]),
    .accum_write      (accum_write[8]),
    .accum_write_word (accum_write_word[62:56]),
    .accum_write_data (accum_write_data[575:512]),
    .accum_write_mask (accum_write_mask[575:512]),
    .drain_read       (drain_read[8]),
    .drain_write      (drain_write),
    .drain_word       (drain_word[62:56]),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_word        (bist_word),
    .bist_data        (bist_data),
    .read_data        (bank_read_data[575:512])
  );

  cdep_bank u_bank_z1 (
    .clk              (clk),
    .accum_read       (accum_read[9]),
    .accum_read_word  (accum_read_word[69:63]),
    .accum_write      (accum_write[9]),
    .accum_write_word (accum_write_word[69:63]),
    .accum_write_data (accum_write_data[639:576]),
    .accum_write_mask (accum_write_mask[639:576]),
    .drain_read       (drain_read[9]),
    .drain_write      (drain_write),
    .drain_word       (drain_word[69:63]),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_word        (bist_word),
    .bist_data        (bist_data),
    .read_data        (bank_read_data[639:576])
  );

  cdep_bank u_bank_z2 (
    .clk              (clk),
    .accum_read       (accum_read[10]),
    .accum_read_word  (accum_read_word[76:70]),
    .accum_write      (accum_write[10]),
    .accum_write_word (accum_write_word[76:70]),
    .accum_write_data (accum_write_data[703:640]),
    .accum_write_mask (accum_write_mask[703:640]),
    .drain_read       (drain_read[10]),
    .drain_write      (drain_write),
    .drain_word       (drain_word[76:70]),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_word        (bist_word),
    .bist_data        (bist_data),
    .read_data        (bank_read_data[703:640])
  );

  cdep_bank u_bank_z3 (
    .clk              (clk),
    .accum_read       (accum_read[11]),
    .accum_read_word  (accum_read_word[83:77]),
    .accum_write      (accum_write[11]),
    .accum_write_word (accum_write_word[83:77]),
    .accum_write_data (accum_write_data[767:704]),
    .accum_write_mask (accum_write_mask[767:704]),
    .drain_read       (drain_read[11]),
    .drain_write      (drain_write),
    .drain_word       (drain_word[83:77]),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_word        (bist_word),
    .bist_data        (bist_data),
    .read_data        (bank_read_data[767:704])
  );

  // Register the outputs at the pins
  always @(posedge clk) begin
    if (!reset_n) begin
      ptcl_credit  <= 1'b0;
      ctl_done     <= 1'b0;
      ctl_retire   <= 1'b0;
      ctl_drop     <= 1'b0;
      ctl_overflow <= 1'b0;
      drn_valid    <= 1'b0;
      bist_done    <= 1'b0;
      bist_fail    <= 1'b0;
    end else begin
      ptcl_credit  <= queue_credit;
      ctl_done     <= clear_done;
      ctl_retire   <= pipe_retire;
      ctl_drop     <= pipe_drop;
      ctl_overflow <= !ctl_clear_pin && (ctl_overflow || (|accum_overflow));
      drn_valid    <= drain_valid;
      bist_done    <= bist_end;
      bist_fail    <= bist_result;
    end
  end

  // Load the drain data pins only when a line arrives
  wire drain_pin_clk;

  cdep_clock_gate u_drain_pin_clock_gate (
    .clk         (clk),
    .enable      (drain_valid),
    .test_enable (scan_en),
    .gclk        (drain_pin_clk)
  );

  always @(posedge drain_pin_clk) begin
    drn_data <= drain_data;
  end

endmodule
