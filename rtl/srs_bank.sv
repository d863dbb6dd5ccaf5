// Accumulation bank: one two-port macro and its bank lane.
// A read request is registered here, the macro samples it, the wrapper captures the word, and the
// update stage adds the splat's contribution and registers the result for port B. The highest column
// of a pair is held in the forward register instead and written one cycle later with the next pair's
// lowest column, which is the same cell. Port B also carries the normalizer's clears and the sweep.
module srs_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        mbist_select,

    input  logic        splat_read_en,
    input  logic [7:0]  splat_read_addr,
    input  logic        splat_update_en,
    input  logic        splat_update_forward,
    input  logic        splat_forward_load,
    input  logic [6:0]  splat_update_weight,
    input  logic [17:0] splat_update_sum,

    input  logic        norm_read_en,
    input  logic [7:0]  norm_read_addr,
    input  logic        norm_clear_en,
    input  logic [7:0]  norm_clear_addr,
    output logic [31:0] read_data,

    input  logic        sweep_start,
    output logic        sweep_done,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic [7:0]  bist_addr,
    input  logic        bist_background,
    input  logic        bist_check,
    output logic        bist_fail
);

    // port A request
    logic       read_en;
    logic [7:0] read_addr;
    logic       read_from_splat;

    // Clock gates of the register groups
    // Each group of address and data registers loads only when its stage holds an access, behind a
    // clock gate opened by that stage's enable. The one-bit enables of the stages run free.
    logic read_load;
    logic capture_en;
    logic write_load;
    logic forward_load;
    logic clk_read;
    logic clk_capture;
    logic clk_update_read;
    logic clk_update;
    logic clk_forward;
    logic clk_sweep;
    logic clk_write;
    logic sweep_active;

    assign read_load = splat_read_en | norm_read_en;

    srs_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_load),
        .scan_en   (scan_en),
        .gated_clk (clk_read)
    );

    srs_clock_gate u_capture_addr_gate (
        .clk       (clk),
        .enable    (read_en),
        .scan_en   (scan_en),
        .gated_clk (clk_capture)
    );

    srs_clock_gate u_update_read_gate (
        .clk       (clk),
        .enable    (capture_en),
        .scan_en   (scan_en),
        .gated_clk (clk_update_read)
    );

    srs_clock_gate u_update_gate (
        .clk       (clk),
        .enable    (splat_update_en),
        .scan_en   (scan_en),
        .gated_clk (clk_update)
    );

    srs_clock_gate u_forward_gate (
        .clk       (clk),
        .enable    (forward_load),
        .scan_en   (scan_en),
        .gated_clk (clk_forward)
    );

    srs_clock_gate u_sweep_gate (
        .clk       (clk),
        .enable    (sweep_start | sweep_active),
        .scan_en   (scan_en),
        .gated_clk (clk_sweep)
    );

    srs_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_load),
        .scan_en   (scan_en),
        .gated_clk (clk_write)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en <= 1'b0;
            read_from_splat <= 1'b0;
            capture_en <= 1'b0;
        end else begin
            read_en <= read_load;
            read_from_splat <= splat_read_en;
            capture_en <= read_en;
        end
    end

    always_ff @(posedge clk_read or negedge rst_n) begin
        if (!rst_n) begin
            read_addr <= 8'd0;
        end else begin
            read_addr <= norm_read_en ? norm_read_addr : splat_read_addr;
        end
    end

    // read address follows the macro and capture
    logic [7:0] capture_addr;
    logic [7:0] update_read_addr;

    always_ff @(posedge clk_capture or negedge rst_n) begin
        if (!rst_n) begin
            capture_addr <= 8'd0;
        end else begin
            capture_addr <= read_addr;
        end
    end

    always_ff @(posedge clk_update_read or negedge rst_n) begin
        if (!rst_n) begin
            update_read_addr <= 8'd0;
        end else begin
            update_read_addr <= capture_addr;
        end
    end

    // update part of the op
    logic        update_en;
    logic        update_forward;
    logic [6:0]  update_weight;
    logic [17:0] update_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_en <= 1'b0;
            update_forward <= 1'b0;
            forward_load <= 1'b0;
        end else begin
            update_en <= splat_update_en;
            update_forward <= splat_update_forward;
            forward_load <= splat_forward_load;
        end
    end

    always_ff @(posedge clk_update or negedge rst_n) begin
        if (!rst_n) begin
            update_weight <= 7'd0;
            update_sum <= 18'd0;
        end else begin
            update_weight <= splat_update_weight;
            update_sum <= splat_update_sum;
        end
    end

    // add and forward
    logic [31:0] forward_data;
    logic [7:0]  forward_addr;
    logic [31:0] update_base;
    logic [9:0]  new_weight;
    logic [21:0] new_sum;
    logic [7:0]  update_addr;

    assign update_base = update_forward ? forward_data : read_data;
    assign new_weight = update_base[31:22] + {3'd0, update_weight};
    assign new_sum = update_base[21:0] + {4'd0, update_sum};
    assign update_addr = update_forward ? forward_addr : update_read_addr;

    always_ff @(posedge clk_forward or negedge rst_n) begin
        if (!rst_n) begin
            forward_data <= 32'd0;
            forward_addr <= 8'd0;
        end else begin
            forward_data <= read_data;
            forward_addr <= update_read_addr;
        end
    end

    // clearing sweep
    logic [7:0] sweep_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b0;
        end else if (sweep_start) begin
            sweep_active <= 1'b1;
        end else if (sweep_active) begin
            sweep_active <= sweep_addr != 8'd255;
        end
    end

    always_ff @(posedge clk_sweep or negedge rst_n) begin
        if (!rst_n) begin
            sweep_addr <= 8'd0;
        end else if (sweep_start) begin
            sweep_addr <= 8'd0;
        end else begin
            sweep_addr <= sweep_addr + 8'd1;
        end
    end

    // port B request
    logic        write_en;
    logic [7:0]  write_addr;
    logic [31:0] write_data;
    logic        write_from_splat;

    assign write_load = sweep_active | norm_clear_en | update_en;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_en <= 1'b0;
            write_from_splat <= 1'b0;
        end else begin
            write_en <= write_load;
            write_from_splat <= update_en & ~sweep_active & ~norm_clear_en;
        end
    end

    always_ff @(posedge clk_write or negedge rst_n) begin
        if (!rst_n) begin
            write_addr <= 8'd0;
            write_data <= 32'd0;
        end else if (sweep_active) begin
            write_addr <= sweep_addr;
            write_data <= 32'd0;
        end else if (norm_clear_en) begin
            write_addr <= norm_clear_addr;
            write_data <= 32'd0;
        end else begin
            write_addr <= update_addr;
            write_data <= {new_weight, new_sum};
        end
    end

    // The sweep is done once the word at 255 is on port B, so the pulse marks the cycle of the last write.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_done <= 1'b0;
        end else begin
            sweep_done <= sweep_active && sweep_addr == 8'd255;
        end
    end

    srs_sram_2p256x32 u_sram (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .mbist_select    (mbist_select),
        .read_en         (read_en),
        .read_addr       (read_addr),
        .rdata           (read_data),
        .write_en        (write_en),
        .write_addr      (write_addr),
        .write_data      (write_data),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_addr       (bist_addr),
        .bist_background (bist_background),
        .bist_check      (bist_check),
        .bist_fail       (bist_fail)
    );

    // hazard rules
    // The checks look up to 12 cycles back and sample the reset synchronously, which is only done here.
    /* verilator lint_off TICKCOUNT */
    /* verilator lint_off SYNCASYNCNET */

    // Both ports on one word in one cycle would return undefined read data.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(read_en && write_en && read_addr == write_addr));

    // A splat write lands 3 cycles after its read, or 4 for the forwarded column.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        write_from_splat |->
            ($past(read_from_splat, 3) && $past(read_addr, 3) == write_addr) ||
            ($past(read_from_splat, 4) && $past(read_addr, 4) == write_addr));

    // Every splat read is written back within 4 cycles, so no forwarded cell is dropped.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(read_from_splat, 4) |->
            ($past(write_from_splat, 1) && $past(write_addr, 1) == $past(read_addr, 4)) ||
            (write_from_splat && write_addr == $past(read_addr, 4)));

    // A word is read again no sooner than 13 cycles after its write.
    for (genvar distance = 1; distance <= 12; distance++) begin : g_read_after_write
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
            !(read_en && $past(write_en, distance) && $past(write_addr, distance) == read_addr));
    end

    // sources never overlap
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(splat_read_en && norm_read_en));

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(update_en && (norm_clear_en || sweep_active)));

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        update_forward |-> $past(forward_load));
    /* verilator lint_on SYNCASYNCNET */
    /* verilator lint_on TICKCOUNT */

endmodule
