// Normalizer: reads the banks row by row, divides each cell's sum by its weight and streams the tile.
// Beat j of output row r is word 16*(r/3)+j in the four banks of row class r mod 3. We clear each word
// on port B in the cycle after its read, so the banks are empty when the last beat leaves. Reads are
// destructive, so a read is issued only when the output queue has room reserved for its result.
module srs_normalizer (
    input  logic          clk,
    input  logic          rst_n,

    input  logic          norm_start,
    output logic          norm_busy,
    output logic          norm_done,
    output logic [9:0]    norm_beats_left,

    output logic [11:0]   bank_read_en,
    output logic [7:0]    bank_read_addr,
    output logic [11:0]   bank_clear_en,
    output logic [7:0]    bank_clear_addr,
    input  logic [383:0]  bank_read_data,

    output logic [63:0]   m_axis_tdata,
    output logic          m_axis_tvalid,
    input  logic          m_axis_tready,
    output logic          m_axis_tlast,
    output logic          m_axis_tuser
);

    // The queue covers the 13 cycles from a read to its quotient plus a little, so a ready output
    // takes one beat every cycle.
    localparam int DEPTH = 16;

    logic accept;

    assign accept = m_axis_tvalid && m_axis_tready;

    // read order
    logic       issuing;
    logic [3:0] beat;
    logic [1:0] row_class;
    logic [3:0] row_word;
    logic [4:0] reserved;
    logic       issue;
    logic       last_issue;

    assign issue = issuing && reserved != 5'(DEPTH);
    assign last_issue = beat == 4'd15 && row_class == 2'd2 && row_word == 4'd15;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            beat <= 4'd0;
            row_class <= 2'd0;
            row_word <= 4'd0;
        end else if (norm_start && !norm_busy) begin
            issuing <= 1'b1;
            beat <= 4'd0;
            row_class <= 2'd0;
            row_word <= 4'd0;
        end else if (issue) begin
            beat <= beat + 4'd1;
            if (beat == 4'd15) begin
                if (row_class == 2'd2) begin
                    row_class <= 2'd0;
                    row_word <= row_word + 4'd1;
                end else begin
                    row_class <= row_class + 2'd1;
                end
            end
            if (last_issue) begin
                issuing <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= 5'd0;
        end else begin
            reserved <= reserved + 5'(issue) - 5'(accept);
        end
    end

    // bank requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_en <= 12'd0;
            bank_read_addr <= 8'd0;
            bank_clear_en <= 12'd0;
            bank_clear_addr <= 8'd0;
        end else begin
            for (int c = 0; c < 3; c++) begin
                bank_read_en[4 * c +: 4] <= {4{issue && row_class == 2'(c)}};
            end
            bank_read_addr <= {row_word, beat};
            bank_clear_en <= bank_read_en;
            bank_clear_addr <= bank_read_addr;
        end
    end

    // The word arrives three cycles after the request leaves: bank request register, macro, capture.
    logic [3:0] arrive_valid;
    logic [1:0] arrive_class [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive_valid <= 4'd0;
            for (int i = 0; i < 4; i++) begin
                arrive_class[i] <= 2'd0;
            end
        end else begin
            arrive_valid <= {arrive_valid[2:0], issue};
            arrive_class[0] <= row_class;
            for (int i = 1; i < 4; i++) begin
                arrive_class[i] <= arrive_class[i - 1];
            end
        end
    end

    // dividers
    localparam int DIVIDER_LATENCY = 9;

    logic [127:0] row_cells;
    logic [63:0]  quotients;
    logic [DIVIDER_LATENCY-1:0] divider_valid;

    always_comb begin
        case (arrive_class[3])
            2'd0: row_cells = bank_read_data[127:0];
            2'd1: row_cells = bank_read_data[255:128];
            default: row_cells = bank_read_data[383:256];
        endcase
    end

    for (genvar p = 0; p < 4; p++) begin : g_divider
        srs_divider u_divider (
            .clk      (clk),
            .rst_n    (rst_n),
            .cell_word (row_cells[32 * p +: 32]),
            .quotient (quotients[16 * p +: 16])
        );
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divider_valid <= '0;
        end else begin
            divider_valid <= {divider_valid[DIVIDER_LATENCY-2:0], arrive_valid[3]};
        end
    end

    // output queue
    logic [63:0] queue [DEPTH];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [4:0]  count;
    logic [4:0]  next_count;
    logic        push;

    assign push = divider_valid[DIVIDER_LATENCY-1];
    assign next_count = count + 5'(push) - 5'(accept);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < DEPTH; i++) begin
                queue[i] <= 64'd0;
            end
        end else if (push) begin
            queue[write_pointer] <= quotients;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
            m_axis_tvalid <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (accept) begin
                read_pointer <= read_pointer + 4'd1;
            end
            count <= next_count;
            m_axis_tvalid <= next_count != 5'd0;
        end
    end

    assign m_axis_tdata = queue[read_pointer];

    // beat count and markers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            norm_beats_left <= 10'd0;
            m_axis_tuser <= 1'b0;
            m_axis_tlast <= 1'b0;
            norm_done <= 1'b0;
            norm_busy <= 1'b0;
        end else begin
            norm_done <= accept && norm_beats_left == 10'd1;
            if (norm_start && !norm_busy) begin
                norm_beats_left <= 10'd768;
                m_axis_tuser <= 1'b1;
                m_axis_tlast <= 1'b0;
                norm_busy <= 1'b1;
            end else begin
                if (accept) begin
                    norm_beats_left <= norm_beats_left - 10'd1;
                    m_axis_tuser <= 1'b0;
                    m_axis_tlast <= norm_beats_left == 10'd2;
                end
                if (norm_done) begin
                    norm_busy <= 1'b0;
                end
            end
        end
    end

endmodule
