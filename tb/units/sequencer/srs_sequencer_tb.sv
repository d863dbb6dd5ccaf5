// Input, sequencer and tile buffer testbench, with delay models of the estimator, splat, normalizer and banks
`timescale 1ns / 1ps

module srs_sequencer_tb;

  localparam int FRAME_BEATS = 192;
  localparam int HESSIAN_CYCLES = 190;
  localparam int ITERATION_CYCLES = 120;
  localparam int SPLAT_CYCLES = 416;
  localparam int NORM_LATENCY = 12;
  localparam int SWEEP_CYCLES = 256;
  localparam int TILE_LIMIT = 6000;

  string test_name;
  int    seed;
  int    errors = 0;
  longint cycle = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_request = 1'b0;
  logic event_rst_n = 1'b0;
  logic mbist_select = 1'b0;
  logic core_idle;

  always #3.125 clk = ~clk;

  // The event toggles are reset with the register file, here once at power-up
  initial begin
    @(posedge rst_n);
    event_rst_n = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // MBIST grant, given once the core is idle and held until the request falls
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_select <= 1'b0;
    end else begin
      mbist_select <= mbist_request & (mbist_select | core_idle);
    end
  end

  // Design under test
  logic [63:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;

  logic         header_valid;
  logic [2:0]   header_index;
  logic [7:0]   header_coarse_x;
  logic [7:0]   header_coarse_y;
  logic [15:0]  header_tag;
  logic         header_ready;
  logic         tile_open;
  logic         frame_loaded;
  logic         tile_error;
  logic         beat_dropped;
  logic         hold_off;
  logic         wr_en;
  logic [7:0]   wr_word;
  logic [47:0]  wr_data;

  logic [31:0]  lambda = 32'h0010_0000;
  logic [7:0]   threshold = 8'd0;
  logic [31:0]  det_floor = 32'h1000_0000;
  logic [31:0]  tile_lambda;
  logic [7:0]   tile_threshold;
  logic [31:0]  tile_det_floor;

  logic [1:0]   reference_owner;
  logic [1:0]   current_a_owner;
  logic [1:0]   current_b_owner;

  logic         est_start_hessian;
  logic         est_start_frame;
  logic         est_buffer;
  logic         est_busy = 1'b0;
  logic         est_done = 1'b0;
  logic [11:0]  est_shift_x = '0;
  logic [11:0]  est_shift_y = '0;
  logic [2:0]   est_iterations = '0;
  logic         est_singular = 1'b0;
  logic         est_clamped = 1'b0;
  logic         est_unconverged = 1'b0;

  logic         splat_start;
  logic         splat_buffer;
  logic [11:0]  splat_shift_x;
  logic [11:0]  splat_shift_y;
  logic         splat_busy = 1'b0;
  logic         splat_done = 1'b0;

  logic         norm_start;
  logic         norm_busy = 1'b0;
  logic         norm_done = 1'b0;
  logic [9:0]   norm_beats_left = '0;

  logic         sweep_start;
  logic         sweep_done = 1'b0;

  logic         est_clock_en;
  logic         splat_clock_en;
  logic         norm_clock_en;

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

  logic         ref_rd_en = 1'b0;
  logic [5:0]   ref_rd_seg = '0;
  logic         cur_rd_en = 1'b0;
  logic [5:0]   cur_rd_seg = '0;
  logic         splat_rd_en = 1'b0;
  logic [5:0]   splat_rd_seg = '0;
  logic [191:0] reference_rdata;
  logic [191:0] current_a_rdata;
  logic [191:0] current_b_rdata;
  logic [3:0]   bist_fail [3];

  srs_input u_input (
    .clk, .rst_n, .mbist_request, .mbist_select, .hold_off,
    .s_axis_tdata, .s_axis_tvalid, .s_axis_tready, .s_axis_tlast, .s_axis_tuser,
    .header_valid, .header_index, .header_coarse_x, .header_coarse_y, .header_tag, .header_ready, .tile_open,
    .frame_loaded, .tile_error, .beat_dropped,
    .wr_en, .wr_word, .wr_data
  );

  srs_sequencer u_sequencer (
    .clk, .rst_n, .event_rst_n(event_rst_n), .scan_en(1'b0), .mbist_request, .mbist_select, .core_idle,
    .header_valid, .header_index, .header_coarse_x, .header_coarse_y, .header_tag, .header_ready, .tile_open,
    .frame_loaded, .tile_error, .beat_dropped, .hold_off,
    .lambda, .threshold, .det_floor, .tile_lambda, .tile_threshold, .tile_det_floor,
    .reference_owner, .current_a_owner, .current_b_owner,
    .est_start_hessian, .est_start_frame, .est_buffer, .est_busy, .est_done, .est_shift_x, .est_shift_y,
    .est_iterations, .est_singular, .est_clamped, .est_unconverged,
    .splat_start, .splat_buffer, .splat_shift_x, .splat_shift_y, .splat_busy, .splat_done,
    .norm_start, .norm_busy, .norm_done, .norm_beats_left,
    .sweep_start, .sweep_done,
    .est_clock_en, .splat_clock_en, .norm_clock_en,
    .status_busy, .status_clearing, .tile_count, .error_count, .dropped_beats, .last_tag, .last_singular, .last_clamped,
    .last_unconverged, .last_iterations, .last_shifts, .done_toggle, .done_singular, .done_clamped,
    .done_unconverged, .error_toggle
  );

  srs_tile_buffer u_reference (
    .clk, .rst_n, .scan_en(1'b0), .mbist_select, .owner(reference_owner),
    .wr_en, .wr_word, .wr_data,
    .fetch_rd_en(ref_rd_en), .fetch_rd_seg(ref_rd_seg), .splat_rd_en(1'b0), .splat_rd_seg(6'd0),
    .rdata(reference_rdata),
    .bist_en(4'd0), .bist_men(4'd0), .bist_wen(1'b0), .bist_addr(8'd0), .bist_background(1'b0),
    .bist_check(1'b0), .bist_fail(bist_fail[0])
  );

  srs_tile_buffer u_current_a (
    .clk, .rst_n, .scan_en(1'b0), .mbist_select, .owner(current_a_owner),
    .wr_en, .wr_word, .wr_data,
    .fetch_rd_en(cur_rd_en), .fetch_rd_seg(cur_rd_seg), .splat_rd_en, .splat_rd_seg,
    .rdata(current_a_rdata),
    .bist_en(4'd0), .bist_men(4'd0), .bist_wen(1'b0), .bist_addr(8'd0), .bist_background(1'b0),
    .bist_check(1'b0), .bist_fail(bist_fail[1])
  );

  srs_tile_buffer u_current_b (
    .clk, .rst_n, .scan_en(1'b0), .mbist_select, .owner(current_b_owner),
    .wr_en, .wr_word, .wr_data,
    .fetch_rd_en(cur_rd_en), .fetch_rd_seg(cur_rd_seg), .splat_rd_en, .splat_rd_seg,
    .rdata(current_b_rdata),
    .bist_en(4'd0), .bist_men(4'd0), .bist_wen(1'b0), .bist_addr(8'd0), .bist_background(1'b0),
    .bist_check(1'b0), .bist_fail(bist_fail[2])
  );

  // Test data, all derived from the tile tag
  function automatic logic [11:0] pixel(input logic [15:0] tag, input int frame, input int x, input int y);
    return 12'((int'(tag) * 97 + frame * 389 + y * 61 + x * 7 + (x * y) % 13) & 12'hFFF);
  endfunction

  function automatic logic [7:0] coarse(input logic [15:0] tag, input int frame, input int axis);
    return 8'((int'(tag) * 3 + frame * 5 + axis * 7) % 11 - 5);
  endfunction

  function automatic logic [11:0] estimate(input logic [15:0] tag, input int frame, input int axis);
    return 12'((int'(tag) * 13 + frame * 57 + axis * 101) % 1023 - 511);
  endfunction

  int iteration_mode = 0;

  function automatic logic [2:0] iterations_of(input logic [15:0] tag, input int frame);
    if (iteration_mode == 0) begin
      return 3'd4;
    end
    return 3'(1 + (int'(tag) + frame) % 4);
  endfunction

  function automatic logic singular_of(input logic [15:0] tag);
    return tag[1];
  endfunction

  function automatic logic clamped_of(input logic [15:0] tag, input int frame);
    return tag[frame + 2] ^ tag[0];
  endfunction

  function automatic logic unconverged_of(input logic [15:0] tag, input int frame);
    return tag[frame + 8] ^ tag[2];
  endfunction

  function automatic logic [31:0] lambda_of(input logic [15:0] tag);
    return {16'h0100, tag};
  endfunction

  // Stimulus
  typedef struct packed {
    logic        last;
    logic        user;
    logic [63:0] data;
  } beat_t;

  beat_t stream[$];

  function automatic beat_t header_beat(input logic [15:0] tag, input int frame);
    beat_t b;
    b.last = 1'b0;
    b.user = 1'b1;
    b.data = '0;
    b.data[7:0] = coarse(tag, frame, 0);
    b.data[15:8] = coarse(tag, frame, 1);
    b.data[18:16] = 3'(frame);
    b.data[47:32] = tag;
    b.data[63:60] = 4'hA;
    b.data[31:28] = 4'h5;
    return b;
  endfunction

  function automatic beat_t pixel_beat(input logic [15:0] tag, input int frame, input int number);
    beat_t b;
    int    y;
    int    x;
    b.last = (number == FRAME_BEATS - 1);
    b.user = 1'b0;
    y = number / 8;
    x = (number % 8) * 4;
    for (int p = 0; p < 4; p++) begin
      b.data[16*p +: 16] = {4'(p + 1), pixel(tag, frame, x + p, y)};
    end
    return b;
  endfunction

  task automatic add_frame(input logic [15:0] tag, input int frame);
    stream.push_back(header_beat(tag, frame));
    for (int n = 0; n < FRAME_BEATS; n++) begin
      stream.push_back(pixel_beat(tag, frame, n));
    end
  endtask

  task automatic add_tile(input logic [15:0] tag);
    for (int f = 0; f < 8; f++) begin
      add_frame(tag, f);
    end
  endtask

  bit sweep_active = 1'b0;
  bit norm_active = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors > 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Framing model, run on every accepted beat
  typedef struct {
    logic [15:0] tag;
    longint      start;
  } tile_t;

  tile_t  open_tiles[$];
  tile_t  good_tiles[$];
  logic [15:0] completed_tags[$];
  int     model_expected = 0;
  bit     model_inside = 1'b0;
  int     model_count = 0;
  int     model_errors = 0;
  int     model_dropped = 0;
  int     model_loaded[8];
  logic [15:0] model_tag;

  task automatic model_beat(input beat_t b);
    bit again;
    again = 1'b1;
    while (again) begin
      again = 1'b0;
      if (!model_inside && model_expected == 0) begin
        if (b.user && b.data[18:16] == 3'd0) begin
          model_tag = b.data[47:32];
          open_tiles.push_back('{tag: b.data[47:32], start: cycle});
          model_inside = 1'b1;
          model_count = 0;
          for (int f = 0; f < 8; f++) begin
            model_loaded[f] = 0;
          end
        end else begin
          model_dropped++;
        end
      end else if (!model_inside) begin
        if (b.user && int'(b.data[18:16]) == model_expected) begin
          model_inside = 1'b1;
          model_count = 0;
        end else begin
          model_abandon();
          again = 1'b1;
        end
      end else if (b.user) begin
        model_abandon();
        again = 1'b1;
      end else begin
        model_count++;
        if (b.last != (model_count == FRAME_BEATS)) begin
          model_abandon();
          again = 1'b1;
        end else if (model_count == FRAME_BEATS) begin
          model_loaded[model_expected] = 1;
          model_inside = 1'b0;
          model_expected++;
          if (model_expected == 8) begin
            good_tiles.push_back(open_tiles.pop_front());
            model_expected = 0;
          end
        end
      end
    end
  endtask

  task automatic model_abandon();
    model_errors++;
    model_expected = 0;
    model_inside = 1'b0;
    void'(open_tiles.pop_front());
  endtask

  // Stream driver
  int  valid_percent = 100;

  always @(posedge clk) begin
    bit handshake;
    handshake = s_axis_tvalid && s_axis_tready;
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      if (handshake) begin
        if (s_axis_tuser && s_axis_tdata[18:16] == 3'd0 && !model_inside && model_expected == 0 && norm_active
            && norm_beats_left > 10'd193) begin
          fail($sformatf("frame-0 header taken with %0d beats left", norm_beats_left));
        end
        model_beat('{last: s_axis_tlast, user: s_axis_tuser, data: s_axis_tdata});
        void'(stream.pop_front());
      end
      if (!s_axis_tvalid || handshake) begin
        if (stream.size() > 0 && $urandom_range(99) < valid_percent) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tlast <= stream[0].last;
          s_axis_tuser <= stream[0].user;
          s_axis_tdata <= stream[0].data;
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  logic tile_accept;

  // Control register values follow the tile being offered until the sequencer takes it, then change
  bit control_hold = 1'b0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tuser && s_axis_tdata[18:16] == 3'd0) begin
      lambda <= lambda_of(s_axis_tdata[47:32]);
      threshold <= s_axis_tdata[39:32];
      det_floor <= ~lambda_of(s_axis_tdata[47:32]);
    end else if (!control_hold && $urandom_range(15) == 0) begin
      lambda <= $urandom;
      threshold <= 8'($urandom);
      det_floor <= $urandom;
    end
    if (s_axis_tvalid && s_axis_tready && s_axis_tuser && s_axis_tdata[18:16] == 3'd0) begin
      control_hold <= 1'b1;
    end else if (tile_accept) begin
      control_hold <= 1'b0;
    end
  end

  // Current tile as the units see it
  logic [15:0] unit_tag;
  int          hessian_seen = 0;
  int          est_frames_seen = 0;
  int          splat_frames_seen = 0;
  int          norms_started = 0;

  assign tile_accept = header_valid && header_ready && header_index == 3'd0;

  always @(posedge clk) begin
    if (tile_accept) begin
      unit_tag <= header_tag;
    end
  end

  // Read checks, rdata two cycles after the request cycle
  typedef struct packed {
    logic       en;
    logic [5:0] seg;
    logic [2:0] frame;
    logic [1:0] source;
  } read_t;

  function automatic void check_segment(input logic [191:0] data, input logic [15:0] tag, input int frame,
                                        input int seg, input string who);
    for (int i = 0; i < 16; i++) begin
      logic [11:0] want;
      want = pixel(tag, frame, 16 * (seg % 2) + i, seg / 2);
      if (data[12*i +: 12] !== want) begin
        fail($sformatf("%s read tile %h frame %0d segment %0d pixel %0d: %h, expected %h", who, tag, frame, seg, i,
                       data[12*i +: 12], want));
        break;
      end
    end
  endfunction

  // Estimator model, on the gated clock
  int          est_remaining = 0;
  bit          est_is_hessian = 1'b0;
  int          est_frame_number = 0;
  int          est_reads = 0;
  bit          est_buffer_held;
  read_t       ref_stage [2];
  read_t       cur_stage [2];

  always @(posedge clk) begin
    if (!rst_n) begin
      est_busy <= 1'b0;
      est_done <= 1'b0;
      ref_rd_en <= 1'b0;
      cur_rd_en <= 1'b0;
      est_remaining = 0;
      ref_stage[0] <= '0;
      ref_stage[1] <= '0;
      cur_stage[0] <= '0;
      cur_stage[1] <= '0;
    end else if (tile_accept) begin
      hessian_seen <= 0;
      est_frames_seen <= 0;
    end else if (est_clock_en) begin
      est_done <= 1'b0;
      ref_stage[1] <= ref_stage[0];
      ref_stage[0] <= '{en: ref_rd_en, seg: ref_rd_seg, frame: 3'd0, source: 2'd0};
      cur_stage[1] <= cur_stage[0];
      cur_stage[0] <= '{en: cur_rd_en, seg: cur_rd_seg, frame: 3'(est_frame_number), source: 2'(est_buffer_held)};
      if (ref_stage[1].en) begin
        check_segment(reference_rdata, unit_tag, 0, int'(ref_stage[1].seg), "fetch reference");
      end
      if (cur_stage[1].en) begin
        check_segment(cur_stage[1].source[0] ? current_b_rdata : current_a_rdata, unit_tag,
                      int'(cur_stage[1].frame), int'(cur_stage[1].seg), "fetch current");
      end

      if (est_start_hessian || est_start_frame) begin
        if (est_remaining != 0) begin
          fail("estimator started while busy");
        end
        if (tile_lambda !== lambda_of(unit_tag) || tile_threshold !== unit_tag[7:0]
            || tile_det_floor !== ~lambda_of(unit_tag)) begin
          fail($sformatf("control values %h %h %h not those of tile %h", tile_lambda, tile_threshold,
                         tile_det_floor, unit_tag));
        end
        est_is_hessian = est_start_hessian;
        est_busy <= 1'b1;
        est_reads = 0;
        if (est_start_hessian) begin
          if (hessian_seen != 0) begin
            fail("second Hessian pass");
          end
          hessian_seen <= 1;
          est_remaining = HESSIAN_CYCLES;
        end else begin
          est_frame_number = est_frames_seen + 1;
          est_frames_seen <= est_frames_seen + 1;
          if (hessian_seen == 0) begin
            fail("frame estimate before the Hessian pass");
          end
          if (est_buffer !== 1'(est_frame_number % 2)) begin
            fail($sformatf("frame %0d estimated from buffer %0d", est_frame_number, est_buffer));
          end
          est_buffer_held = est_buffer;
          est_remaining = ITERATION_CYCLES * int'(iterations_of(unit_tag, est_frame_number));
        end
      end else if (est_remaining > 0) begin
        if (est_reads < 48) begin
          ref_rd_en <= 1'b1;
          ref_rd_seg <= 6'(est_reads);
          cur_rd_en <= !est_is_hessian;
          cur_rd_seg <= 6'(47 - est_reads);
          est_reads++;
        end else begin
          ref_rd_en <= 1'b0;
          cur_rd_en <= 1'b0;
        end
        est_remaining--;
        if (est_remaining == 0) begin
          est_busy <= 1'b0;
          est_done <= 1'b1;
          est_singular <= singular_of(unit_tag);
          est_clamped <= est_is_hessian ? 1'b1 : clamped_of(unit_tag, est_frame_number);
          est_unconverged <= est_is_hessian ? 1'b1 : unconverged_of(unit_tag, est_frame_number);
          est_shift_x <= est_is_hessian ? 12'hBAD : estimate(unit_tag, est_frame_number, 0);
          est_shift_y <= est_is_hessian ? 12'hBAD : estimate(unit_tag, est_frame_number, 1);
          est_iterations <= est_is_hessian ? 3'd7 : iterations_of(unit_tag, est_frame_number);
        end
      end
    end
  end

  // Splat model, on the gated clock
  int    splat_remaining = 0;
  int    splat_frame_number = 0;
  int    splat_reads = 0;
  bit    splat_buffer_held;
  read_t splat_stage [2];

  always @(posedge clk) begin
    if (!rst_n) begin
      splat_busy <= 1'b0;
      splat_done <= 1'b0;
      splat_rd_en <= 1'b0;
      splat_remaining = 0;
      splat_stage[0] <= '0;
      splat_stage[1] <= '0;
    end else if (tile_accept) begin
      splat_frames_seen <= 0;
    end else if (splat_clock_en) begin
      splat_done <= 1'b0;
      splat_stage[1] <= splat_stage[0];
      splat_stage[0] <= '{en: splat_rd_en, seg: splat_rd_seg, frame: 3'(splat_frame_number),
                          source: 2'(splat_buffer_held)};
      if (splat_stage[1].en) begin
        check_segment(splat_stage[1].source[0] ? current_b_rdata : current_a_rdata, unit_tag,
                      int'(splat_stage[1].frame), int'(splat_stage[1].seg), "splat");
      end

      if (splat_start) begin
        logic [11:0] want_x;
        logic [11:0] want_y;
        if (splat_remaining != 0) begin
          fail("splat started while busy");
        end
        splat_frame_number = splat_frames_seen;
        splat_frames_seen <= splat_frames_seen + 1;
        want_x = (splat_frame_number == 0) ? 12'd0 : estimate(unit_tag, splat_frame_number, 0);
        want_y = (splat_frame_number == 0) ? 12'd0 : estimate(unit_tag, splat_frame_number, 1);
        if (splat_shift_x !== want_x || splat_shift_y !== want_y) begin
          fail($sformatf("splat of frame %0d with shift %h %h, expected %h %h", splat_frame_number,
                         splat_shift_x, splat_shift_y, want_x, want_y));
        end
        if (splat_frame_number > est_frames_seen) begin
          fail($sformatf("splat of frame %0d before its estimate", splat_frame_number));
        end
        if (splat_buffer !== 1'(splat_frame_number % 2)) begin
          fail($sformatf("frame %0d splatted from buffer %0d", splat_frame_number, splat_buffer));
        end
        if (norm_active || sweep_active) begin
          fail("splat while the banks are busy");
        end
        splat_buffer_held = splat_buffer;
        splat_busy <= 1'b1;
        splat_reads = 0;
        splat_remaining = SPLAT_CYCLES;
      end else if (splat_remaining > 0) begin
        if (splat_reads < 48 && splat_remaining % 3 != 0) begin
          splat_rd_en <= 1'b1;
          splat_rd_seg <= 6'(splat_reads);
          splat_reads++;
        end else begin
          splat_rd_en <= 1'b0;
        end
        splat_remaining--;
        if (splat_remaining == 0) begin
          splat_busy <= 1'b0;
          splat_done <= 1'b1;
        end
      end
    end
  end

  // Normalizer model, on the gated clock, with random output backpressure
  int output_ready_percent = 100;
  int norm_wait = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      norm_busy <= 1'b0;
      norm_done <= 1'b0;
      norm_beats_left <= '0;
      norm_active = 1'b0;
    end else if (norm_clock_en) begin
      norm_done <= 1'b0;
      if (norm_start) begin
        if (norm_active) begin
          fail("normalizer started while busy");
        end
        if (splat_frames_seen != 8 || splat_busy) begin
          fail("normalizer started before the last splat");
        end
        norm_active = 1'b1;
        norms_started <= norms_started + 1;
        norm_busy <= 1'b1;
        norm_beats_left <= 10'd768;
        norm_wait = NORM_LATENCY;
      end else if (norm_active) begin
        if (norm_wait > 0) begin
          norm_wait--;
        end else if ($urandom_range(99) < output_ready_percent) begin
          norm_beats_left <= norm_beats_left - 10'd1;
          if (norm_beats_left == 10'd1) begin
            norm_active = 1'b0;
            norm_busy <= 1'b0;
            norm_done <= 1'b1;
          end
        end
      end
    end
  end

  // Bank sweep model, on clk
  int sweep_remaining = 0;
  int sweeps = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
      sweep_active = 1'b0;
      sweep_remaining = 0;
    end else begin
      sweep_done <= 1'b0;
      if (sweep_start) begin
        if (sweep_active || norm_active || splat_busy) begin
          fail("sweep started while the banks are busy");
        end
        sweep_active = 1'b1;
        sweeps <= sweeps + 1;
        sweep_remaining = SWEEP_CYCLES;
      end else if (sweep_active) begin
        sweep_remaining--;
        if (sweep_remaining == 0) begin
          sweep_active = 1'b0;
          sweep_done <= 1'b1;
        end
      end
    end
  end

  // Port and schedule checks
  logic mbist_seen = 1'b0;
  logic request_seen = 1'b0;
  int  tile_cycles_max = 0;
  int  tiles_done = 0;
  int  tiles_accepted = 0;
  int  tiles_in_core = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      tiles_in_core = 0;
    end else begin
      tiles_in_core = tiles_in_core + int'(tile_accept) - int'(norm_done) - int'(tile_error);
    end
    if (tile_accept) begin
      tiles_accepted <= tiles_accepted + 1;
    end
  end

  always @(posedge clk) begin
    mbist_seen <= mbist_select;
    request_seen <= mbist_request;
    if (rst_n && mbist_select && (tiles_in_core != 0 || est_busy || splat_busy || norm_active || sweep_active
                                  || wr_en || reference_owner != 2'd0 || current_a_owner != 2'd0
                                  || current_b_owner != 2'd0)) begin
      fail("MBIST granted while the core is busy");
    end
    if (rst_n && mbist_select && header_valid && header_index == 3'd0) begin
      fail("MBIST granted with a frame-0 header in the input");
    end
    // Only a frame-0 header that the input took before the request may open a tile during it
    if (rst_n && tile_open && request_seen && !(header_valid && header_index == 3'd0)) begin
      fail("tile opened while MBIST is requested");
    end
    if ((!rst_n || sweep_active || (mbist_select && mbist_seen)) && s_axis_tready) begin
      fail("tready high in reset, sweep or MBIST select");
    end
    if (est_start_hessian && est_clock_en !== 1'b1) begin
      fail("estimator start without its clock");
    end
    if (norm_done) begin
      tile_t t;
      int    length;
      if (good_tiles.size() == 0) begin
        fail("output of an abandoned tile");
      end else begin
        t = good_tiles.pop_front();
        length = int'(cycle - t.start);
        if (length > tile_cycles_max) begin
          tile_cycles_max = length;
        end
        tiles_done++;
        completed_tags.push_back(t.tag);
        $display("tile %h done, %0d cycles from its first header", t.tag, length);
      end
    end
  end

  // Estimator clock gate
  // The sequencer gates the clocks of idle units (specification, section Units), so est_clock_en must be low
  // once the estimator has been quiet for eight cycles, seven of hangover after its last start, busy or done
  // and one for the enable register. With seven the real RTL fails here. A scratch copy of the RTL with mutant
  // 90 of the release run (est_clock_en stuck at 1) failed every test, from the sweep after reset on.
  localparam int EST_GATE_CLOSE = 8;
  bit est_pass_open = 1'b0;
  int est_quiet = 0;
  int est_gate_checks = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      est_pass_open <= 1'b0;
      est_quiet <= 0;
    end else begin
      if (est_start_hessian || est_start_frame) begin
        est_pass_open <= 1'b1;
      end else if (est_done) begin
        est_pass_open <= 1'b0;
      end
      if (est_start_hessian || est_start_frame || est_busy || est_done || est_pass_open) begin
        est_quiet <= 0;
      end else begin
        est_quiet <= est_quiet + 1;
      end

      // The enable rises with a start, both a cycle after the sequencer decides on a pass
      if (est_quiet >= EST_GATE_CLOSE && !(est_start_hessian || est_start_frame)) begin
        est_gate_checks <= est_gate_checks + 1;
        if (est_clock_en !== 1'b0) begin
          fail($sformatf("estimator clock enabled %0d cycles after its last activity", est_quiet + 1));
        end
      end
    end
  end

  // Status after each tile, checked a few cycles after the last beat
  logic [2:0] done_delay = '0;
  always @(posedge clk) begin
    done_delay <= {done_delay[1:0], norm_done};
    if (done_delay[2]) begin
      logic [15:0] tag;
      tag = completed_tags[$];
      if (last_tag !== tag) begin
        fail($sformatf("LAST_TAG %h, expected %h", last_tag, tag));
      end
      if (tile_count !== 32'(tiles_done)) begin
        fail($sformatf("TILE_COUNT %0d, expected %0d", tile_count, tiles_done));
      end
      if (last_singular !== singular_of(tag)) begin
        fail("LAST_FLAGS");
      end
      for (int f = 1; f < 8; f++) begin
        if (last_clamped[f] !== clamped_of(tag, f)) begin
          fail($sformatf("LAST_FLAGS CLAMPED of frame %0d is %b, expected %b", f, last_clamped[f], clamped_of(tag, f)));
        end
        if (last_unconverged[f] !== unconverged_of(tag, f)) begin
          fail($sformatf("LAST_FLAGS UNCONVERGED of frame %0d is %b, expected %b", f, last_unconverged[f],
                         unconverged_of(tag, f)));
        end
      end
      for (int f = 0; f < 8; f++) begin
        logic [15:0] want_x;
        logic [15:0] want_y;
        logic [2:0]  want_iterations;
        want_x = {coarse(tag, f, 0), 8'h00} + ((f == 0) ? 16'd0 : {{4{estimate(tag, f, 0)[11]}}, estimate(tag, f, 0)});
        want_y = {coarse(tag, f, 1), 8'h00} + ((f == 0) ? 16'd0 : {{4{estimate(tag, f, 1)[11]}}, estimate(tag, f, 1)});
        want_iterations = (f == 0) ? 3'd0 : iterations_of(tag, f);
        if (last_shifts[32*f +: 32] !== {want_y, want_x}) begin
          fail($sformatf("SHIFT_%0d %h, expected %h", f, last_shifts[32*f +: 32], {want_y, want_x}));
        end
        if (last_iterations[3*f +: 3] !== want_iterations) begin
          fail($sformatf("iterations of frame %0d %0d, expected %0d", f, last_iterations[3*f +: 3], want_iterations));
        end
      end
    end
  end

  // Toggles follow the counters
  logic done_toggle_seen = 1'b0;
  logic error_toggle_seen = 1'b0;
  int   done_flips = 0;
  int   error_flips = 0;
  always @(posedge clk) begin
    done_toggle_seen <= done_toggle;
    error_toggle_seen <= error_toggle;
    if (rst_n && done_toggle !== done_toggle_seen) begin
      done_flips <= done_flips + 1;
      if (done_singular !== last_singular || done_clamped !== |last_clamped
          || done_unconverged !== |last_unconverged) begin
        fail("flags with TILE_DONE differ from LAST_FLAGS");
      end
    end
    if (rst_n && error_toggle !== error_toggle_seen) begin
      error_flips <= error_flips + 1;
    end
  end

  // Pass trace for the schedule, with +trace
  bit     trace = 1'b0;
  longint trace_origin = 0;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace) begin
      if (tile_accept) begin
        trace_origin = cycle;
        $display("trace 0 tile %h header 0 taken", header_tag);
      end
      if (header_valid && header_ready && header_index != 3'd0) begin
        $display("trace %0d header %0d taken", cycle - trace_origin, header_index);
      end
      if (frame_loaded) $display("trace %0d frame loaded", cycle - trace_origin);
      if (est_start_hessian) $display("trace %0d hessian start", cycle - trace_origin);
      if (est_start_frame) $display("trace %0d estimate start", cycle - trace_origin);
      if (est_done) $display("trace %0d estimate done", cycle - trace_origin);
      if (splat_start) $display("trace %0d splat start", cycle - trace_origin);
      if (splat_done) $display("trace %0d splat done", cycle - trace_origin);
      if (norm_start) $display("trace %0d normalize start", cycle - trace_origin);
      if (norm_done) $display("trace %0d normalize done", cycle - trace_origin);
    end
  end

  // Watchdog
  initial begin
    #2ms;
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic reset_core();
    rst_n = 1'b0;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_idle(input int tiles);
    while (tiles_done < tiles || stream.size() != 0 || s_axis_tvalid) begin
      @(posedge clk);
    end
    wait_cycles(20);
  endtask

  task automatic check_counts(input int tiles);
    if (tiles_done != tiles) begin
      fail($sformatf("%0d tiles completed, expected %0d", tiles_done, tiles));
    end
    if (error_count !== 32'(model_errors)) begin
      fail($sformatf("ERROR_COUNT %0d, expected %0d", error_count, model_errors));
    end
    if (dropped_beats !== 32'(model_dropped)) begin
      fail($sformatf("DROPPED_BEATS %0d, expected %0d", dropped_beats, model_dropped));
    end
    if (norms_started != tiles) begin
      fail($sformatf("%0d normalizer runs for %0d tiles", norms_started, tiles));
    end
    if (done_flips != tiles || error_flips != model_errors) begin
      fail($sformatf("toggles flipped %0d and %0d times", done_flips, error_flips));
    end
    $display("tiles %0d  errors %0d  dropped %0d  sweeps %0d", tiles_done, error_count, dropped_beats, sweeps);
  endtask

  // Malformed tiles, one case each, every one followed by a good tile
  task automatic add_malformed();
    beat_t b;

    // Idle junk: a pixel beat and a header of frame 3
    stream.push_back(pixel_beat(16'h0100, 0, 5));
    stream.push_back(header_beat(16'h0100, 3));

    // Short frame: tlast on beat 100 of frame 2
    for (int f = 0; f < 2; f++) add_frame(16'h0101, f);
    stream.push_back(header_beat(16'h0101, 2));
    for (int n = 0; n < 99; n++) stream.push_back(pixel_beat(16'h0101, 2, n));
    b = pixel_beat(16'h0101, 2, 99);
    b.last = 1'b1;
    stream.push_back(b);
    for (int f = 3; f < 8; f++) add_frame(16'h0101, f);
    add_tile(16'h0102);

    // Wrong frame index: frame 5 where 3 is due
    for (int f = 0; f < 3; f++) add_frame(16'h0103, f);
    add_frame(16'h0103, 5);
    add_tile(16'h0104);

    // Missing tlast on beat 192 of frame 1
    add_frame(16'h0105, 0);
    stream.push_back(header_beat(16'h0105, 1));
    for (int n = 0; n < FRAME_BEATS - 1; n++) stream.push_back(pixel_beat(16'h0105, 1, n));
    b = pixel_beat(16'h0105, 1, FRAME_BEATS - 1);
    b.last = 1'b0;
    stream.push_back(b);
    add_tile(16'h0106);

    // Header of frame 4 inside frame 4
    for (int f = 0; f < 4; f++) add_frame(16'h0107, f);
    stream.push_back(header_beat(16'h0107, 4));
    for (int n = 0; n < 50; n++) stream.push_back(pixel_beat(16'h0107, 4, n));
    stream.push_back(header_beat(16'h0107, 4));
    add_tile(16'h0108);

    // Pixel beat where the header of frame 2 is due
    for (int f = 0; f < 2; f++) add_frame(16'h0109, f);
    stream.push_back(pixel_beat(16'h0109, 2, 0));
    add_tile(16'h010A);

    // Frame-0 header inside frame 6 restarts the tile
    for (int f = 0; f < 6; f++) add_frame(16'h010B, f);
    stream.push_back(header_beat(16'h010B, 6));
    for (int n = 0; n < 30; n++) stream.push_back(pixel_beat(16'h010B, 6, n));
    add_tile(16'h010C);

    // Frame-0 header where the header of frame 1 is due
    add_frame(16'h010D, 0);
    add_tile(16'h010E);

    // Error on the first pixel beat of frame 0
    stream.push_back(header_beat(16'h010F, 0));
    stream.push_back(header_beat(16'h010F, 1));
    add_tile(16'h0110);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("test %s", test_name);

    reset_core();

    // Ready stays low through the sweep after reset
    for (int n = 0; n < SWEEP_CYCLES; n++) begin
      @(posedge clk);
      if (s_axis_tready) begin
        fail($sformatf("tready high %0d cycles after reset", n));
        break;
      end
    end

    case (test_name)
      "workload": begin
        for (int t = 0; t < 4; t++) add_tile(16'h0A00 + 16'(t));
        wait_idle(4);
        check_counts(4);
        $display("FIGURE tile_cycles %0d", tile_cycles_max);
        if (tile_cycles_max > TILE_LIMIT) begin
          fail($sformatf("tile took %0d cycles, limit %0d", tile_cycles_max, TILE_LIMIT));
        end
      end

      "malformed": begin
        add_malformed();
        wait_idle(8);
        check_counts(8);
        if (sweeps != 1 + model_errors) begin
          fail($sformatf("%0d sweeps for %0d abandoned tiles", sweeps, model_errors));
        end
      end

      "stalls": begin
        iteration_mode = 1;
        valid_percent = 60;
        output_ready_percent = 40;
        for (int t = 0; t < 3; t++) add_tile(16'h0B00 + 16'(t));
        add_malformed();
        wait_idle(11);
        check_counts(11);
      end

      "mbist": begin
        // Request while idle: the grant comes at once, and nothing is taken until the request falls and the
        // banks are swept
        add_tile(16'h0C00);
        mbist_request = 1'b1;
        for (int n = 0; n < 50 && !mbist_select; n++) begin
          @(posedge clk);
        end
        if (!mbist_select) begin
          fail("no grant for an idle core");
        end
        wait_cycles(300);
        if (tiles_accepted != 0) begin
          fail("tile taken during MBIST select");
        end
        mbist_request = 1'b0;
        wait_idle(1);
        if (sweeps != 2) begin
          fail($sformatf("%0d sweeps, expected one after reset and one after MBIST", sweeps));
        end

        // Request during frame 3 of a tile: that tile finishes, the next one waits, and the grant comes
        // only once the core is idle
        add_tile(16'h0C01);
        add_tile(16'h0C02);
        while (!(tiles_accepted == 2 && model_expected == 3)) @(posedge clk);
        @(negedge clk);
        mbist_request = 1'b1;
        while (tiles_done < 2) begin
          @(posedge clk);
          if (mbist_select) begin
            fail("grant before the tile in flight left");
            break;
          end
        end
        for (int n = 0; n < 50 && !mbist_select; n++) begin
          @(posedge clk);
        end
        if (!mbist_select) begin
          fail("no grant after the tile in flight left");
        end
        wait_cycles(300);
        if (tiles_accepted != 2) begin
          fail("next tile taken during MBIST select");
        end
        @(negedge clk);
        mbist_request = 1'b0;
        wait_idle(3);
        if (sweeps != 3) begin
          fail($sformatf("%0d sweeps, expected one after reset and one after each MBIST grant", sweeps));
        end
        check_counts(3);
      end

      "mbist_edge": begin
        // Request in the cycle in which the input first opens after the reset's sweep, with a frame-0 header
        // waiting: the header is refused, the grant comes, and the tile runs once the request falls
        add_tile(16'h0F00);
        if (tile_open) begin
          fail("input open before the test could offer its header");
        end
        while (!tile_open) @(negedge clk);
        mbist_request = 1'b1;
        for (int n = 0; n < 50 && !mbist_select; n++) begin
          @(posedge clk);
        end
        if (!mbist_select) begin
          fail("no grant after a header refused at the request");
        end
        wait_cycles(300);
        if (tiles_accepted != 0) begin
          fail("tile taken during MBIST select after the reset's sweep");
        end
        @(negedge clk);
        mbist_request = 1'b0;
        wait_idle(1);

        // Request in the cycle before a frame-0 header's handshake, with the input open: the same
        add_tile(16'h0F01);
        @(negedge clk);
        mbist_request = 1'b1;
        for (int n = 0; n < 50 && !mbist_select; n++) begin
          @(posedge clk);
        end
        if (!mbist_select) begin
          fail("no grant after a header refused at the request");
        end
        wait_cycles(300);
        if (tiles_accepted != 1) begin
          fail("tile taken during MBIST select with the input open");
        end
        @(negedge clk);
        mbist_request = 1'b0;
        wait_idle(2);

        // Request during the sweep after an abandonment whose frame-0 header waits in the input: that
        // header's tile runs first and the grant follows once it has left
        add_frame(16'h0F02, 0);
        add_tile(16'h0F03);
        while (model_errors == 0) @(posedge clk);
        @(negedge clk);
        mbist_request = 1'b1;
        while (tiles_done < 3) begin
          @(posedge clk);
          if (mbist_select) begin
            fail("grant before the waiting header's tile left");
            break;
          end
        end
        for (int n = 0; n < 50 && !mbist_select; n++) begin
          @(posedge clk);
        end
        if (!mbist_select) begin
          fail("no grant after the waiting header's tile left");
        end
        @(negedge clk);
        mbist_request = 1'b0;
        wait_idle(3);
        check_counts(3);
        if (sweeps != 5) begin
          fail($sformatf("%0d sweeps, expected one after reset, the abandonment and each of three grants", sweeps));
        end
      end

      "reset": begin
        // Core reset in the middle of frame 3, then a whole tile
        add_tile(16'h0D00);
        while (!(model_expected == 3 && model_count > 20)) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        stream.delete();
        open_tiles.delete();
        model_expected = 0;
        model_inside = 1'b0;
        model_dropped = 0;
        wait_cycles(8);
        @(negedge clk);
        rst_n = 1'b1;
        for (int n = 0; n < SWEEP_CYCLES; n++) begin
          @(posedge clk);
          if (s_axis_tready) begin
            fail("tready high during the sweep after a reset");
            break;
          end
        end
        add_tile(16'h0D01);
        wait_idle(1);
        check_counts(1);
      end

      "error_carry": begin
        // ERROR_COUNT from preloaded values, across the carry into bit 18 and through the wrap (interface,
        // section Registers). The count is written straight into the sequencer's register, because 2^18
        // abandoned tiles would take hours. A scratch copy of the RTL with mutant 95 of the release run (bit 18
        // stuck at 0) failed with 00000000 for 00040000 and fff80000 for 00000000.
        @(negedge clk);
        u_sequencer.error_count = 32'h0003_FFFF;
        stream.push_back(header_beat(16'h0E00, 0));
        stream.push_back(header_beat(16'h0E00, 1));
        add_tile(16'h0E01);
        wait_idle(1);
        if (error_count !== 32'h0004_0000) begin
          fail($sformatf("ERROR_COUNT %h after one error from 0003FFFF, expected 00040000", error_count));
        end

        @(negedge clk);
        u_sequencer.error_count = 32'hFFFF_FFFF;
        stream.push_back(header_beat(16'h0E02, 0));
        stream.push_back(header_beat(16'h0E02, 1));
        add_tile(16'h0E03);
        wait_idle(2);
        if (error_count !== 32'h0000_0000) begin
          fail($sformatf("ERROR_COUNT %h after one error from FFFFFFFF, expected 00000000", error_count));
        end
        if (model_errors != 2 || error_flips != 2) begin
          fail($sformatf("%0d errors in the model and %0d toggle flips, expected 2", model_errors, error_flips));
        end
        $display("tiles %0d  errors %0d  error count %h", tiles_done, model_errors, error_count);
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    if (est_gate_checks == 0) begin
      fail("estimator clock gate never checked");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
