// Tile scheduler: owns the three tile buffers and the banks, starts the Hessian, estimate, splat, normalize
// and clearing passes, and keeps the status the register file reads. Frame 0 goes to the reference and
// buffer A, frames 1 to 7 alternate between B and A, and a buffer is held from its frame's header until
// that frame's splat is done. A new tile opens only once the previous tile's normalizer is close to the
// end, so the new tile's frame-0 splat does not wait long for the banks.
module srs_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         event_rst_n,
  input  logic         scan_en,
  input  logic         mbist_request,
  input  logic         mbist_select,
  output logic         core_idle,

  input  logic         header_valid,
  input  logic [2:0]   header_index,
  input  logic [7:0]   header_coarse_x,
  input  logic [7:0]   header_coarse_y,
  input  logic [15:0]  header_tag,
  output logic         header_ready,
  output logic         tile_open,
  input  logic         frame_loaded,
  input  logic         tile_error,
  input  logic         beat_dropped,
  output logic         hold_off,

  input  logic [31:0]  lambda,
  input  logic [7:0]   threshold,
  input  logic [31:0]  det_floor,
  output logic [31:0]  tile_lambda,
  output logic [7:0]   tile_threshold,
  output logic [31:0]  tile_det_floor,

  output logic [1:0]   reference_owner,
  output logic [1:0]   current_a_owner,
  output logic [1:0]   current_b_owner,

  output logic         est_start_hessian,
  output logic         est_start_frame,
  output logic         est_buffer,
  input  logic         est_busy,
  input  logic         est_done,
  input  logic [11:0]  est_shift_x,
  input  logic [11:0]  est_shift_y,
  input  logic [2:0]   est_iterations,
  input  logic         est_singular,
  input  logic         est_clamped,
  input  logic         est_unconverged,

  output logic         splat_start,
  output logic         splat_buffer,
  output logic [11:0]  splat_shift_x,
  output logic [11:0]  splat_shift_y,
  input  logic         splat_busy,
  input  logic         splat_done,

  output logic         norm_start,
  input  logic         norm_busy,
  input  logic         norm_done,
  input  logic [9:0]   norm_beats_left,

  output logic         sweep_start,
  input  logic         sweep_done,

  output logic         est_clock_en,
  output logic         splat_clock_en,
  output logic         norm_clock_en,

  output logic         status_busy,
  output logic         status_clearing,
  output logic [31:0]  tile_count,
  output logic [31:0]  error_count,
  output logic [31:0]  dropped_beats,
  output logic [15:0]  last_tag,
  output logic         last_singular,
  output logic [7:1]   last_clamped,
  output logic [7:1]   last_unconverged,
  output logic [23:0]  last_iterations,
  output logic [255:0] last_shifts,
  output logic         done_toggle,
  output logic         done_singular,
  output logic         done_clamped,
  output logic         done_unconverged,
  output logic         error_toggle
);

  localparam logic [1:0] OWNER_IDLE = 2'd0;
  localparam logic [1:0] OWNER_INPUT = 2'd1;
  localparam logic [1:0] OWNER_FETCH = 2'd2;
  localparam logic [1:0] OWNER_SPLAT = 2'd3;

  // Open the next tile when the normalizer has no more beats left than a frame load takes
  localparam logic [9:0] OPEN_BEATS_LEFT = 10'd193;
  localparam logic [2:0] HANGOVER = 3'd7;

  logic             tile_active;
  logic             loading;
  logic [3:0]       load_count;
  logic             hessian_done;
  logic             est_running;
  logic             est_hessian;
  logic [3:0]       est_count;
  logic             splat_running;
  logic [3:0]       splat_count;
  logic             norm_running;
  logic             sweep_request;
  logic             sweep_running;
  logic             mbist_previous;
  logic [2:0]       quiet_history;

  logic [15:0]      tile_tag;
  logic             tile_singular;
  logic [7:0][7:0]  coarse_x;
  logic [7:0][7:0]  coarse_y;
  logic [7:1][11:0] shift_x;
  logic [7:1][11:0] shift_y;
  logic [7:1][2:0]  iterations;
  logic [7:1]       clamped;
  logic [7:1]       unconverged;

  logic [15:0]      finished_tag;
  logic             finished_singular;
  logic [15:0]      finished_coarse;
  logic [7:1][31:0] finished_shifts;
  logic [7:1][2:0]  finished_iterations;
  logic [7:1]       finished_clamped;
  logic [7:1]       finished_unconverged;
  logic [7:1][31:0] tile_shifts;
  logic [11:0]      frame_shift_x;
  logic [11:0]      frame_shift_y;

  logic [15:0]      last_coarse;
  logic [7:1][31:0] last_frame_shifts;
  logic [7:1][2:0]  last_frame_iterations;

  logic             mbist_quiet;
  logic             tile_live;
  logic             frame_free;
  logic             accept_tile;
  logic             accept_frame;
  logic [3:0]       est_frame;
  logic [2:0]       splat_frame;
  logic             banks_free;
  logic             hessian_go;
  logic             frame_go;
  logic             splat_go;
  logic             norm_go;
  logic             sweep_go;
  logic             normalizer_near_end;
  logic             open_next;
  logic             header_waiting;

  logic             est_activity;
  logic             splat_activity;
  logic             norm_activity;
  logic [2:0]       est_hangover;
  logic [2:0]       splat_hangover;
  logic [2:0]       norm_hangover;

  // Pass conditions
  assign mbist_quiet = &quiet_history;
  assign tile_live = tile_active & ~tile_error & ~mbist_select;
  assign est_frame = est_count + 4'd1;
  assign splat_frame = splat_count[2:0];
  assign banks_free = ~norm_running & ~norm_busy & ~sweep_request & ~sweep_running;

  // Frame k needs the buffer of frame k - 2, which is free once that frame is splatted
  assign frame_free = tile_live & ({1'b0, header_index} <= splat_count + 4'd1);
  assign header_ready = (header_index == 3'd0) ? tile_open : frame_free;
  assign accept_tile = header_valid & (header_index == 3'd0) & tile_open;
  assign accept_frame = header_valid & (header_index != 3'd0) & frame_free;

  assign hessian_go = tile_live & ~est_running & ~est_busy & ~hessian_done & (load_count != 4'd0);
  assign frame_go = tile_live & ~est_running & ~est_busy & hessian_done & (est_count != 4'd7)
                  & (load_count > est_frame);
  assign splat_go = tile_live & ~splat_running & ~splat_busy & ~splat_count[3]
                  & ((splat_count == 4'd0) ? ((load_count != 4'd0) & banks_free) : (est_count >= splat_count));
  assign norm_go = tile_live & splat_count[3] & ~splat_running & ~norm_running & ~norm_busy;
  assign sweep_go = sweep_request & ~sweep_running & ~est_running & ~est_busy & ~splat_running & ~splat_busy
                  & ~norm_running & ~norm_busy & mbist_quiet;

  // A frame-0 header already in the input's holding register, such as the one that abandoned a tile, belongs
  // to a tile in flight. It opens its tile even with MBIST asked for, and the grant waits for that tile.
  assign header_waiting = header_valid & (header_index == 3'd0);

  assign normalizer_near_end = ~norm_running | ((norm_beats_left != 10'd0) & (norm_beats_left <= OPEN_BEATS_LEFT));
  assign open_next = ~tile_active & ~accept_tile & ~tile_error & ~sweep_request & ~sweep_running
                   & (~mbist_request | header_waiting) & ~mbist_select & mbist_quiet & ~est_running
                   & ~splat_running & normalizer_near_end;

  // MBIST may take the macros only between tiles, once the last tile has left and no sweep is due
  assign core_idle = ~tile_open & ~tile_active & ~header_waiting & ~est_running & ~est_busy & ~splat_running
                   & ~splat_busy & ~norm_running & ~norm_busy & ~sweep_request & ~sweep_running;

  assign hold_off = sweep_request | sweep_running;

  // Tile progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
      tile_active <= 1'b0;
      loading <= 1'b0;
      load_count <= 4'd0;
      hessian_done <= 1'b0;
      est_count <= 4'd0;
      splat_count <= 4'd0;
    end else begin
      tile_open <= open_next;

      if (accept_tile) begin
        tile_active <= 1'b1;
        loading <= 1'b1;
        load_count <= 4'd0;
        hessian_done <= 1'b0;
        est_count <= 4'd0;
        splat_count <= 4'd0;
      end else begin
        if (tile_error || norm_go) begin
          tile_active <= 1'b0;
        end

        if (tile_error) begin
          loading <= 1'b0;
        end else if (accept_frame) begin
          loading <= 1'b1;
        end else if (frame_loaded) begin
          loading <= 1'b0;
        end

        if (frame_loaded) begin
          load_count <= load_count + 4'd1;
        end

        if (est_done && est_hessian) begin
          hessian_done <= 1'b1;
        end

        if (est_done && !est_hessian) begin
          est_count <= est_frame;
        end

        if (splat_done) begin
          splat_count <= splat_count + 4'd1;
        end
      end
    end
  end

  // Pass starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_start_hessian <= 1'b0;
      est_start_frame <= 1'b0;
      est_buffer <= 1'b0;
      est_running <= 1'b0;
      est_hessian <= 1'b0;
      splat_start <= 1'b0;
      splat_buffer <= 1'b0;
      splat_shift_x <= 12'd0;
      splat_shift_y <= 12'd0;
      splat_running <= 1'b0;
      norm_start <= 1'b0;
      norm_running <= 1'b0;
      sweep_start <= 1'b0;
      sweep_request <= 1'b1;
      sweep_running <= 1'b0;
      mbist_previous <= 1'b0;
      quiet_history <= 3'b000;
    end else begin
      est_start_hessian <= hessian_go;
      est_start_frame <= frame_go;
      splat_start <= splat_go;
      norm_start <= norm_go;
      sweep_start <= sweep_go;
      mbist_previous <= mbist_select;
      quiet_history <= {quiet_history[1:0], ~mbist_select};

      if (hessian_go || frame_go) begin
        est_running <= 1'b1;
        est_hessian <= hessian_go;
      end else if (est_done) begin
        est_running <= 1'b0;
        est_hessian <= 1'b0;
      end

      if (frame_go) begin
        est_buffer <= est_frame[0];
      end

      if (splat_go) begin
        splat_running <= 1'b1;
        splat_buffer <= splat_frame[0];
        splat_shift_x <= frame_shift_x;
        splat_shift_y <= frame_shift_y;
      end else if (splat_done) begin
        splat_running <= 1'b0;
      end

      if (norm_go) begin
        norm_running <= 1'b1;
      end else if (norm_done) begin
        norm_running <= 1'b0;
      end

      // The last March element leaves a test pattern in the banks, so every MBIST run is followed by a sweep.
      if (tile_error || (mbist_previous && !mbist_select)) begin
        sweep_request <= 1'b1;
      end else if (sweep_go) begin
        sweep_request <= 1'b0;
      end

      if (sweep_go) begin
        sweep_running <= 1'b1;
      end else if (sweep_done) begin
        sweep_running <= 1'b0;
      end
    end
  end

  // Buffer owners
  // Owners follow the running flags one cycle late, which is when a unit can first issue a request after
  // its start pulse, and they also cover the last request a unit issues before its done pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_owner <= OWNER_IDLE;
      current_a_owner <= OWNER_IDLE;
      current_b_owner <= OWNER_IDLE;
    end else begin
      if (loading && load_count == 4'd0) begin
        reference_owner <= OWNER_INPUT;
      end else if (est_running) begin
        reference_owner <= OWNER_FETCH;
      end else begin
        reference_owner <= OWNER_IDLE;
      end

      if (loading && !load_count[0]) begin
        current_a_owner <= OWNER_INPUT;
      end else if (est_running && !est_hessian && !est_frame[0]) begin
        current_a_owner <= OWNER_FETCH;
      end else if (splat_running && !splat_frame[0]) begin
        current_a_owner <= OWNER_SPLAT;
      end else begin
        current_a_owner <= OWNER_IDLE;
      end

      if (loading && load_count[0]) begin
        current_b_owner <= OWNER_INPUT;
      end else if (est_running && !est_hessian && est_frame[0]) begin
        current_b_owner <= OWNER_FETCH;
      end else if (splat_running && splat_frame[0]) begin
        current_b_owner <= OWNER_SPLAT;
      end else begin
        current_b_owner <= OWNER_IDLE;
      end
    end
  end

  // Clock enables
  // Each gated unit keeps its clock for a few cycles after its last busy or done, so its done pulse and
  // request flops return to idle before the clock stops.
  assign est_activity = hessian_go | frame_go | est_running | est_busy | est_done;
  assign splat_activity = splat_go | splat_running | splat_busy | splat_done;
  assign norm_activity = norm_go | norm_running | norm_busy | norm_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_hangover <= 3'd0;
      splat_hangover <= 3'd0;
      norm_hangover <= 3'd0;
      est_clock_en <= 1'b0;
      splat_clock_en <= 1'b0;
      norm_clock_en <= 1'b0;
    end else begin
      est_hangover <= est_activity ? HANGOVER : est_hangover - {2'b00, est_hangover != 3'd0};
      splat_hangover <= splat_activity ? HANGOVER : splat_hangover - {2'b00, splat_hangover != 3'd0};
      norm_hangover <= norm_activity ? HANGOVER : norm_hangover - {2'b00, norm_hangover != 3'd0};
      est_clock_en <= est_activity | (est_hangover != 3'd0);
      splat_clock_en <= splat_activity | (splat_hangover != 3'd0);
      norm_clock_en <= norm_activity | (norm_hangover != 3'd0);
    end
  end

  // Clock gates of the tile record, the finished record and the last-tile record
  // Each record loads only on its event, so its registers stand behind a clock gate opened by that event.
  logic estimate_load;
  logic clk_tile_record;
  logic clk_coarse;
  logic clk_estimate;
  logic clk_finished;
  logic clk_last;

  assign estimate_load = est_done && tile_active && !est_hessian;

  srs_clock_gate u_tile_record_gate (
    .clk       (clk),
    .enable    (accept_tile),
    .scan_en   (scan_en),
    .gated_clk (clk_tile_record)
  );

  srs_clock_gate u_coarse_gate (
    .clk       (clk),
    .enable    (accept_tile || accept_frame),
    .scan_en   (scan_en),
    .gated_clk (clk_coarse)
  );

  srs_clock_gate u_estimate_gate (
    .clk       (clk),
    .enable    (estimate_load),
    .scan_en   (scan_en),
    .gated_clk (clk_estimate)
  );

  srs_clock_gate u_finished_gate (
    .clk       (clk),
    .enable    (norm_go),
    .scan_en   (scan_en),
    .gated_clk (clk_finished)
  );

  srs_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (norm_done),
    .scan_en   (scan_en),
    .gated_clk (clk_last)
  );

  // Tile record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_singular <= 1'b0;
    end else begin
      if (accept_tile) begin
        tile_singular <= 1'b0;
      end

      if (est_done && tile_active) begin
        tile_singular <= est_singular;
      end
    end
  end

  always_ff @(posedge clk_tile_record or negedge rst_n) begin
    if (!rst_n) begin
      tile_lambda <= 32'h0010_0000;
      tile_threshold <= 8'd0;
      tile_det_floor <= 32'h1000_0000;
      tile_tag <= 16'd0;
    end else begin
      tile_lambda <= lambda;
      tile_threshold <= threshold;
      tile_det_floor <= det_floor;
      tile_tag <= header_tag;
    end
  end

  always_ff @(posedge clk_coarse or negedge rst_n) begin
    if (!rst_n) begin
      coarse_x <= '0;
      coarse_y <= '0;
    end else begin
      coarse_x[header_index] <= header_coarse_x;
      coarse_y[header_index] <= header_coarse_y;
    end
  end

  always_ff @(posedge clk_estimate or negedge rst_n) begin
    if (!rst_n) begin
      shift_x <= '0;
      shift_y <= '0;
      iterations <= '0;
      clamped <= '0;
      unconverged <= '0;
    end else begin
      shift_x[est_frame[2:0]] <= est_shift_x;
      shift_y[est_frame[2:0]] <= est_shift_y;
      iterations[est_frame[2:0]] <= est_iterations;
      clamped[est_frame[2:0]] <= est_clamped;
      unconverged[est_frame[2:0]] <= est_unconverged;
    end
  end

  // Shift of the frame to splat, zero for frame 0
  always_comb begin
    frame_shift_x = 12'd0;
    frame_shift_y = 12'd0;
    for (int f = 1; f < 8; f++) begin
      if (splat_frame == 3'(f)) begin
        frame_shift_x = shift_x[f];
        frame_shift_y = shift_y[f];
      end
    end
  end

  // Reported shift, coarse offset in whole pixels plus the estimate in 1/256 pixel
  always_comb begin
    for (int f = 1; f < 8; f++) begin
      tile_shifts[f][15:0] = {coarse_x[f], 8'h00} + {{4{shift_x[f][11]}}, shift_x[f]};
      tile_shifts[f][31:16] = {coarse_y[f], 8'h00} + {{4{shift_y[f][11]}}, shift_y[f]};
    end
  end

  // The next tile can overwrite the record while this one is still streaming out, so it moves here at the
  // normalizer start.
  always_ff @(posedge clk_finished or negedge rst_n) begin
    if (!rst_n) begin
      finished_tag <= 16'd0;
      finished_singular <= 1'b0;
      finished_coarse <= 16'd0;
      finished_shifts <= '0;
      finished_iterations <= '0;
      finished_clamped <= '0;
      finished_unconverged <= '0;
    end else begin
      finished_tag <= tile_tag;
      finished_singular <= tile_singular;
      finished_coarse <= {coarse_y[0], coarse_x[0]};
      finished_shifts <= tile_shifts;
      finished_iterations <= iterations;
      finished_clamped <= clamped;
      finished_unconverged <= unconverged;
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
      status_clearing <= 1'b0;
      tile_count <= 32'd0;
      error_count <= 32'd0;
      dropped_beats <= 32'd0;
    end else begin
      status_busy <= tile_active | est_running | splat_running | norm_running;
      status_clearing <= sweep_request | sweep_running;

      if (norm_done) begin
        tile_count <= tile_count + 32'd1;
      end

      if (tile_error) begin
        error_count <= error_count + 32'd1;
      end

      if (beat_dropped && dropped_beats != 32'hFFFF_FFFF) begin
        dropped_beats <= dropped_beats + 32'd1;
      end
    end
  end

  // Events for the register file
  // The toggles and the flags that go with TILE_DONE take the register file's reset, through two flops of clk,
  // and not the core's reset. A core reset two edges after an event would otherwise clear the toggle before the
  // register file's next axil_aclk edge had sampled it.
  always_ff @(posedge clk or negedge event_rst_n) begin
    if (!event_rst_n) begin
      done_toggle <= 1'b0;
      done_singular <= 1'b0;
      done_clamped <= 1'b0;
      done_unconverged <= 1'b0;
      error_toggle <= 1'b0;
    end else begin
      if (norm_done) begin
        done_toggle <= ~done_toggle;
        done_singular <= finished_singular;
        done_clamped <= |finished_clamped;
        done_unconverged <= |finished_unconverged;
      end

      if (tile_error) begin
        error_toggle <= ~error_toggle;
      end
    end
  end

  always_ff @(posedge clk_last or negedge rst_n) begin
    if (!rst_n) begin
      last_tag <= 16'd0;
      last_singular <= 1'b0;
      last_clamped <= '0;
      last_unconverged <= '0;
      last_coarse <= 16'd0;
      last_frame_shifts <= '0;
      last_frame_iterations <= '0;
    end else begin
      last_tag <= finished_tag;
      last_singular <= finished_singular;
      last_clamped <= finished_clamped;
      last_unconverged <= finished_unconverged;
      last_coarse <= finished_coarse;
      last_frame_shifts <= finished_shifts;
      last_frame_iterations <= finished_iterations;
    end
  end

  // Frame 0 has no estimate, so its shift is the coarse offset alone and its iteration count is 0
  assign last_shifts = {last_frame_shifts, last_coarse[15:8], 8'h00, last_coarse[7:0], 8'h00};
  assign last_iterations = {last_frame_iterations, 3'd0};

  // Buffer and pass exclusion
  // The reset reaches the flags only on the second clock edge after power-up, so the checks wait for it.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(splat_running && est_running && !est_hessian && (splat_frame[0] == est_frame[0])));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(sweep_running && (splat_running || norm_running)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(splat_go && splat_count == 4'd0 && norm_running));

endmodule
