// Reduction, 2x2 solve and shift update of the estimator.
// The solver starts each sweep, reads the lanes' sums through a three-stage adder tree, and
// then steps through a short sequence sharing two multipliers. After the Hessian sweep it forms
// the scaled inverse of H + lambda*I with a sequential divider. After each frame sweep it forms
// dp = M*b, updates and clamps p, and either stops or starts the next iteration. est_clamped tells that at
// least one update of the frame's p was clamped, in x or in y.
module srs_solver #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                est_start_hessian,
  input  logic                est_start_frame,
  input  logic [31:0]         lambda,
  input  logic [7:0]          threshold,
  input  logic [31:0]         det_floor,
  output logic                est_busy,
  output logic                est_done,
  output logic [11:0]         est_shift_x,
  output logic [11:0]         est_shift_y,
  output logic [2:0]          est_iterations,
  output logic                est_singular,
  output logic                est_clamped,
  output logic                est_unconverged,
  output logic                sweep_start,
  output logic                sweep_hessian,
  output logic [9:0]          warp_x,
  output logic [9:0]          warp_y,
  output logic [1:0]          lane_sum_select,
  output logic                lane_sum_load,
  input  logic [LANES*40-1:0] lane_sum,
  input  logic [LANES-1:0]    lane_ready
);

  localparam int MAX_ITERATIONS = 4;
  localparam int QUOTIENT_BITS = 19;
  localparam logic signed [11:0] SHIFT_LIMIT = 12'sd511;

  typedef enum logic [4:0] {
    IDLE,
    SWEEP,
    GATHER,
    HESSIAN_SCALE,
    NORMALIZE_A,
    NORMALIZE_D,
    NORMALIZE_C,
    DET_PRODUCT,
    DET_SUBTRACT,
    DET_LENGTH,
    DIVIDE,
    M_PRODUCT_1,
    M_PRODUCT_2,
    M_PRODUCT_3,
    M_MAGNITUDE,
    M_SCALE,
    NORMALIZE_XX,
    NORMALIZE_XY,
    NORMALIZE_YY,
    B_SCALE,
    NORMALIZE_BX,
    NORMALIZE_BY,
    T_PARTIAL,
    T_SUM,
    DP_X,
    DP_Y,
    P_UPDATE
  } state_t;

  state_t state;

  function automatic logic [6:0] bit_length(input logic [39:0] value);
    bit_length = '0;
    for (int i = 0; i < 40; i++) begin
      if (value[i]) begin
        bit_length = 7'(i + 1);
      end
    end
  endfunction

  function automatic logic [39:0] magnitude(input logic signed [39:0] value);
    magnitude = value[39] ? 40'(-value) : value;
  endfunction

  // Sum readout
  // Each lane registers the selected sum, so element n sits on lane_sum one cycle after it was
  // selected. Frame sweeps need only bx and by.
  logic       readout_active;
  logic [1:0] readout_index;
  logic       readout_last;
  logic       feed_valid;
  logic [1:0] feed_index;

  assign readout_last = (readout_index == (sweep_hessian ? 2'd2 : 2'd1));

  // The lanes' sum outputs load in the cycles whose sum the tree takes next, the ones that set feed_valid.
  assign lane_sum_load = (state == SWEEP && (&lane_ready)) || (readout_active && !readout_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_active  <= 1'b0;
      readout_index   <= '0;
      lane_sum_select <= '0;
      feed_valid      <= 1'b0;
      feed_index      <= '0;
    end else begin
      feed_valid <= 1'b0;
      if (state == SWEEP && (&lane_ready)) begin
        readout_active  <= 1'b1;
        readout_index   <= '0;
        lane_sum_select <= 2'd1;
        feed_valid      <= 1'b1;
        feed_index      <= 2'd0;
      end else if (readout_active) begin
        if (readout_last) begin
          readout_active  <= 1'b0;
          lane_sum_select <= 2'd0;
        end else begin
          readout_index   <= readout_index + 2'd1;
          lane_sum_select <= readout_index + 2'd2;
          feed_valid      <= 1'b1;
          feed_index      <= readout_index + 2'd1;
        end
      end
    end
  end

  // Adder tree
  // Three register stages over up to eight lanes, and the element index travels with the sum.
  logic signed [39:0] lane_value [8];
  logic signed [39:0] tree_1 [4];
  logic signed [39:0] tree_2 [2];
  logic signed [39:0] tree_total;
  logic       tree_1_valid;
  logic       tree_2_valid;
  logic       tree_valid;
  logic [1:0] tree_1_index;
  logic [1:0] tree_2_index;
  logic [1:0] tree_index;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_value[i] = '0;
    end
    for (int i = 0; i < LANES; i++) begin
      lane_value[i] = lane_sum[i*40 +: 40];
    end
  end

  // Each stage's sums load only with a sum in it, behind a clock gate on that stage's valid.
  logic clk_tree_1;
  logic clk_tree_2;
  logic clk_tree_total;

  srs_clock_gate u_tree_1_gate (
    .clk       (clk),
    .enable    (feed_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_tree_1)
  );

  srs_clock_gate u_tree_2_gate (
    .clk       (clk),
    .enable    (tree_1_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_tree_2)
  );

  srs_clock_gate u_tree_total_gate (
    .clk       (clk),
    .enable    (tree_2_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_tree_total)
  );

  always_ff @(posedge clk_tree_1 or negedge rst_n) begin
    if (!rst_n) begin
      tree_1 <= '{default: '0};
    end else begin
      for (int i = 0; i < 4; i++) begin
        tree_1[i] <= lane_value[2*i] + lane_value[2*i+1];
      end
    end
  end

  always_ff @(posedge clk_tree_2 or negedge rst_n) begin
    if (!rst_n) begin
      tree_2 <= '{default: '0};
    end else begin
      tree_2[0] <= tree_1[0] + tree_1[1];
      tree_2[1] <= tree_1[2] + tree_1[3];
    end
  end

  always_ff @(posedge clk_tree_total or negedge rst_n) begin
    if (!rst_n) begin
      tree_total <= '0;
    end else begin
      tree_total <= tree_2[0] + tree_2[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_1_valid <= 1'b0;
      tree_2_valid <= 1'b0;
      tree_valid   <= 1'b0;
      tree_1_index <= '0;
      tree_2_index <= '0;
      tree_index   <= '0;
    end else begin
      tree_1_valid <= feed_valid;
      tree_2_valid <= tree_1_valid;
      tree_valid   <= tree_2_valid;
      tree_1_index <= feed_index;
      tree_2_index <= tree_1_index;
      tree_index   <= tree_2_index;
    end
  end

  // Shared multipliers
  logic signed [19:0] mult_1_x;
  logic signed [19:0] mult_1_y;
  logic signed [19:0] mult_2_x;
  logic signed [19:0] mult_2_y;
  logic signed [39:0] product_1;
  logic signed [39:0] product_2;

  // Working values
  // Three working registers hold H + lambda*I and then the unscaled M after the Hessian sweep,
  // and b and then t in an iteration.
  logic signed [39:0] work_a;
  logic signed [39:0] work_b;
  logic signed [39:0] work_c;
  logic [5:0]         scale_h;
  logic [17:0]        a1;
  logic [17:0]        d1;
  logic signed [18:0] c1;
  logic [35:0]        det1;
  logic [5:0]         det_length;
  logic [36:0]        remainder;
  logic [18:0]        quotient;
  logic [4:0]         divide_count;
  logic [5:0]         scale_m;
  logic signed [17:0] mm_xx;
  logic signed [17:0] mm_xy;
  logic signed [17:0] mm_yy;
  logic signed [7:0]  exponent;

  logic [39:0]        scale_bits;
  logic [5:0]         scale_b;
  logic signed [17:0] bbx;
  logic signed [17:0] bby;
  logic signed [7:0]  shift_amount;
  logic signed [11:0] dpx;
  logic signed [11:0] dpy;
  logic signed [11:0] px;
  logic signed [11:0] py;
  logic               clamped;
  logic [2:0]         iterations;

  always_comb begin
    mult_1_x = '0;
    mult_1_y = '0;
    mult_2_x = '0;
    mult_2_y = '0;
    case (state)
      DET_PRODUCT: begin
        mult_1_x = $signed({2'b00, a1});
        mult_1_y = $signed({2'b00, d1});
        mult_2_x = 20'(c1);
        mult_2_y = 20'(c1);
      end
      M_PRODUCT_1: begin
        mult_1_x = $signed({2'b00, d1});
        mult_1_y = $signed({1'b0, quotient});
        mult_2_x = 20'(c1);
        mult_2_y = $signed({1'b0, quotient});
      end
      M_PRODUCT_2: begin
        mult_1_x = $signed({2'b00, a1});
        mult_1_y = $signed({1'b0, quotient});
      end
      NORMALIZE_BY: begin
        mult_1_x = 20'(mm_xx);
        mult_1_y = 20'(bbx);
        mult_2_x = 20'(mm_xy);
        mult_2_y = 20'(bbx);
      end
      T_PARTIAL: begin
        mult_1_x = 20'(mm_xy);
        mult_1_y = 20'(bby);
        mult_2_x = 20'(mm_yy);
        mult_2_y = 20'(bby);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_1 <= '0;
      product_2 <= '0;
    end else begin
      product_1 <= 40'(mult_1_x * mult_1_y);
      product_2 <= 40'(mult_2_x * mult_2_y);
    end
  end

  // Rounding and shift of t
  // Right shifts beyond 36 give 0 for any |t| < 2^35, and left shifts beyond 12 saturate any
  // nonzero t, so we clamp the amount to -12..36 and do both directions as one right shift of
  // t*4096 by 0..48.
  logic [5:0]         scale_amount;
  logic signed [39:0] round_constant;
  logic signed [39:0] t_selected;
  logic signed [51:0] t_scaled;
  logic signed [11:0] dp_value;

  always_comb begin
    if (shift_amount > 8'sd36) begin
      scale_amount = 6'd48;
    end else if (shift_amount < -8'sd12) begin
      scale_amount = 6'd0;
    end else begin
      scale_amount = 6'(shift_amount + 8'sd12);
    end
    round_constant = '0;
    if (shift_amount > 8'sd0) begin
      round_constant[scale_amount - 6'd13] = 1'b1;
    end
  end

  assign t_selected = (state == DP_X) ? work_a : work_b;
  assign t_scaled   = $signed({t_selected, 12'h000}) >>> scale_amount;

  always_comb begin
    if (t_scaled > 52'sd2047) begin
      dp_value = 12'sd2047;
    end else if (t_scaled < -52'sd2048) begin
      dp_value = -12'sd2048;
    end else begin
      dp_value = t_scaled[11:0];
    end
  end

  function automatic logic signed [11:0] clamp_shift(input logic signed [11:0] position,
                                                     input logic signed [11:0] step);
    logic signed [12:0] moved;
    moved = 13'(position) - 13'(step);
    if (moved > 13'(SHIFT_LIMIT)) begin
      clamp_shift = SHIFT_LIMIT;
    end else if (moved < -13'(SHIFT_LIMIT)) begin
      clamp_shift = -SHIFT_LIMIT;
    end else begin
      clamp_shift = moved[11:0];
    end
  endfunction

  function automatic logic clamp_hit(input logic signed [11:0] position, input logic signed [11:0] step);
    logic signed [12:0] moved;
    moved = 13'(position) - 13'(step);
    clamp_hit = (moved > 13'(SHIFT_LIMIT)) || (moved < -13'(SHIFT_LIMIT));
  endfunction

  // Stop test
  logic [11:0] dpx_magnitude;
  logic [11:0] dpy_magnitude;
  logic        converged;

  assign dpx_magnitude = dpx[11] ? 12'(-dpx) : dpx;
  assign dpy_magnitude = dpy[11] ? 12'(-dpy) : dpy;
  assign converged     = (threshold != 8'd0) && (dpx_magnitude <= 12'(threshold))
                      && (dpy_magnitude <= 12'(threshold));

  // Shared length encoder and normalizing shifter
  logic [39:0]        length_source;
  logic [6:0]         length_value;
  logic [6:0]         length_scale;
  logic signed [39:0] shift_source;
  logic [5:0]         shift_by;
  logic signed [18:0] shifted;
  logic [39:0]        total_magnitude;
  logic [39:0]        with_lambda;
  logic [39:0]        det_difference;

  always_comb begin
    case (state)
      HESSIAN_SCALE: length_source = work_a | work_c;
      DET_LENGTH:    length_source = 40'(det1);
      default:       length_source = scale_bits;
    endcase
  end

  always_comb begin
    case (state)
      NORMALIZE_A, NORMALIZE_XX, NORMALIZE_BX: shift_source = work_a;
      NORMALIZE_D, NORMALIZE_YY:               shift_source = work_c;
      default:                                 shift_source = work_b;
    endcase
    case (state)
      NORMALIZE_A, NORMALIZE_D, NORMALIZE_C:    shift_by = scale_h;
      NORMALIZE_XX, NORMALIZE_XY, NORMALIZE_YY: shift_by = scale_m;
      default:                                  shift_by = scale_b;
    endcase
  end

  assign length_value    = bit_length(length_source);
  assign length_scale    = (state == HESSIAN_SCALE) ? 7'd18 : 7'd17;
  assign shifted         = 19'(shift_source >>> shift_by);
  assign total_magnitude = magnitude(tree_total);
  assign with_lambda     = tree_total + 40'(lambda);
  assign det_difference  = product_1 - product_2;

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      est_done       <= 1'b0;
      est_singular   <= 1'b0;
      sweep_start    <= 1'b0;
      sweep_hessian  <= 1'b0;
      work_a         <= '0;
      work_b         <= '0;
      work_c         <= '0;
      scale_h        <= '0;
      a1             <= '0;
      d1             <= '0;
      c1             <= '0;
      det1           <= '0;
      det_length     <= '0;
      remainder      <= '0;
      quotient       <= '0;
      divide_count   <= '0;
      scale_m        <= '0;
      mm_xx          <= '0;
      mm_xy          <= '0;
      mm_yy          <= '0;
      exponent       <= '0;
      scale_bits     <= '0;
      scale_b        <= '0;
      bbx            <= '0;
      bby            <= '0;
      shift_amount   <= '0;
      dpx            <= '0;
      dpy            <= '0;
      px             <= '0;
      py             <= '0;
      clamped        <= 1'b0;
      iterations     <= '0;
    end else begin
      est_done    <= 1'b0;
      sweep_start <= 1'b0;

      case (state)
        IDLE: begin
          if (est_start_hessian) begin
            sweep_start   <= 1'b1;
            sweep_hessian <= 1'b1;
            state         <= SWEEP;
          end else if (est_start_frame) begin
            px            <= '0;
            py            <= '0;
            clamped       <= 1'b0;
            iterations    <= '0;
            sweep_start   <= 1'b1;
            sweep_hessian <= 1'b0;
            state         <= SWEEP;
          end
        end

        SWEEP: begin
          if (&lane_ready) begin
            state <= GATHER;
          end
        end

        // Sums arrive one element a cycle from the tree
        GATHER: begin
          if (tree_valid) begin
            case (tree_index)
              2'd0: begin
                work_a     <= sweep_hessian ? with_lambda : tree_total;
                scale_bits <= total_magnitude;
              end
              2'd1: begin
                work_b     <= tree_total;
                scale_bits <= scale_bits | total_magnitude;
                if (!sweep_hessian) begin
                  state <= B_SCALE;
                end
              end
              default: begin
                work_c <= with_lambda;
                state  <= HESSIAN_SCALE;
              end
            endcase
          end
        end

        // Inverse of H + lambda*I
        HESSIAN_SCALE: begin
          scale_h <= (length_value > length_scale) ? 6'(length_value - length_scale) : 6'd0;
          state   <= NORMALIZE_A;
        end

        NORMALIZE_A: begin
          a1    <= 18'(shifted);
          state <= NORMALIZE_D;
        end

        NORMALIZE_D: begin
          d1    <= 18'(shifted);
          state <= NORMALIZE_C;
        end

        NORMALIZE_C: begin
          c1    <= 19'(shifted);
          state <= DET_PRODUCT;
        end

        DET_PRODUCT: begin
          state <= DET_SUBTRACT;
        end

        DET_SUBTRACT: begin
          if (det_difference[39] || det_difference == '0) begin
            det1 <= 36'd1;
          end else begin
            det1 <= det_difference[35:0];
          end
          state <= DET_LENGTH;
        end

        DET_LENGTH: begin
          est_singular <= (det1 < {4'h0, det_floor});
          det_length   <= 6'(length_value);
          det1         <= det1 << (7'd36 - length_value);
          remainder    <= 37'h08_0000_0000;
          quotient     <= '0;
          divide_count <= '0;
          state        <= DIVIDE;
        end

        // rq = floor(2^53 / det1) with det1 now normalized to 36 bits, one quotient bit a cycle
        DIVIDE: begin
          if (remainder >= {1'b0, det1}) begin
            quotient  <= {quotient[17:0], 1'b1};
            remainder <= 37'(remainder - {1'b0, det1}) << 1;
          end else begin
            quotient  <= {quotient[17:0], 1'b0};
            remainder <= remainder << 1;
          end
          divide_count <= divide_count + 5'd1;
          if (divide_count == 5'(QUOTIENT_BITS - 1)) begin
            state <= M_PRODUCT_1;
          end
        end

        M_PRODUCT_1: begin
          state <= M_PRODUCT_2;
        end

        M_PRODUCT_2: begin
          work_a <= product_1;
          work_b <= -product_2;
          state  <= M_PRODUCT_3;
        end

        M_PRODUCT_3: begin
          work_c <= product_1;
          state  <= M_MAGNITUDE;
        end

        M_MAGNITUDE: begin
          scale_bits <= work_a | magnitude(work_b) | work_c;
          state      <= M_SCALE;
        end

        M_SCALE: begin
          scale_m <= (length_value > length_scale) ? 6'(length_value - length_scale) : 6'd0;
          state   <= NORMALIZE_XX;
        end

        NORMALIZE_XX: begin
          mm_xx <= 18'(shifted);
          state <= NORMALIZE_XY;
        end

        NORMALIZE_XY: begin
          mm_xy <= 18'(shifted);
          state <= NORMALIZE_YY;
        end

        NORMALIZE_YY: begin
          mm_yy    <= 18'(shifted);
          exponent <= 8'(det_length) + 8'sd17 + 8'(scale_h) - 8'(scale_m);
          est_done <= 1'b1;
          state    <= IDLE;
        end

        // Update of p
        B_SCALE: begin
          scale_b <= (length_value > length_scale) ? 6'(length_value - length_scale) : 6'd0;
          state   <= NORMALIZE_BX;
        end

        NORMALIZE_BX: begin
          bbx          <= 18'(shifted);
          shift_amount <= exponent - 8'(scale_b) - 8'sd5;
          state        <= NORMALIZE_BY;
        end

        // The bbx products start while bby is formed
        NORMALIZE_BY: begin
          bby   <= 18'(shifted);
          state <= T_PARTIAL;
        end

        T_PARTIAL: begin
          work_a <= product_1 + round_constant;
          work_b <= product_2 + round_constant;
          state  <= T_SUM;
        end

        T_SUM: begin
          work_a <= work_a + product_1;
          work_b <= work_b + product_2;
          state  <= DP_X;
        end

        DP_X: begin
          dpx   <= dp_value;
          state <= DP_Y;
        end

        DP_Y: begin
          dpy   <= dp_value;
          state <= P_UPDATE;
        end

        P_UPDATE: begin
          px         <= clamp_shift(px, dpx);
          py         <= clamp_shift(py, dpy);
          clamped    <= clamped | clamp_hit(px, dpx) | clamp_hit(py, dpy);
          iterations <= iterations + 3'd1;
          if (converged || iterations == 3'(MAX_ITERATIONS - 1)) begin
            est_done <= 1'b1;
            state    <= IDLE;
          end else begin
            sweep_start <= 1'b1;
            state       <= SWEEP;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign est_busy       = (state != IDLE);
  assign est_shift_x    = px;
  assign est_shift_y    = py;
  assign est_iterations = iterations;
  assign est_clamped    = clamped;
  assign warp_x         = px[9:0];
  assign warp_y         = py[9:0];

  // No register, since iterations, dpx, dpy and threshold hold the last stop test's inputs until the next frame
  assign est_unconverged = (iterations == 3'(MAX_ITERATIONS)) && (threshold != 8'd0) && !converged;

endmodule
