// One pixel lane of the estimator.
// Every cycle the lane takes one template pixel with its reference neighbours and the four
// current-frame samples around the warped position. It forms the gradients, the bilinear
// warp and the error, and adds gx*e and gy*e into its own sums (gx*gx, gx*gy and gy*gy in
// the Hessian pass). The sums stay put until the next pass clears them, and the solver reads
// them one at a time through sum_out.
// Each stage's data registers and the sums stand behind a clock gate of their own, opened by the
// stage's valid, so that a lane without a pixel holds its data; the valid and last flags run free.
module srs_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_clear,
  input  logic         pass_hessian,
  input  logic [7:0]   frac_x,
  input  logic [7:0]   frac_y,
  input  logic         pixel_valid,
  input  logic         pixel_last,
  input  logic [107:0] window,
  input  logic [1:0]   sum_select,
  input  logic         sum_load,
  output logic [39:0]  sum_out,
  output logic         sums_ready
);

  // Window fields
  logic [11:0] ref_center;
  logic [11:0] ref_left;
  logic [11:0] ref_right;
  logic [11:0] ref_up;
  logic [11:0] ref_down;
  logic [11:0] cur_00;
  logic [11:0] cur_01;
  logic [11:0] cur_10;
  logic [11:0] cur_11;

  assign ref_center = window[11:0];
  assign ref_left   = window[23:12];
  assign ref_right  = window[35:24];
  assign ref_up     = window[47:36];
  assign ref_down   = window[59:48];
  assign cur_00     = window[71:60];
  assign cur_01     = window[83:72];
  assign cur_10     = window[95:84];
  assign cur_11     = window[107:96];

  // Stage 1: gradients and horizontal steps
  logic              valid_1;
  logic              last_1;
  logic signed [12:0] gx_1;
  logic signed [12:0] gy_1;
  logic [11:0]        center_1;
  logic [11:0]        top_1;
  logic [11:0]        bottom_1;
  logic signed [12:0] top_step_1;
  logic signed [12:0] bottom_step_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1       <= 1'b0;
      last_1        <= 1'b0;
    end else begin
      valid_1       <= pixel_valid;
      last_1        <= pixel_last;
    end
  end

  // Stage 1 data loads only with a pixel in it, behind a clock gate on its valid
  logic clk_stage_1;

  srs_clock_gate u_stage_1_gate (
    .clk       (clk),
    .enable    (pixel_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_stage_1)
  );

  always_ff @(posedge clk_stage_1 or negedge rst_n) begin
    if (!rst_n) begin
      gx_1          <= '0;
      gy_1          <= '0;
      center_1      <= '0;
      top_1         <= '0;
      bottom_1      <= '0;
      top_step_1    <= '0;
      bottom_step_1 <= '0;
    end else begin
      gx_1          <= $signed({1'b0, ref_right}) - $signed({1'b0, ref_left});
      gy_1          <= $signed({1'b0, ref_down}) - $signed({1'b0, ref_up});
      center_1      <= ref_center;
      top_1         <= cur_00;
      bottom_1      <= cur_10;
      top_step_1    <= $signed({1'b0, cur_01}) - $signed({1'b0, cur_00});
      bottom_step_1 <= $signed({1'b0, cur_11}) - $signed({1'b0, cur_10});
    end
  end

  // Stage 2: horizontal fraction products
  logic signed [8:0]  frac_x_signed;
  logic signed [8:0]  frac_y_signed;
  logic               valid_2;
  logic               last_2;
  logic signed [12:0] gx_2;
  logic signed [12:0] gy_2;
  logic [11:0]        center_2;
  logic [11:0]        top_2;
  logic [11:0]        bottom_2;
  logic signed [21:0] top_product_2;
  logic signed [21:0] bottom_product_2;

  assign frac_x_signed = $signed({1'b0, frac_x});
  assign frac_y_signed = $signed({1'b0, frac_y});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2          <= 1'b0;
      last_2           <= 1'b0;
    end else begin
      valid_2          <= valid_1;
      last_2           <= last_1;
    end
  end

  // Stage 2 data loads only with a pixel in it, behind a clock gate on its valid
  logic clk_stage_2;

  srs_clock_gate u_stage_2_gate (
    .clk       (clk),
    .enable    (valid_1),
    .scan_en   (scan_en),
    .gated_clk (clk_stage_2)
  );

  always_ff @(posedge clk_stage_2 or negedge rst_n) begin
    if (!rst_n) begin
      gx_2             <= '0;
      gy_2             <= '0;
      center_2         <= '0;
      top_2            <= '0;
      bottom_2         <= '0;
      top_product_2    <= '0;
      bottom_product_2 <= '0;
    end else begin
      gx_2             <= gx_1;
      gy_2             <= gy_1;
      center_2         <= center_1;
      top_2            <= top_1;
      bottom_2         <= bottom_1;
      top_product_2    <= 22'(top_step_1 * frac_x_signed);
      bottom_product_2 <= 22'(bottom_step_1 * frac_x_signed);
    end
  end

  // Stage 3: top row value and vertical step
  // h0 = 256*I00 + fx*(I01 - I00) equals I00*(256 - fx) + I01*fx exactly, and saves a multiplier.
  logic signed [22:0] top_scaled;
  logic signed [22:0] bottom_scaled;
  logic               valid_3;
  logic               last_3;
  logic signed [12:0] gx_3;
  logic signed [12:0] gy_3;
  logic [11:0]        center_3;
  logic [19:0]        row_top_3;
  logic signed [21:0] row_step_3;

  assign top_scaled    = $signed({3'b000, top_2, 8'h00});
  assign bottom_scaled = $signed({3'b000, bottom_2, 8'h00});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3    <= 1'b0;
      last_3     <= 1'b0;
    end else begin
      valid_3    <= valid_2;
      last_3     <= last_2;
    end
  end

  // Stage 3 data loads only with a pixel in it, behind a clock gate on its valid
  logic clk_stage_3;

  srs_clock_gate u_stage_3_gate (
    .clk       (clk),
    .enable    (valid_2),
    .scan_en   (scan_en),
    .gated_clk (clk_stage_3)
  );

  always_ff @(posedge clk_stage_3 or negedge rst_n) begin
    if (!rst_n) begin
      gx_3       <= '0;
      gy_3       <= '0;
      center_3   <= '0;
      row_top_3  <= '0;
      row_step_3 <= '0;
    end else begin
      gx_3       <= gx_2;
      gy_3       <= gy_2;
      center_3   <= center_2;
      row_top_3  <= 20'(top_scaled + 23'(top_product_2));
      row_step_3 <= 22'(bottom_scaled - top_scaled + 23'(bottom_product_2) - 23'(top_product_2));
    end
  end

  // Stage 4: vertical fraction product
  logic               valid_4;
  logic               last_4;
  logic signed [12:0] gx_4;
  logic signed [12:0] gy_4;
  logic [11:0]        center_4;
  logic [19:0]        row_top_4;
  logic signed [28:0] vertical_product_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4            <= 1'b0;
      last_4             <= 1'b0;
    end else begin
      valid_4            <= valid_3;
      last_4             <= last_3;
    end
  end

  // Stage 4 data loads only with a pixel in it, behind a clock gate on its valid
  logic clk_stage_4;

  srs_clock_gate u_stage_4_gate (
    .clk       (clk),
    .enable    (valid_3),
    .scan_en   (scan_en),
    .gated_clk (clk_stage_4)
  );

  always_ff @(posedge clk_stage_4 or negedge rst_n) begin
    if (!rst_n) begin
      gx_4               <= '0;
      gy_4               <= '0;
      center_4           <= '0;
      row_top_4          <= '0;
      vertical_product_4 <= '0;
    end else begin
      gx_4               <= gx_3;
      gy_4               <= gy_3;
      center_4           <= center_3;
      row_top_4          <= row_top_3;
      vertical_product_4 <= 29'(row_step_3 * frac_y_signed);
    end
  end

  // Stage 5: warped value and error
  // We subtract 16*R*4096 before the shift, which gives w - 16*R directly because the term is a
  // multiple of 4096. The low 12 bits of the sum are the rounded-off fraction of w.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [28:0] error_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] error_value;
  logic signed [16:0] operand_value;
  logic               valid_5;
  logic               last_5;
  logic signed [12:0] gx_5;
  logic signed [12:0] gy_5;
  logic signed [16:0] operand_5;

  assign error_sum     = $signed({1'b0, row_top_4, 8'h00}) + vertical_product_4 + 29'sd2048
                       - $signed({1'b0, center_4, 16'h0000});
  assign error_value   = error_sum[28:12];
  assign operand_value = pass_hessian ? 17'(gx_4) : error_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5   <= 1'b0;
      last_5    <= 1'b0;
    end else begin
      valid_5   <= valid_4;
      last_5    <= last_4;
    end
  end

  // Stage 5 data loads only with a pixel in it, behind a clock gate on its valid
  logic clk_stage_5;

  srs_clock_gate u_stage_5_gate (
    .clk       (clk),
    .enable    (valid_4),
    .scan_en   (scan_en),
    .gated_clk (clk_stage_5)
  );

  always_ff @(posedge clk_stage_5 or negedge rst_n) begin
    if (!rst_n) begin
      gx_5      <= '0;
      gy_5      <= '0;
      operand_5 <= '0;
    end else begin
      gx_5      <= gx_4;
      gy_5      <= gy_4;
      operand_5 <= operand_value;
    end
  end

  // Stage 6: gradient products
  logic               valid_6;
  logic               last_6;
  logic signed [29:0] product_a_6;
  logic signed [29:0] product_b_6;
  logic signed [25:0] product_c_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_6     <= 1'b0;
      last_6      <= 1'b0;
    end else begin
      valid_6     <= valid_5;
      last_6      <= last_5;
    end
  end

  // Stage 6 data loads only with a pixel in it, behind a clock gate on its valid
  logic clk_stage_6;

  srs_clock_gate u_stage_6_gate (
    .clk       (clk),
    .enable    (valid_5),
    .scan_en   (scan_en),
    .gated_clk (clk_stage_6)
  );

  always_ff @(posedge clk_stage_6 or negedge rst_n) begin
    if (!rst_n) begin
      product_a_6 <= '0;
      product_b_6 <= '0;
      product_c_6 <= '0;
    end else begin
      product_a_6 <= 30'(gx_5 * operand_5);
      product_b_6 <= 30'(gy_5 * operand_5);
      product_c_6 <= 26'(gy_5 * gy_5);
    end
  end

  // Stage 7: lane sums
  logic [39:0] sum_a;
  logic [39:0] sum_b;
  logic [39:0] sum_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_ready <= 1'b0;
    end else begin
      sums_ready <= last_6;
    end
  end

  // The sums load only to clear or to add a pixel, behind a clock gate on those two enables
  logic sums_load;
  logic clk_sums;

  assign sums_load = pass_clear | valid_6;

  srs_clock_gate u_sums_gate (
    .clk       (clk),
    .enable    (sums_load),
    .scan_en   (scan_en),
    .gated_clk (clk_sums)
  );

  always_ff @(posedge clk_sums or negedge rst_n) begin
    if (!rst_n) begin
      sum_a <= '0;
      sum_b <= '0;
      sum_c <= '0;
    end else if (pass_clear) begin
      sum_a <= '0;
      sum_b <= '0;
      sum_c <= '0;
    end else begin
      sum_a <= sum_a + 40'(product_a_6);
      sum_b <= sum_b + 40'(product_b_6);
      sum_c <= sum_c + 40'(product_c_6);
    end
  end

  // Sum readout
  // The solver reads the three sums one after another through one adder tree, so only 40 wires
  // a lane cross to it.
  // sum_out loads only in the cycles that feed the solver's adder tree, behind a clock gate on them.
  logic clk_sum_out;

  srs_clock_gate u_sum_out_gate (
    .clk       (clk),
    .enable    (sum_load),
    .scan_en   (scan_en),
    .gated_clk (clk_sum_out)
  );

  always_ff @(posedge clk_sum_out or negedge rst_n) begin
    if (!rst_n) begin
      sum_out <= '0;
    end else begin
      case (sum_select)
        2'd0:    sum_out <= sum_a;
        2'd1:    sum_out <= sum_b;
        default: sum_out <= sum_c;
      endcase
    end
  end

endmodule
