// Estimator unit testbench: fetch, lanes and solver against model vectors
`timescale 1ns / 1ps

module srs_estimator_tb;

  parameter int LANES = 8;
  localparam int PIXELS = 768;
  localparam int MAX_WORDS = 200000;
  localparam int HESSIAN_LIMIT = 190;
  localparam int ITERATION_LIMIT = 120;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.125 clk = ~clk;

  // Engine
  logic        est_start_hessian;
  logic        est_start_frame;
  logic [31:0] lambda;
  logic [7:0]  threshold;
  logic [31:0] det_floor;
  logic        est_busy;
  logic        est_done;
  logic [11:0] est_shift_x;
  logic [11:0] est_shift_y;
  logic [2:0]  est_iterations;
  logic        est_singular;
  logic        est_clamped;
  logic        est_unconverged;

  logic                 sweep_start;
  logic                 sweep_hessian;
  logic [9:0]           warp_x;
  logic [9:0]           warp_y;
  logic                 ref_rd_en;
  logic [5:0]           ref_rd_seg;
  logic                 cur_rd_en;
  logic [5:0]           cur_rd_seg;
  logic [191:0]         ref_rdata;
  logic [191:0]         cur_rdata;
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

  srs_fetch #(.LANES(LANES)) u_fetch (
    .clk, .rst_n, .scan_en(1'b0), .sweep_start, .sweep_hessian, .warp_x, .warp_y,
    .ref_rd_en, .ref_rd_seg, .cur_rd_en, .cur_rd_seg, .ref_rdata, .cur_rdata,
    .lane_clear, .lane_hessian, .lane_frac_x, .lane_frac_y, .lane_valid, .lane_last, .lane_window
  );

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    srs_lane u_lane (
      .clk, .rst_n,
      .scan_en      (1'b0),
      .pass_clear   (lane_clear),
      .pass_hessian (lane_hessian),
      .frac_x       (lane_frac_x),
      .frac_y       (lane_frac_y),
      .pixel_valid  (lane_valid[n]),
      .pixel_last   (lane_last),
      .window       (lane_window[n*108 +: 108]),
      .sum_select   (lane_sum_select),
      .sum_load     (lane_sum_load),
      .sum_out      (lane_sum[n*40 +: 40]),
      .sums_ready   (lane_ready[n])
    );
  end

  srs_solver #(.LANES(LANES)) u_solver (
    .clk, .rst_n, .scan_en(1'b0), .est_start_hessian, .est_start_frame, .lambda, .threshold, .det_floor,
    .est_busy, .est_done, .est_shift_x, .est_shift_y, .est_iterations, .est_singular, .est_clamped,
    .est_unconverged, .sweep_start, .sweep_hessian, .warp_x, .warp_y,
    .lane_sum_select, .lane_sum_load, .lane_sum, .lane_ready
  );

  // Tile buffers
  // Read data appears two cycles after the request cycle, and is scrambled otherwise so that
  // a sample taken in the wrong cycle shows up.
  logic [11:0]  reference [PIXELS];
  logic [11:0]  current [PIXELS];
  logic [191:0] ref_array;
  logic [191:0] cur_array;
  logic         ref_array_valid;
  logic         cur_array_valid;

  function automatic logic [191:0] segment(input logic [11:0] frame [PIXELS], input logic [5:0] index);
    for (int i = 0; i < 16; i++) begin
      segment[12*i +: 12] = frame[16*index + i];
    end
  endfunction

  always_ff @(posedge clk) begin
    ref_array_valid <= ref_rd_en;
    cur_array_valid <= cur_rd_en;
    ref_array       <= segment(reference, ref_rd_seg);
    cur_array       <= segment(current, cur_rd_seg);
    ref_rdata       <= ref_array_valid ? ref_array : {6{$urandom()}};
    cur_rdata       <= cur_array_valid ? cur_array : {6{$urandom()}};
  end

  // Vectors
  logic [63:0] vectors [MAX_WORDS];
  int          cursor;
  int          errors;
  int          checks;

  function automatic logic [63:0] next_word();
    next_word = vectors[cursor];
    cursor++;
  endfunction

  task automatic expect_equal(input string what, input logic [63:0] actual, input logic [63:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      $display("MISMATCH %s: got %0h, expected %0h", what, actual, expected);
    end
  endtask

  // Read protocol checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(cur_rd_en && lane_hessian))
        else $error("current buffer read during the Hessian sweep");
      assert (!ref_rd_en || ref_rd_seg < 6'd48) else $error("reference segment out of range");
      assert (!cur_rd_en || cur_rd_seg < 6'd48) else $error("current segment out of range");
    end
  end

  // Iteration checks
  logic [63:0] expected_steps [4][6];
  int          frame_label;
  int          tile_label;
  int          step_count;
  int          sweep_cycles;
  int          worst_iteration;
  int          worst_hessian;
  int          worst_frame;

  logic [63:0] expected_inverse [3];
  logic [63:0] expected_det1;

  always @(posedge clk) begin
    if (rst_n) begin
      string where;
      where = $sformatf("tile %0d frame %0d iteration %0d", tile_label, frame_label, step_count + 1);
      case (u_solver.state.name())
        "HESSIAN_SCALE": begin
          expect_equal($sformatf("tile %0d a", tile_label), 64'($unsigned(u_solver.work_a)), expected_inverse[0]);
          expect_equal($sformatf("tile %0d c", tile_label), 64'($unsigned(u_solver.work_b)), expected_inverse[1]);
          expect_equal($sformatf("tile %0d d", tile_label), 64'($unsigned(u_solver.work_c)), expected_inverse[2]);
        end
        "DET_LENGTH": begin
          expect_equal($sformatf("tile %0d det1", tile_label), 64'(u_solver.det1), expected_det1);
        end
        "NORMALIZE_BX": begin
          expect_equal({where, " bx"}, 64'($unsigned(u_solver.work_a)), expected_steps[step_count][0]);
          expect_equal({where, " by"}, 64'($unsigned(u_solver.work_b)), expected_steps[step_count][1]);
        end
        "P_UPDATE": begin
          expect_equal({where, " dpx"}, 64'($unsigned(u_solver.dpx)), expected_steps[step_count][2]);
          expect_equal({where, " dpy"}, 64'($unsigned(u_solver.dpy)), expected_steps[step_count][3]);
          step_count++;
        end
        default: begin
        end
      endcase
    end
  end

  logic counting;
  logic counting_hessian;

  always @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
    end else begin
      if (counting && (sweep_start || est_done) && !counting_hessian && sweep_cycles > worst_iteration) begin
        worst_iteration = sweep_cycles;
      end
      if (sweep_start) begin
        counting         <= 1'b1;
        counting_hessian <= sweep_hessian;
        sweep_cycles = 1;
      end else if (est_done) begin
        counting <= 1'b0;
      end else begin
        sweep_cycles++;
      end
    end
  end

  task automatic wait_done(input int limit, output int cycles);
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
      if (cycles > limit) begin
        $error("estimator did not finish within %0d cycles", limit);
        $finish;
      end
    end while (!est_done);
  endtask

  task automatic run_tile();
    int cycles;

    lambda    = 32'(next_word());
    threshold = 8'(next_word());
    det_floor = 32'(next_word());
    for (int i = 0; i < PIXELS; i++) begin
      reference[i] = 12'(next_word());
    end
    for (int i = 0; i < 3; i++) begin
      expected_inverse[i] = next_word();
    end
    expected_det1 = next_word();
    frame_label = 0;

    @(negedge clk);
    est_start_hessian = 1'b1;
    @(negedge clk);
    est_start_hessian = 1'b0;
    wait_done(1000, cycles);
    if (cycles > worst_hessian) begin
      worst_hessian = cycles;
    end

    expect_equal($sformatf("tile %0d mm_xx", tile_label), 64'($unsigned(u_solver.mm_xx)), next_word());
    expect_equal($sformatf("tile %0d mm_xy", tile_label), 64'($unsigned(u_solver.mm_xy)), next_word());
    expect_equal($sformatf("tile %0d mm_yy", tile_label), 64'($unsigned(u_solver.mm_yy)), next_word());
    expect_equal($sformatf("tile %0d E", tile_label), 64'($unsigned(u_solver.exponent)), next_word());
    expect_equal($sformatf("tile %0d singular", tile_label), 64'(est_singular), next_word());

    for (int f = 1; f < 8; f++) begin
      logic [63:0] expected_iterations;
      logic [63:0] expected_x;
      logic [63:0] expected_y;
      logic [63:0] expected_clamped;
      logic [63:0] expected_unconverged;

      for (int i = 0; i < PIXELS; i++) begin
        current[i] = 12'(next_word());
      end
      expected_iterations = next_word();
      expected_x = next_word();
      expected_y = next_word();
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 6; k++) begin
          expected_steps[n][k] = next_word();
        end
      end
      expected_clamped = next_word();
      expected_unconverged = next_word();
      frame_label = f;
      step_count = 0;

      @(negedge clk);
      est_start_frame = 1'b1;
      @(negedge clk);
      est_start_frame = 1'b0;
      wait_done(1000, cycles);
      if (cycles > worst_frame) begin
        worst_frame = cycles;
      end

      expect_equal($sformatf("tile %0d frame %0d iterations", tile_label, f), 64'(est_iterations),
                   expected_iterations);
      expect_equal($sformatf("tile %0d frame %0d px", tile_label, f), 64'($unsigned(est_shift_x)), expected_x);
      expect_equal($sformatf("tile %0d frame %0d py", tile_label, f), 64'(est_shift_y), expected_y);
      expect_equal($sformatf("tile %0d frame %0d steps", tile_label, f), 64'(step_count),
                   expected_iterations);
      expect_equal($sformatf("tile %0d frame %0d clamped", tile_label, f), 64'(est_clamped), expected_clamped);
      expect_equal($sformatf("tile %0d frame %0d unconverged", tile_label, f), 64'(est_unconverged),
                   expected_unconverged);
    end
  endtask

  initial begin
    string path;
    int tiles;

    est_start_hessian = 1'b0;
    est_start_frame   = 1'b0;
    lambda            = '0;
    threshold         = '0;
    det_floor         = '0;
    errors            = 0;
    checks            = 0;
    cursor            = 0;
    worst_iteration   = 0;
    worst_hessian     = 0;
    worst_frame       = 0;
    sweep_cycles      = 0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    $readmemh(path, vectors);
    tiles = int'(next_word());

    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    for (int t = 0; t < tiles; t++) begin
      tile_label = t;
      run_tile();
    end

    $display("FIGURE est_hessian_cycles %0d", worst_hessian);
    $display("FIGURE est_iteration_cycles %0d", worst_iteration);
    $display("FIGURE est_frame_cycles %0d", worst_frame);
    if (worst_hessian > HESSIAN_LIMIT || worst_iteration > ITERATION_LIMIT) begin
      errors++;
      $display("MISMATCH cycle budget: Hessian %0d (limit %0d), iteration %0d (limit %0d)",
               worst_hessian, HESSIAN_LIMIT, worst_iteration, ITERATION_LIMIT);
    end
    $display("%0d tiles, %0d checks, %0d errors", tiles, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("estimator mismatches");
    end
    $finish;
  end

endmodule
