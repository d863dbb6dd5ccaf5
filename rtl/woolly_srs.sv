// Woolly-SRS multi-frame super-resolution stacker, top level.
// Frames stream in on s_axis, the estimator finds each frame's subpixel shift against frame 0, the splat adds
// every frame into twelve accumulation banks on a grid of twice the resolution, and the normalizer streams the
// weighted means out on m_axis. Registers sit on AXI4-Lite and the memory BIST behind a JTAG TAP.
module woolly_srs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_aclk,
  input  logic        axil_aresetn,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        jtag_trst_n,

  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Resets
  // The core and register resets are asserted and released on their own clock's edges, so neither an
  // assertion nor a release lands untimed on a register of either domain. The TAP's reset stays
  // asynchronous, as jtag_trst_n must work without jtag_tck.
  logic core_rst_n;
  logic axil_rst_n;
  logic event_rst_n;
  logic jtag_rst_n;

  srs_reset_synchronizer #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  srs_reset_synchronizer #(
    .ASYNC_ASSERT (1'b0)
  ) u_axil_reset (
    .clk        (axil_aclk),
    .rst_n      (axil_aresetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (axil_rst_n)
  );

  // The core's event toggles take the register file's reset through two flops of clk, so that axil_aresetn
  // keeps a single synchronizer and every register of clk a reset of its own clock.
  srs_reset_synchronizer #(
    .ASYNC_ASSERT (1'b0)
  ) u_event_reset (
    .clk        (clk),
    .rst_n      (axil_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (event_rst_n)
  );

  srs_reset_synchronizer #(
    .ASYNC_ASSERT (1'b1)
  ) u_jtag_reset (
    .clk        (jtag_tck),
    .rst_n      (jtag_trst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (jtag_rst_n)
  );

  // Clock gates
  logic est_clock_en;
  logic splat_clock_en;
  logic norm_clock_en;
  logic clk_est;
  logic clk_splat;
  logic clk_norm;

  srs_clock_gate u_est_clock_gate (
    .clk       (clk),
    .enable    (est_clock_en),
    .scan_en   (scan_en),
    .gated_clk (clk_est)
  );

  srs_clock_gate u_splat_clock_gate (
    .clk       (clk),
    .enable    (splat_clock_en),
    .scan_en   (scan_en),
    .gated_clk (clk_splat)
  );

  srs_clock_gate u_norm_clock_gate (
    .clk       (clk),
    .enable    (norm_clock_en),
    .scan_en   (scan_en),
    .gated_clk (clk_norm)
  );

  // Memory BIST and its bus
  logic        mbist_request;
  logic        mbist_select;
  logic        core_idle;
  logic        mbist_select_tck;
  logic        mbist_start_tck;
  logic        mbist_done;
  logic        mbist_fail;
  logic [23:0] mbist_fail_map;
  logic [23:0] bist_en;
  logic [23:0] bist_men;
  logic        bist_wen;
  logic [7:0]  bist_addr;
  logic        bist_background;
  logic        bist_check;
  logic [23:0] bist_fail;

  srs_tap u_tap (
    .jtag_tck         (jtag_tck),
    .jtag_rst_n       (jtag_rst_n),
    .jtag_tms         (jtag_tms),
    .jtag_tdi         (jtag_tdi),
    .jtag_tdo         (jtag_tdo),
    .mbist_select_tck (mbist_select_tck),
    .mbist_start_tck  (mbist_start_tck),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_map   (mbist_fail_map)
  );

  srs_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mbist_select_tck (mbist_select_tck),
    .mbist_start_tck  (mbist_start_tck),
    .core_idle        (core_idle),
    .mbist_request    (mbist_request),
    .mbist_select     (mbist_select),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_map   (mbist_fail_map),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_addr        (bist_addr),
    .bist_background  (bist_background),
    .bist_check       (bist_check),
    .bist_fail        (bist_fail)
  );

  // Registers
  logic [31:0]  lambda;
  logic [7:0]   threshold;
  logic [31:0]  det_floor;
  logic         status_busy;
  logic         status_clearing;
  logic [31:0]  tile_count;
  logic [31:0]  error_count;
  logic [31:0]  dropped_beats;
  logic [15:0]  last_tag;
  logic         last_singular;
  logic [7:1]   last_clamped;
  logic [7:1]   last_unconverged;
  logic [23:0]  last_iterations;
  logic [255:0] last_shifts;
  logic         done_toggle;
  logic         done_singular;
  logic         done_clamped;
  logic         done_unconverged;
  logic         error_toggle;

  srs_registers #(
    .LANES (LANES)
  ) u_registers (
    .axil_aclk            (axil_aclk),
    .axil_rst_n           (axil_rst_n),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .irq                  (irq),
    .lambda               (lambda),
    .threshold            (threshold),
    .det_floor            (det_floor),
    .status_busy          (status_busy),
    .status_clearing      (status_clearing),
    .status_mbist_active  (mbist_select),
    .status_core_in_reset (~core_rst_n),
    .tile_count           (tile_count),
    .error_count          (error_count),
    .dropped_beats        (dropped_beats),
    .last_tag             (last_tag),
    .last_singular        (last_singular),
    .last_clamped         (last_clamped),
    .last_unconverged     (last_unconverged),
    .last_iterations      (last_iterations),
    .last_shifts          (last_shifts),
    .done_toggle          (done_toggle),
    .done_singular        (done_singular),
    .done_clamped         (done_clamped),
    .done_unconverged     (done_unconverged),
    .error_toggle         (error_toggle)
  );

  // Input
  logic        hold_off;
  logic        header_valid;
  logic [2:0]  header_index;
  logic [7:0]  header_coarse_x;
  logic [7:0]  header_coarse_y;
  logic [15:0] header_tag;
  logic        header_ready;
  logic        tile_open;
  logic        frame_loaded;
  logic        tile_error;
  logic        beat_dropped;
  logic        wr_en;
  logic [7:0]  wr_word;
  logic [47:0] wr_data;

  srs_input u_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mbist_request   (mbist_request),
    .mbist_select    (mbist_select),
    .hold_off        (hold_off),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .header_valid    (header_valid),
    .header_index    (header_index),
    .header_coarse_x (header_coarse_x),
    .header_coarse_y (header_coarse_y),
    .header_tag      (header_tag),
    .header_ready    (header_ready),
    .tile_open       (tile_open),
    .frame_loaded    (frame_loaded),
    .tile_error      (tile_error),
    .beat_dropped    (beat_dropped),
    .wr_en           (wr_en),
    .wr_word         (wr_word),
    .wr_data         (wr_data)
  );

  // Sequencer
  logic [31:0] tile_lambda;
  logic [7:0]  tile_threshold;
  logic [31:0] tile_det_floor;
  logic [1:0]  reference_owner;
  logic [1:0]  current_a_owner;
  logic [1:0]  current_b_owner;
  logic        est_start_hessian;
  logic        est_start_frame;
  logic        est_buffer;
  logic        est_busy;
  logic        est_done;
  logic [11:0] est_shift_x;
  logic [11:0] est_shift_y;
  logic [2:0]  est_iterations;
  logic        est_singular;
  logic        est_clamped;
  logic        est_unconverged;
  logic        splat_start;
  logic        splat_buffer;
  logic [11:0] splat_shift_x;
  logic [11:0] splat_shift_y;
  logic        splat_busy;
  logic        splat_done;
  logic        norm_start;
  logic        norm_busy;
  logic        norm_done;
  logic [9:0]  norm_beats_left;
  logic        sweep_start;
  logic        sweep_done;

  srs_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .event_rst_n       (event_rst_n),
    .scan_en           (scan_en),
    .mbist_request     (mbist_request),
    .mbist_select      (mbist_select),
    .core_idle         (core_idle),
    .header_valid      (header_valid),
    .header_index      (header_index),
    .header_coarse_x   (header_coarse_x),
    .header_coarse_y   (header_coarse_y),
    .header_tag        (header_tag),
    .header_ready      (header_ready),
    .tile_open         (tile_open),
    .frame_loaded      (frame_loaded),
    .tile_error        (tile_error),
    .beat_dropped      (beat_dropped),
    .hold_off          (hold_off),
    .lambda            (lambda),
    .threshold         (threshold),
    .det_floor         (det_floor),
    .tile_lambda       (tile_lambda),
    .tile_threshold    (tile_threshold),
    .tile_det_floor    (tile_det_floor),
    .reference_owner   (reference_owner),
    .current_a_owner   (current_a_owner),
    .current_b_owner   (current_b_owner),
    .est_start_hessian (est_start_hessian),
    .est_start_frame   (est_start_frame),
    .est_buffer        (est_buffer),
    .est_busy          (est_busy),
    .est_done          (est_done),
    .est_shift_x       (est_shift_x),
    .est_shift_y       (est_shift_y),
    .est_iterations    (est_iterations),
    .est_singular      (est_singular),
    .est_clamped       (est_clamped),
    .est_unconverged   (est_unconverged),
    .splat_start       (splat_start),
    .splat_buffer      (splat_buffer),
    .splat_shift_x     (splat_shift_x),
    .splat_shift_y     (splat_shift_y),
    .splat_busy        (splat_busy),
    .splat_done        (splat_done),
    .norm_start        (norm_start),
    .norm_busy         (norm_busy),
    .norm_done         (norm_done),
    .norm_beats_left   (norm_beats_left),
    .sweep_start       (sweep_start),
    .sweep_done        (sweep_done),
    .est_clock_en      (est_clock_en),
    .splat_clock_en    (splat_clock_en),
    .norm_clock_en     (norm_clock_en),
    .status_busy       (status_busy),
    .status_clearing   (status_clearing),
    .tile_count        (tile_count),
    .error_count       (error_count),
    .dropped_beats     (dropped_beats),
    .last_tag          (last_tag),
    .last_singular     (last_singular),
    .last_clamped      (last_clamped),
    .last_unconverged  (last_unconverged),
    .last_iterations   (last_iterations),
    .last_shifts       (last_shifts),
    .done_toggle       (done_toggle),
    .done_singular     (done_singular),
    .done_clamped      (done_clamped),
    .done_unconverged  (done_unconverged),
    .error_toggle      (error_toggle)
  );

  // Tile buffers
  logic         ref_rd_en;
  logic [5:0]   ref_rd_seg;
  logic         cur_rd_en;
  logic [5:0]   cur_rd_seg;
  logic         splat_rd_en;
  logic [5:0]   splat_rd_seg;
  logic [191:0] reference_rdata;
  logic [191:0] current_a_rdata;
  logic [191:0] current_b_rdata;
  logic [191:0] cur_rdata;

  srs_tile_buffer u_reference (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .mbist_select    (mbist_select),
    .owner           (reference_owner),
    .wr_en           (wr_en),
    .wr_word         (wr_word),
    .wr_data         (wr_data),
    .fetch_rd_en     (ref_rd_en),
    .fetch_rd_seg    (ref_rd_seg),
    .splat_rd_en     (1'b0),
    .splat_rd_seg    (6'd0),
    .rdata           (reference_rdata),
    .bist_en         (bist_en[3:0]),
    .bist_men        (bist_men[3:0]),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[3:0])
  );

  srs_tile_buffer u_current_a (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .mbist_select    (mbist_select),
    .owner           (current_a_owner),
    .wr_en           (wr_en),
    .wr_word         (wr_word),
    .wr_data         (wr_data),
    .fetch_rd_en     (cur_rd_en),
    .fetch_rd_seg    (cur_rd_seg),
    .splat_rd_en     (splat_rd_en),
    .splat_rd_seg    (splat_rd_seg),
    .rdata           (current_a_rdata),
    .bist_en         (bist_en[7:4]),
    .bist_men        (bist_men[7:4]),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[7:4])
  );

  srs_tile_buffer u_current_b (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .mbist_select    (mbist_select),
    .owner           (current_b_owner),
    .wr_en           (wr_en),
    .wr_word         (wr_word),
    .wr_data         (wr_data),
    .fetch_rd_en     (cur_rd_en),
    .fetch_rd_seg    (cur_rd_seg),
    .splat_rd_en     (splat_rd_en),
    .splat_rd_seg    (splat_rd_seg),
    .rdata           (current_b_rdata),
    .bist_en         (bist_en[11:8]),
    .bist_men        (bist_men[11:8]),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[11:8])
  );

  // The estimator reads whichever current buffer the sequencer gave it for this frame.
  assign cur_rdata = est_buffer ? current_b_rdata : current_a_rdata;

  // Estimator
  logic                 pass_start;
  logic                 pass_hessian;
  logic [9:0]           warp_x;
  logic [9:0]           warp_y;
  logic                 lane_clear;
  logic                 lane_hessian;
  logic [7:0]           lane_frac_x;
  logic [7:0]           lane_frac_y;
  logic [LANES-1:0]     lane_valid;
  logic                 lane_last;
  logic [LANES*108-1:0] lane_window;
  logic [1:0]           lane_sum_select;
  logic                 lane_sum_load;
  logic [LANES*40-1:0]  lane_sum;
  logic [LANES-1:0]     lane_ready;

  srs_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk           (clk_est),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sweep_start   (pass_start),
    .sweep_hessian (pass_hessian),
    .warp_x        (warp_x),
    .warp_y        (warp_y),
    .ref_rd_en     (ref_rd_en),
    .ref_rd_seg    (ref_rd_seg),
    .cur_rd_en     (cur_rd_en),
    .cur_rd_seg    (cur_rd_seg),
    .ref_rdata     (reference_rdata),
    .cur_rdata     (cur_rdata),
    .lane_clear    (lane_clear),
    .lane_hessian  (lane_hessian),
    .lane_frac_x   (lane_frac_x),
    .lane_frac_y   (lane_frac_y),
    .lane_valid    (lane_valid),
    .lane_last     (lane_last),
    .lane_window   (lane_window)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    srs_lane u_lane (
      .clk          (clk_est),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .pass_clear   (lane_clear),
      .pass_hessian (lane_hessian),
      .frac_x       (lane_frac_x),
      .frac_y       (lane_frac_y),
      .pixel_valid  (lane_valid[lane]),
      .pixel_last   (lane_last),
      .window       (lane_window[lane*108 +: 108]),
      .sum_select   (lane_sum_select),
      .sum_load     (lane_sum_load),
      .sum_out      (lane_sum[lane*40 +: 40]),
      .sums_ready   (lane_ready[lane])
    );
  end

  srs_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk               (clk_est),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .est_start_hessian (est_start_hessian),
    .est_start_frame   (est_start_frame),
    .lambda            (tile_lambda),
    .threshold         (tile_threshold),
    .det_floor         (tile_det_floor),
    .est_busy          (est_busy),
    .est_done          (est_done),
    .est_shift_x       (est_shift_x),
    .est_shift_y       (est_shift_y),
    .est_iterations    (est_iterations),
    .est_singular      (est_singular),
    .est_clamped       (est_clamped),
    .est_unconverged   (est_unconverged),
    .sweep_start       (pass_start),
    .sweep_hessian     (pass_hessian),
    .warp_x            (warp_x),
    .warp_y            (warp_y),
    .lane_sum_select   (lane_sum_select),
    .lane_sum_load     (lane_sum_load),
    .lane_sum          (lane_sum),
    .lane_ready        (lane_ready)
  );

  // Splat
  logic [11:0]  bank_read_en;
  logic [95:0]  bank_read_addr;
  logic [11:0]  bank_update_en;
  logic [11:0]  bank_update_forward;
  logic [11:0]  bank_forward_load;
  logic [83:0]  bank_update_weight;
  logic [215:0] bank_update_sum;

  srs_splat u_splat (
    .clk                 (clk_splat),
    .rst_n               (core_rst_n),
    .splat_start         (splat_start),
    .splat_buffer        (splat_buffer),
    .splat_shift_x       (splat_shift_x),
    .splat_shift_y       (splat_shift_y),
    .splat_busy          (splat_busy),
    .splat_done          (splat_done),
    .splat_rd_en         (splat_rd_en),
    .splat_rd_seg        (splat_rd_seg),
    .current_a_rdata     (current_a_rdata),
    .current_b_rdata     (current_b_rdata),
    .bank_read_en        (bank_read_en),
    .bank_read_addr      (bank_read_addr),
    .bank_update_en      (bank_update_en),
    .bank_update_forward (bank_update_forward),
    .bank_forward_load   (bank_forward_load),
    .bank_update_weight  (bank_update_weight),
    .bank_update_sum     (bank_update_sum)
  );

  // Accumulation banks
  logic [11:0]  norm_read_en;
  logic [7:0]   norm_read_addr;
  logic [11:0]  norm_clear_en;
  logic [7:0]   norm_clear_addr;
  logic [383:0] bank_read_data;
  logic [11:0]  bank_sweep_done;

  for (genvar bank = 0; bank < 12; bank++) begin : g_bank
    srs_bank u_bank (
      .clk                  (clk),
      .rst_n                (core_rst_n),
      .scan_en              (scan_en),
      .mbist_select         (mbist_select),
      .splat_read_en        (bank_read_en[bank]),
      .splat_read_addr      (bank_read_addr[bank*8 +: 8]),
      .splat_update_en      (bank_update_en[bank]),
      .splat_update_forward (bank_update_forward[bank]),
      .splat_forward_load   (bank_forward_load[bank]),
      .splat_update_weight  (bank_update_weight[bank*7 +: 7]),
      .splat_update_sum     (bank_update_sum[bank*18 +: 18]),
      .norm_read_en         (norm_read_en[bank]),
      .norm_read_addr       (norm_read_addr),
      .norm_clear_en        (norm_clear_en[bank]),
      .norm_clear_addr      (norm_clear_addr),
      .read_data            (bank_read_data[bank*32 +: 32]),
      .sweep_start          (sweep_start),
      .sweep_done           (bank_sweep_done[bank]),
      .bist_en              (bist_en[12 + bank]),
      .bist_men             (bist_men[12 + bank]),
      .bist_wen             (bist_wen),
      .bist_addr            (bist_addr),
      .bist_background      (bist_background),
      .bist_check           (bist_check),
      .bist_fail            (bist_fail[12 + bank])
    );
  end

  // Banks sweep in lockstep
  assign sweep_done = &bank_sweep_done;

  // Normalizer
  srs_normalizer u_normalizer (
    .clk             (clk_norm),
    .rst_n           (core_rst_n),
    .norm_start      (norm_start),
    .norm_busy       (norm_busy),
    .norm_done       (norm_done),
    .norm_beats_left (norm_beats_left),
    .bank_read_en    (norm_read_en),
    .bank_read_addr  (norm_read_addr),
    .bank_clear_en   (norm_clear_en),
    .bank_clear_addr (norm_clear_addr),
    .bank_read_data  (bank_read_data),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser)
  );

endmodule
