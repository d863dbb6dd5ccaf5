// Unit testbench of the accumulation side: splat, twelve banks and normalizer.
// Each tile is splatted from eight frames with their own shifts, the banks are read back and compared
// word by word with a reference accumulation, and the normalized stream is checked beat by beat under
// random backpressure. Tiles after the first rely on the normalizer's clearing instead of a sweep.
`timescale 1ns / 1ps

module tb_accumulator;

    localparam int ROWS = 48;
    localparam int COLUMNS = 64;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   period_ps = 6250;

    always #(period_ps / 2 * 1ps) clk = ~clk;

    // splat
    logic         splat_start = 1'b0;
    logic         splat_buffer = 1'b0;
    logic [11:0]  splat_shift_x = 12'd0;
    logic [11:0]  splat_shift_y = 12'd0;
    logic         splat_busy;
    logic         splat_done;
    logic         splat_rd_en;
    logic [5:0]   splat_rd_seg;
    logic [191:0] current_a_rdata;
    logic [191:0] current_b_rdata;
    logic [11:0]  bank_read_en;
    logic [95:0]  bank_read_addr;
    logic [11:0]  bank_update_en;
    logic [11:0]  bank_update_forward;
    logic [11:0]  bank_forward_load;
    logic [83:0]  bank_update_weight;
    logic [215:0] bank_update_sum;

    srs_splat dut_splat (
        .clk                 (clk),
        .rst_n               (rst_n),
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

    // tile buffer stand-in: data two cycles after the request
    logic [11:0]  frame_a [768];
    logic [11:0]  frame_b [768];
    logic         buffer_read_valid;
    logic [5:0]   buffer_read_seg;

    always_ff @(posedge clk) begin
        buffer_read_valid <= splat_rd_en;
        buffer_read_seg <= splat_rd_seg;
        if (buffer_read_valid) begin
            for (int i = 0; i < 16; i++) begin
                current_a_rdata[12 * i +: 12] <= frame_a[16 * buffer_read_seg + i];
                current_b_rdata[12 * i +: 12] <= frame_b[16 * buffer_read_seg + i];
            end
        end else begin
            current_a_rdata <= {192{1'bx}};
            current_b_rdata <= {192{1'bx}};
        end
    end

    // normalizer
    logic         norm_start = 1'b0;
    logic         norm_busy;
    logic         norm_done;
    logic [9:0]   norm_beats_left;
    logic [11:0]  norm_read_en;
    logic [7:0]   norm_read_addr;
    logic [11:0]  norm_clear_en;
    logic [7:0]   norm_clear_addr;
    logic [383:0] bank_read_data;
    logic [63:0]  m_axis_tdata;
    logic         m_axis_tvalid;
    logic         m_axis_tready = 1'b0;
    logic         m_axis_tlast;
    logic         m_axis_tuser;

    srs_normalizer dut_normalizer (
        .clk             (clk),
        .rst_n           (rst_n),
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

    // banks; the bench reads them back through the normalizer port while the normalizer is idle
    logic        sweep_start = 1'b0;
    logic [11:0] sweep_done;
    logic [11:0] readback_en = 12'd0;
    logic [7:0]  readback_addr = 8'd0;

    for (genvar b = 0; b < 12; b++) begin : g_bank
        srs_bank u_bank (
            .clk                  (clk),
            .rst_n                (rst_n),
            .scan_en              (1'b0),
            .mbist_select         (1'b0),
            .splat_read_en        (bank_read_en[b]),
            .splat_read_addr      (bank_read_addr[8 * b +: 8]),
            .splat_update_en      (bank_update_en[b]),
            .splat_update_forward (bank_update_forward[b]),
            .splat_forward_load   (bank_forward_load[b]),
            .splat_update_weight  (bank_update_weight[7 * b +: 7]),
            .splat_update_sum     (bank_update_sum[18 * b +: 18]),
            .norm_read_en         (norm_read_en[b] | readback_en[b]),
            .norm_read_addr       (readback_en[b] ? readback_addr : norm_read_addr),
            .norm_clear_en        (norm_clear_en[b]),
            .norm_clear_addr      (norm_clear_addr),
            .read_data            (bank_read_data[32 * b +: 32]),
            .sweep_start          (sweep_start),
            .sweep_done           (sweep_done[b]),
            .bist_en              (1'b0),
            .bist_men             (1'b0),
            .bist_wen             (1'b0),
            .bist_addr            (8'd0),
            .bist_background      (1'b0),
            .bist_check           (1'b0),
            .bist_fail            ()
        );
    end

    // reference accumulation
    int reference_weight [ROWS][COLUMNS];
    int reference_sum [ROWS][COLUMNS];
    int errors = 0;

    function automatic int floor_shift(int value, int amount);
        return value >>> amount;
    endfunction

    task automatic reference_clear();
        for (int r = 0; r < ROWS; r++) begin
            for (int c = 0; c < COLUMNS; c++) begin
                reference_weight[r][c] = 0;
                reference_sum[r][c] = 0;
            end
        end
    endtask

    task automatic reference_splat(int shift_x, int shift_y, bit use_b);
        int qx;
        int qy;
        int ux;
        int uy;
        int weights_x [3];
        int weights_y [3];
        int value;
        int row;
        int column;
        qx = floor_shift(shift_x + 8, 4);
        qy = floor_shift(shift_y + 8, 4);
        for (int y = 0; y < 24; y++) begin
            for (int x = 0; x < 32; x++) begin
                value = use_b ? int'(frame_b[32 * y + x]) : int'(frame_a[32 * y + x]);
                ux = 16 * x - qx;
                uy = 16 * y - qy;
                weights_x[0] = 8 - (ux & 7);
                weights_x[1] = 8;
                weights_x[2] = ux & 7;
                weights_y[0] = 8 - (uy & 7);
                weights_y[1] = 8;
                weights_y[2] = uy & 7;
                for (int j = 0; j < 3; j++) begin
                    for (int i = 0; i < 3; i++) begin
                        row = floor_shift(uy, 3) + j;
                        column = floor_shift(ux, 3) + i;
                        if (row >= 0 && row < ROWS && column >= 0 && column < COLUMNS) begin
                            reference_weight[row][column] += weights_x[i] * weights_y[j];
                            reference_sum[row][column] += weights_x[i] * weights_y[j] * value;
                        end
                    end
                end
            end
        end
    endtask

    function automatic logic [15:0] reference_output(int row, int column);
        longint weight;
        longint sum;
        weight = reference_weight[row][column];
        sum = reference_sum[row][column];
        if (weight == 0) begin
            return 16'd0;
        end
        return 16'((32 * sum + weight) / (2 * weight));
    endfunction

    // vectors from the reference model (+vectors=FOLDER)
    localparam int VECTOR_TILES = 4;

    string       vector_folder = "";
    bit          use_vectors = 1'b0;
    logic [11:0] vector_pixels [VECTOR_TILES * 8 * 768];
    logic [31:0] vector_shifts [VECTOR_TILES * 8];
    logic [31:0] vector_banks [VECTOR_TILES * 3072];
    logic [65:0] vector_beats [VECTOR_TILES * 768];
    logic [31:0] vector_tiles [1];

    task automatic load_vectors();
        $readmemh({vector_folder, "/pixels.hex"}, vector_pixels);
        $readmemh({vector_folder, "/shifts.hex"}, vector_shifts);
        $readmemh({vector_folder, "/banks.hex"}, vector_banks);
        $readmemh({vector_folder, "/beats.hex"}, vector_beats);
        $readmemh({vector_folder, "/tiles.hex"}, vector_tiles);
    endtask

    task automatic vector_frame(int tile, int frame, output int shift_x, output int shift_y);
        for (int i = 0; i < 768; i++) begin
            if (frame[0]) begin
                frame_b[i] = vector_pixels[(8 * tile + frame) * 768 + i];
            end else begin
                frame_a[i] = vector_pixels[(8 * tile + frame) * 768 + i];
            end
        end
        shift_x = int'($signed(vector_shifts[8 * tile + frame][15:0]));
        shift_y = int'($signed(vector_shifts[8 * tile + frame][31:16]));
    endtask

    // stimulus helpers
    int seed = 1;
    int ready_percent = 70;
    int tiles = 3;
    int pattern = 0;

    task automatic fill_frame(bit use_b, int kind);
        logic [11:0] value;
        for (int i = 0; i < 768; i++) begin
            case (kind)
                0: value = 12'($urandom_range(0, 4095));
                1: value = 12'd4095;
                2: value = 12'((i % 32) * 128 + (i / 32));
                default: value = ((i / 32) % 2 == 0) ? 12'd4095 : 12'd0;
            endcase
            if (use_b) begin
                frame_b[i] = value;
            end else begin
                frame_a[i] = value;
            end
        end
    endtask

    // The shifts cover zero, the quarter and seven-quarter pixel edges in both signs, and random values.
    function automatic int pick_shift(int tile, int frame, bit axis);
        int edges [10] = '{64, -64, 511, -511, 0, 8, -8, 7, -9, 448};
        if (frame == 0) begin
            return 0;
        end
        if (tile == 0) begin
            return axis ? edges[(frame + 3) % 10] : edges[frame - 1];
        end
        return $urandom_range(0, 1022) - 511;
    endfunction

    task automatic run_splat(int shift_x, int shift_y, bit use_b);
        @(negedge clk);
        splat_start = 1'b1;
        splat_buffer = use_b;
        splat_shift_x = 12'(shift_x);
        splat_shift_y = 12'(shift_y);
        @(negedge clk);
        splat_start = 1'b0;
        splat_shift_x = 12'hx;
        splat_shift_y = 12'hx;
        while (!splat_done) begin
            @(negedge clk);
        end
    endtask

    task automatic run_sweep();
        @(negedge clk);
        sweep_start = 1'b1;
        @(negedge clk);
        sweep_start = 1'b0;
        while (!sweep_done[0]) begin
            @(negedge clk);
        end
        @(negedge clk);
    endtask

    // Bank b holds cell (r, c) with b = 4*(r mod 3) + (c mod 4) at word 16*(r/3) + c/4.
    task automatic check_banks(int tile);
        logic [31:0] expected;
        int row;
        int column;
        for (int word = 0; word < 256; word++) begin
            @(negedge clk);
            readback_en = 12'hfff;
            readback_addr = 8'(word);
            @(negedge clk);
            readback_en = 12'd0;
            @(negedge clk);
            @(posedge clk);
            #1;
            for (int b = 0; b < 12; b++) begin
                row = 3 * (word / 16) + b / 4;
                column = 4 * (word % 16) + b % 4;
                expected = {10'(reference_weight[row][column]), 22'(reference_sum[row][column])};
                if (use_vectors && vector_banks[3072 * tile + 256 * b + word] !== expected) begin
                    errors++;
                    if (errors < 10) begin
                        $display("tile %0d bank %0d word %0d: bench reference %h, model %h", tile, b, word,
                                 expected, vector_banks[3072 * tile + 256 * b + word]);
                    end
                end
                if (bank_read_data[32 * b +: 32] !== expected) begin
                    errors++;
                    if (errors < 10) begin
                        $display("tile %0d bank %0d word %0d (cell %0d,%0d): got %h expected %h",
                                 tile, b, word, row, column, bank_read_data[32 * b +: 32], expected);
                    end
                end
            end
        end
    endtask

    // output stream check
    int  beats_seen = 0;
    bit  checking = 1'b0;
    int  current_tile = 0;

    always @(posedge clk) begin
        if (rst_n && m_axis_tvalid && m_axis_tready) begin
            if (!checking) begin
                errors++;
                $display("unexpected beat");
            end else begin
                for (int p = 0; p < 4; p++) begin
                    if (m_axis_tdata[16 * p +: 16] !== reference_output(beats_seen / 16, 4 * (beats_seen % 16) + p)) begin
                        errors++;
                        if (errors < 10) begin
                            $display("tile %0d beat %0d cell %0d: got %0d expected %0d", current_tile, beats_seen, p,
                                     m_axis_tdata[16 * p +: 16],
                                     reference_output(beats_seen / 16, 4 * (beats_seen % 16) + p));
                        end
                    end
                end
                if (use_vectors && vector_beats[768 * current_tile + beats_seen] !== {m_axis_tlast, m_axis_tuser, m_axis_tdata}) begin
                    errors++;
                    if (errors < 10) begin
                        $display("tile %0d beat %0d: got %h, model %h", current_tile, beats_seen,
                                 {m_axis_tlast, m_axis_tuser, m_axis_tdata}, vector_beats[768 * current_tile + beats_seen]);
                    end
                end
                if (m_axis_tuser !== (beats_seen == 0) || m_axis_tlast !== (beats_seen == 767)) begin
                    errors++;
                    $display("tile %0d beat %0d: tuser %b tlast %b", current_tile, beats_seen, m_axis_tuser, m_axis_tlast);
                end
                if (norm_beats_left != 10'(768 - beats_seen)) begin
                    errors++;
                    $display("tile %0d beat %0d: beats left %0d", current_tile, beats_seen, norm_beats_left);
                end
                beats_seen++;
            end
        end
    end

    // AXI4-Stream rule: a held beat keeps its data
    logic [65:0] held_beat;
    logic        held;

    always @(posedge clk) begin
        if (rst_n && held && {m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata} !== {1'b1, held_beat}) begin
            errors++;
            $display("beat changed while stalled");
        end
        held <= m_axis_tvalid && !m_axis_tready;
        held_beat <= {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    end

    always @(negedge clk) begin
        m_axis_tready <= ($urandom_range(0, 99) < ready_percent);
    end

    task automatic run_normalizer(int tile);
        int cycles;
        beats_seen = 0;
        checking = 1'b1;
        current_tile = tile;
        @(negedge clk);
        norm_start = 1'b1;
        @(negedge clk);
        norm_start = 1'b0;
        cycles = 0;
        while (!norm_done) begin
            @(negedge clk);
            cycles++;
        end
        if (beats_seen != 768) begin
            errors++;
            $display("tile %0d: %0d beats at done", tile, beats_seen);
        end
        $display("tile %0d: normalizer took %0d cycles at %0d%% ready", tile, cycles, ready_percent);
        @(negedge clk);
        if (norm_busy || norm_beats_left != 10'd0) begin
            errors++;
            $display("tile %0d: normalizer still busy after done", tile);
        end
        checking = 1'b0;
    endtask

    // watchdog
    initial begin
        #(20ms);
        $display("BENCH FAIL watchdog");
        $finish;
    end

    initial begin
        int shift_x;
        int shift_y;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("ready=%d", ready_percent));
        void'($value$plusargs("tiles=%d", tiles));
        void'($value$plusargs("pattern=%d", pattern));
        void'($urandom(seed));
        if ($value$plusargs("vectors=%s", vector_folder)) begin
            use_vectors = 1'b1;
            load_vectors();
            tiles = int'(vector_tiles[0]);
        end

        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        run_sweep();

        for (int tile = 0; tile < tiles; tile++) begin
            reference_clear();
            for (int frame = 0; frame < 8; frame++) begin
                if (use_vectors) begin
                    vector_frame(tile, frame, shift_x, shift_y);
                end else begin
                    fill_frame(frame[0], (tile == 1) ? 1 : ((tile == 2) ? pattern + 2 : 0));
                    shift_x = pick_shift(tile, frame, 1'b0);
                    shift_y = pick_shift(tile, frame, 1'b1);
                end
                reference_splat(shift_x, shift_y, frame[0]);
                run_splat(shift_x, shift_y, frame[0]);
            end
            check_banks(tile);
            run_normalizer(tile);
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
