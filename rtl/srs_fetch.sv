// Row fetch and window alignment for the estimator lanes.
// A sweep reads one reference row and one current row every slot of GROUPS cycles and keeps
// three reference rows and two current rows in line registers. The line registers rotate by
// LANES pixels every cycle, so lane L always reads fixed positions and sees pixel
// LANES*g + L in group g. The current rows are read iy rows down and picked ix pixels across,
// which aligns the window to the integer part of the shift.
module srs_fetch #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 sweep_start,
  input  logic                 sweep_hessian,
  input  logic [9:0]           warp_x,
  input  logic [9:0]           warp_y,
  output logic                 ref_rd_en,
  output logic [5:0]           ref_rd_seg,
  output logic                 cur_rd_en,
  output logic [5:0]           cur_rd_seg,
  input  logic [191:0]         ref_rdata,
  input  logic [191:0]         cur_rdata,
  output logic                 lane_clear,
  output logic                 lane_hessian,
  output logic [7:0]           lane_frac_x,
  output logic [7:0]           lane_frac_y,
  output logic [LANES-1:0]     lane_valid,
  output logic                 lane_last,
  output logic [LANES*108-1:0] lane_window
);

  localparam int GROUPS = (32 + LANES - 1) / LANES;
  localparam int WIDTH = GROUPS * LANES;
  localparam int ROW_BITS = WIDTH * 12;
  localparam int SLOTS = 23;
  localparam int LAST_READ_SLOT = 21;
  localparam int FIRST_WORK_SLOT = 3;

  // Sweep setup
  logic signed [1:0] shift_ix;
  logic signed [2:0] shift_iy;

  // The shift stays within -511..511, so bits 9:8 hold ix and iy in two's complement.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_clear   <= 1'b0;
      lane_hessian <= 1'b0;
      lane_frac_x  <= '0;
      lane_frac_y  <= '0;
      shift_ix     <= '0;
      shift_iy     <= '0;
    end else begin
      lane_clear <= sweep_start;
      if (sweep_start) begin
        lane_hessian <= sweep_hessian;
        lane_frac_x  <= warp_x[7:0];
        lane_frac_y  <= warp_y[7:0];
        shift_ix     <= warp_x[9:8];
        shift_iy     <= {warp_y[9], warp_y[9:8]};
      end
    end
  end

  // Issue counters
  logic       issue_active;
  logic [4:0] issue_slot;
  logic [3:0] issue_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_slot   <= '0;
      issue_group  <= '0;
    end else if (sweep_start) begin
      issue_active <= 1'b1;
      issue_slot   <= '0;
      issue_group  <= '0;
    end else if (issue_active) begin
      if (issue_group == 4'(GROUPS - 1)) begin
        issue_group <= '0;
        issue_slot  <= issue_slot + 5'd1;
        if (issue_slot == 5'(SLOTS - 1)) begin
          issue_active <= 1'b0;
        end
      end else begin
        issue_group <= issue_group + 4'd1;
      end
    end
  end

  // Segment requests
  // A request issued here is held during the next cycle, so its data comes back in the last two
  // groups of the same slot and the row is complete at the slot boundary.
  logic       request_now;
  logic       request_half;
  logic [5:0] ref_row;
  logic [5:0] cur_row_raw;
  logic [4:0] cur_row;

  assign request_now  = issue_active && (issue_slot <= 5'(LAST_READ_SLOT))
                     && (issue_group == 4'(GROUPS - 4) || issue_group == 4'(GROUPS - 3));
  assign request_half = (issue_group == 4'(GROUPS - 3));
  assign ref_row      = 6'(issue_slot) + 6'd1;
  assign cur_row_raw  = ref_row + 6'(shift_iy);

  always_comb begin
    if (cur_row_raw[5]) begin
      cur_row = 5'd0;
    end else if (cur_row_raw > 6'd23) begin
      cur_row = 5'd23;
    end else begin
      cur_row = cur_row_raw[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_rd_en  <= 1'b0;
      ref_rd_seg <= '0;
      cur_rd_en  <= 1'b0;
      cur_rd_seg <= '0;
    end else begin
      ref_rd_en  <= request_now;
      cur_rd_en  <= request_now && !lane_hessian;
      if (request_now) begin
        ref_rd_seg <= {ref_row[4:0], request_half};
        cur_rd_seg <= {cur_row, request_half};
      end
    end
  end

  // Work counters
  logic       work_active;
  logic [4:0] work_slot;
  logic [3:0] work_group;
  logic       slot_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_active <= 1'b0;
      work_slot   <= '0;
      work_group  <= '0;
    end else begin
      work_active <= issue_active;
      work_slot   <= issue_slot;
      work_group  <= issue_group;
    end
  end

  assign slot_end = work_active && (work_group == 4'(GROUPS - 1));

  // Line registers
  logic [191:0]        ref_hold;
  logic [191:0]        cur_hold;
  logic [ROW_BITS-1:0] ref_above;
  logic [ROW_BITS-1:0] ref_middle;
  logic [ROW_BITS-1:0] ref_below;
  logic [ROW_BITS-1:0] cur_top;
  logic [ROW_BITS-1:0] cur_bottom;
  logic [ROW_BITS-1:0] ref_incoming;
  logic [ROW_BITS-1:0] cur_incoming;

  assign ref_incoming = ROW_BITS'({ref_rdata, ref_hold});
  assign cur_incoming = ROW_BITS'({cur_rdata, cur_hold});

  function automatic logic [ROW_BITS-1:0] rotate(input logic [ROW_BITS-1:0] row);
    rotate = {row[LANES*12-1:0], row[ROW_BITS-1:LANES*12]};
  endfunction

  // The hold registers load every cycle of a sweep, so at the slot boundary they hold the first half.
  // Every row is reloaded before its first use in a sweep, so the line registers need not move between
  // sweeps. Hold and line registers stand behind a clock gate that the sweep's work phase opens.
  logic clk_lines;

  srs_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (work_active),
    .scan_en   (scan_en),
    .gated_clk (clk_lines)
  );

  always_ff @(posedge clk_lines or negedge rst_n) begin
    if (!rst_n) begin
      ref_hold <= '0;
      cur_hold <= '0;
    end else begin
      ref_hold <= ref_rdata;
      cur_hold <= cur_rdata;
    end
  end

  always_ff @(posedge clk_lines or negedge rst_n) begin
    if (!rst_n) begin
      ref_above  <= '0;
      ref_middle <= '0;
      ref_below  <= '0;
      cur_top    <= '0;
      cur_bottom <= '0;
    end else if (slot_end) begin
      ref_above  <= rotate(ref_middle);
      ref_middle <= rotate(ref_below);
      ref_below  <= ref_incoming;
      cur_top    <= rotate(cur_bottom);
      cur_bottom <= cur_incoming;
    end else begin
      ref_above  <= rotate(ref_above);
      ref_middle <= rotate(ref_middle);
      ref_below  <= rotate(ref_below);
      cur_top    <= rotate(cur_top);
      cur_bottom <= rotate(cur_bottom);
    end
  end

  // Lane windows
  // Positions wrap around the rotating row, which only touches pixels outside the template.
  function automatic logic [11:0] pixel_at(input logic [ROW_BITS-1:0] row, input int position);
    pixel_at = row[((position + WIDTH) % WIDTH)*12 +: 12];
  endfunction

  logic work_row;

  assign work_row  = work_active && (work_slot >= 5'(FIRST_WORK_SLOT));
  assign lane_last = work_active && (work_slot == 5'(SLOTS - 1)) && (work_group == 4'(GROUPS - 1));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [11:0] cur_00;
    logic [11:0] cur_01;
    logic [11:0] cur_10;
    logic [11:0] cur_11;
    logic [5:0]  column;

    always_comb begin
      case (shift_ix)
        -2'sd2: begin
          cur_00 = pixel_at(cur_top, lane - 2);
          cur_01 = pixel_at(cur_top, lane - 1);
          cur_10 = pixel_at(cur_bottom, lane - 2);
          cur_11 = pixel_at(cur_bottom, lane - 1);
        end
        -2'sd1: begin
          cur_00 = pixel_at(cur_top, lane - 1);
          cur_01 = pixel_at(cur_top, lane);
          cur_10 = pixel_at(cur_bottom, lane - 1);
          cur_11 = pixel_at(cur_bottom, lane);
        end
        2'sd0: begin
          cur_00 = pixel_at(cur_top, lane);
          cur_01 = pixel_at(cur_top, lane + 1);
          cur_10 = pixel_at(cur_bottom, lane);
          cur_11 = pixel_at(cur_bottom, lane + 1);
        end
        default: begin
          cur_00 = pixel_at(cur_top, lane + 1);
          cur_01 = pixel_at(cur_top, lane + 2);
          cur_10 = pixel_at(cur_bottom, lane + 1);
          cur_11 = pixel_at(cur_bottom, lane + 2);
        end
      endcase
    end

    assign column = 6'(work_group * 4'(LANES)) + 6'(lane);
    assign lane_valid[lane] = work_row && (column >= 6'd2) && (column <= 6'd29);

    assign lane_window[lane*108 +: 108] = {cur_11, cur_10, cur_01, cur_00,
                                           pixel_at(ref_below, lane),
                                           pixel_at(ref_above, lane),
                                           pixel_at(ref_middle, lane + 1),
                                           pixel_at(ref_middle, lane - 1),
                                           pixel_at(ref_middle, lane)};
  end

endmodule
