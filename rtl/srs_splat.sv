// Splat of one frame into the twelve accumulation banks.
// We walk the frame one row at a time, 17 cycles a row: pixel 0 alone, then pairs, then pixel 31
// alone. A step covers columns c..c+4 of three rows, reads c+1..c+4 in twelve banks and takes
// column c from the forward register, where the step before left it as its own c+4. The products
// (column blend, then row weight) run in two stages, so a step's update part reaches the banks two
// cycles after its read part, which is when the bank sees the read word.
module srs_splat (
    input  logic          clk,
    input  logic          rst_n,

    input  logic          splat_start,
    input  logic          splat_buffer,
    input  logic [11:0]   splat_shift_x,
    input  logic [11:0]   splat_shift_y,
    output logic          splat_busy,
    output logic          splat_done,

    output logic          splat_rd_en,
    output logic [5:0]    splat_rd_seg,
    input  logic [191:0]  current_a_rdata,
    input  logic [191:0]  current_b_rdata,

    output logic [11:0]   bank_read_en,
    output logic [95:0]   bank_read_addr,
    output logic [11:0]   bank_update_en,
    output logic [11:0]   bank_update_forward,
    output logic [11:0]   bank_forward_load,
    output logic [83:0]   bank_update_weight,
    output logic [215:0]  bank_update_sum
);

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        PROLOGUE,
        RUN,
        DRAIN
    } phase_t;

    phase_t phase;
    logic [2:0] wait_count;

    // frame parameters
    logic        buffer_select;
    logic [11:0] shift_x;
    logic [11:0] shift_y;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_select <= 1'b0;
            shift_x <= 12'd0;
            shift_y <= 12'd0;
        end else if (splat_start && phase == IDLE) begin
            buffer_select <= splat_buffer;
            shift_x <= splat_shift_x;
            shift_y <= splat_shift_y;
        end
    end

    // kernel offset and fractions
    // qx = (px + 8) >> 4 in eighths of a cell. A pixel x starts at column 2x + cx0 with fraction fx,
    // where cx0 = (-qx) >> 3 and fx = (-qx) & 7, and likewise for rows.
    logic signed [12:0] rounded_x;
    logic signed [12:0] rounded_y;
    logic signed [8:0]  offset_x;
    logic signed [8:0]  offset_y;
    logic signed [5:0]  start_column;
    logic signed [5:0]  start_row;
    logic signed [5:0]  first_column;
    logic [5:0]         start_row_biased;

    assign rounded_x = $signed({shift_x[11], shift_x}) + 13'sd8;
    assign rounded_y = $signed({shift_y[11], shift_y}) + 13'sd8;
    assign offset_x = -9'(rounded_x >>> 4);
    assign offset_y = -9'(rounded_y >>> 4);
    assign start_column = offset_x[8:3];
    assign start_row = offset_y[8:3];
    assign first_column = start_column - 6'sd1;

    // The row split into row class and word needs a division by 3, so we bias the row by 18 to make it
    // positive for any 12-bit shift and take the bias back out of the word.
    assign start_row_biased = 6'(start_row + 6'sd18);

    logic [2:0]        fraction_x;
    logic [2:0]        fraction_y;
    logic [1:0]        column_phase;
    logic signed [6:0] column_word_start;
    logic signed [6:0] row_word_start;
    logic [1:0]        row_class_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fraction_x <= 3'd0;
            fraction_y <= 3'd0;
            column_phase <= 2'd0;
            column_word_start <= 7'sd0;
            row_word_start <= 7'sd0;
            row_class_start <= 2'd0;
        end else if (phase == SETUP) begin
            fraction_x <= offset_x[2:0];
            fraction_y <= offset_y[2:0];
            column_phase <= first_column[1:0];
            column_word_start <= 7'(first_column >>> 2);
            row_word_start <= 7'($signed({1'b0, start_row_biased / 6'd3})) - 7'sd6;
            row_class_start <= 2'(start_row_biased % 6'd3);
        end
    end

    // step and row counters
    // column_word and column_phase give column c+1 of the step, row_word and row_class give its first row.
    logic [4:0]        step;
    logic [4:0]        row;
    logic signed [6:0] column_word;
    logic signed [6:0] row_word;
    logic [1:0]        row_class;
    logic              running;
    logic              last_step;
    logic              last_row;

    assign running = phase == RUN;
    assign last_step = step == 5'd16;
    assign last_row = row == 5'd23;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            wait_count <= 3'd0;
            step <= 5'd0;
            row <= 5'd0;
            column_word <= 7'sd0;
            row_word <= 7'sd0;
            row_class <= 2'd0;
        end else begin
            case (phase)
                IDLE: begin
                    if (splat_start) begin
                        phase <= SETUP;
                    end
                end
                SETUP: begin
                    phase <= PROLOGUE;
                    wait_count <= 3'd0;
                end
                PROLOGUE: begin
                    wait_count <= wait_count + 3'd1;
                    step <= 5'd0;
                    row <= 5'd0;
                    column_word <= column_word_start;
                    row_word <= row_word_start;
                    row_class <= row_class_start;
                    if (wait_count == 3'd2) begin
                        phase <= RUN;
                    end
                end
                RUN: begin
                    if (last_step) begin
                        step <= 5'd0;
                        row <= row + 5'd1;
                        column_word <= column_word_start;
                        // next image row starts two output rows lower
                        if (row_class == 2'd0) begin
                            row_class <= 2'd2;
                        end else begin
                            row_class <= row_class - 2'd1;
                            row_word <= row_word + 7'sd1;
                        end
                        if (last_row) begin
                            phase <= DRAIN;
                            wait_count <= 3'd0;
                        end
                    end else begin
                        step <= step + 5'd1;
                        column_word <= column_word + 7'sd1;
                    end
                end
                DRAIN: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd4) begin
                        phase <= IDLE;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // Done follows the last update part by three cycles, when the banks have written it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            splat_done <= 1'b0;
            splat_busy <= 1'b0;
        end else begin
            splat_done <= phase == DRAIN && wait_count == 3'd4;
            if (phase == IDLE && splat_start) begin
                splat_busy <= 1'b1;
            end else if (splat_done) begin
                splat_busy <= 1'b0;
            end
        end
    end

    // segment reads
    // Row y's low half is requested at step 13 of row y-1 and its high half at step 4, so each lands
    // in the pixel queue just before step 0 or step 8 needs it.
    logic request_low;
    logic request_high;

    assign request_high = running && step == 5'd4;
    assign request_low = (phase == SETUP) || (running && step == 5'd13 && !last_row);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            splat_rd_en <= 1'b0;
            splat_rd_seg <= 6'd0;
        end else begin
            splat_rd_en <= request_low || request_high;
            if (phase == SETUP) begin
                splat_rd_seg <= 6'd0;
            end else if (request_high) begin
                splat_rd_seg <= {row, 1'b1};
            end else if (request_low) begin
                splat_rd_seg <= {row + 5'd1, 1'b0};
            end
        end
    end

    logic [1:0] load_valid;
    logic [1:0] load_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_valid <= 2'd0;
            load_high <= 2'd0;
        end else begin
            load_valid <= {load_valid[0], splat_rd_en};
            load_high <= {load_high[0], splat_rd_seg[0]};
        end
    end

    // pixel queue
    // queue[0..2] are the pixels 2k-2, 2k-1, 2k of step k. A missing pixel at a row end is 0.
    logic [191:0] segment;
    logic [11:0]  queue [18];

    assign segment = buffer_select ? current_b_rdata : current_a_rdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 18; i++) begin
                queue[i] <= 12'd0;
            end
        end else if (load_valid[1]) begin
            queue[0] <= load_high[1] ? queue[2] : 12'd0;
            queue[1] <= load_high[1] ? queue[3] : 12'd0;
            for (int i = 0; i < 16; i++) begin
                queue[i + 2] <= segment[12 * i +: 12];
            end
        end else if (running) begin
            for (int i = 0; i < 16; i++) begin
                queue[i] <= queue[i + 2];
            end
            queue[16] <= 12'd0;
            queue[17] <= 12'd0;
        end
    end

    // column blend (stage 1)
    // Column c takes pixel 2k-2 at fx and 2k-1 at 8-fx, column c+2 pixels 2k-1 and 2k the same way,
    // and columns c+1 and c+3 take one pixel at 8.
    logic [3:0]  fraction_x_complement;
    logic [14:0] position_sum [4];
    logic [3:0]  position_weight [4];
    logic [3:0]  blend_weight_left;
    logic [3:0]  blend_weight_right;

    assign fraction_x_complement = 4'd8 - {1'b0, fraction_x};
    assign position_sum[0] = {queue[1], 3'd0};
    assign position_sum[1] = 15'(fraction_x) * 15'(queue[1]) + 15'(fraction_x_complement) * 15'(queue[2]);
    assign position_sum[2] = {queue[2], 3'd0};
    assign position_sum[3] = 15'(fraction_x) * 15'(queue[0]) + 15'(fraction_x_complement) * 15'(queue[1]);

    assign blend_weight_left = (step != 5'd0) ? {1'b0, fraction_x} : 4'd0;
    assign blend_weight_right = (step != 5'd16) ? fraction_x_complement : 4'd0;
    assign position_weight[0] = 4'd8;
    assign position_weight[1] = blend_weight_left + blend_weight_right;
    assign position_weight[2] = 4'd8;
    assign position_weight[3] = 4'd8;

    // bank lane mapping
    // Column class n reads column c+1+((n-column_phase) mod 4). The class at position 3 reads c+4
    // into its forward register and writes column c from there.
    logic [1:0]        lane_position [4];
    logic signed [6:0] lane_column_word [4];
    logic              lane_column_ok [4];
    logic              lane_position_ok [4];
    logic signed [6:0] row_class_word [3];
    logic              row_ok [3];
    logic [1:0]        row_role [3];
    logic signed [6:0] forward_column_word;
    logic              forward_column_ok;

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            lane_position[n] = 2'(n) - column_phase;
            lane_column_word[n] = column_word + ((2'(n) < column_phase) ? 7'sd1 : 7'sd0);
            lane_column_ok[n] = lane_column_word[n] >= 7'sd0 && lane_column_word[n] <= 7'sd15;
            case (lane_position[n])
                2'd0: lane_position_ok[n] = step != 5'd0;
                2'd1: lane_position_ok[n] = 1'b1;
                default: lane_position_ok[n] = step != 5'd16;
            endcase
        end
        for (int m = 0; m < 3; m++) begin
            row_class_word[m] = row_word + ((2'(m) < row_class) ? 7'sd1 : 7'sd0);
            row_ok[m] = row_class_word[m] >= 7'sd0 && row_class_word[m] <= 7'sd15;
            row_role[m] = (2'(m) < row_class) ? 2'(2'(m) + 2'd3 - row_class) : 2'(m) - row_class;
        end
        forward_column_word = column_word - ((column_phase == 2'd0) ? 7'sd1 : 7'sd0);
        forward_column_ok = forward_column_word >= 7'sd0 && forward_column_word <= 7'sd15 && step != 5'd0;
    end

    // stage 1 registers and read part
    logic [14:0] lane_sum_1 [4];
    logic [3:0]  lane_weight_1 [4];
    logic [1:0]  row_role_1 [3];
    logic [11:0] update_en_1;
    logic [11:0] update_forward_1;
    logic [11:0] forward_load_1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 4; n++) begin
                lane_sum_1[n] <= 15'd0;
                lane_weight_1[n] <= 4'd0;
            end
            for (int m = 0; m < 3; m++) begin
                row_role_1[m] <= 2'd0;
            end
            bank_read_en <= 12'd0;
            bank_read_addr <= 96'd0;
            update_en_1 <= 12'd0;
            update_forward_1 <= 12'd0;
            forward_load_1 <= 12'd0;
        end else begin
            for (int n = 0; n < 4; n++) begin
                lane_sum_1[n] <= position_sum[lane_position[n]];
                lane_weight_1[n] <= position_weight[lane_position[n]];
            end
            for (int m = 0; m < 3; m++) begin
                row_role_1[m] <= row_role[m];
                for (int n = 0; n < 4; n++) begin
                    bank_read_en[4 * m + n] <= running && row_ok[m] && lane_column_ok[n] && lane_position_ok[n];
                    bank_read_addr[8 * (4 * m + n) +: 8] <= {row_class_word[m][3:0], lane_column_word[n][3:0]};
                    if (lane_position[n] == 2'd3) begin
                        update_en_1[4 * m + n] <= running && row_ok[m] && forward_column_ok;
                        update_forward_1[4 * m + n] <= running && row_ok[m] && forward_column_ok;
                        forward_load_1[4 * m + n] <= running && row_ok[m] && lane_column_ok[n] && lane_position_ok[n];
                    end else begin
                        update_en_1[4 * m + n] <= running && row_ok[m] && lane_column_ok[n] && lane_position_ok[n];
                        update_forward_1[4 * m + n] <= 1'b0;
                        forward_load_1[4 * m + n] <= 1'b0;
                    end
                end
            end
        end
    end

    // row weight products (stage 2)
    // Rows cy, cy+1, cy+2 weigh 8-fy, 8 and fy, so one product fy*S per lane gives all three as
    // 8S-fyS, 8S and fyS.
    logic [14:0] lane_sum_2 [4];
    logic [17:0] lane_sum_product_2 [4];
    logic [3:0]  lane_weight_2 [4];
    logic [6:0]  lane_weight_product_2 [4];
    logic [1:0]  row_role_2 [3];
    logic [11:0] update_en_2;
    logic [11:0] update_forward_2;
    logic [11:0] forward_load_2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 4; n++) begin
                lane_sum_2[n] <= 15'd0;
                lane_sum_product_2[n] <= 18'd0;
                lane_weight_2[n] <= 4'd0;
                lane_weight_product_2[n] <= 7'd0;
            end
            for (int m = 0; m < 3; m++) begin
                row_role_2[m] <= 2'd0;
            end
            update_en_2 <= 12'd0;
            update_forward_2 <= 12'd0;
            forward_load_2 <= 12'd0;
        end else begin
            for (int n = 0; n < 4; n++) begin
                lane_sum_2[n] <= lane_sum_1[n];
                lane_sum_product_2[n] <= 18'(fraction_y) * 18'(lane_sum_1[n]);
                lane_weight_2[n] <= lane_weight_1[n];
                lane_weight_product_2[n] <= 7'(fraction_y) * 7'(lane_weight_1[n]);
            end
            for (int m = 0; m < 3; m++) begin
                row_role_2[m] <= row_role_1[m];
            end
            update_en_2 <= update_en_1;
            update_forward_2 <= update_forward_1;
            forward_load_2 <= forward_load_1;
        end
    end

    // update part (stage 3)
    logic [17:0] lane_sum_full [4];
    logic [6:0]  lane_weight_full [4];

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            lane_sum_full[n] = {lane_sum_2[n], 3'd0};
            lane_weight_full[n] = {lane_weight_2[n], 3'd0};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_update_en <= 12'd0;
            bank_update_forward <= 12'd0;
            bank_forward_load <= 12'd0;
            bank_update_weight <= 84'd0;
            bank_update_sum <= 216'd0;
        end else begin
            bank_update_en <= update_en_2;
            bank_update_forward <= update_forward_2;
            bank_forward_load <= forward_load_2;
            for (int m = 0; m < 3; m++) begin
                for (int n = 0; n < 4; n++) begin
                    case (row_role_2[m])
                        2'd0: begin
                            bank_update_sum[18 * (4 * m + n) +: 18] <= lane_sum_full[n] - lane_sum_product_2[n];
                            bank_update_weight[7 * (4 * m + n) +: 7] <= lane_weight_full[n] - lane_weight_product_2[n];
                        end
                        2'd1: begin
                            bank_update_sum[18 * (4 * m + n) +: 18] <= lane_sum_full[n];
                            bank_update_weight[7 * (4 * m + n) +: 7] <= lane_weight_full[n];
                        end
                        default: begin
                            bank_update_sum[18 * (4 * m + n) +: 18] <= lane_sum_product_2[n];
                            bank_update_weight[7 * (4 * m + n) +: 7] <= lane_weight_product_2[n];
                        end
                    endcase
                end
            end
        end
    end

endmodule
