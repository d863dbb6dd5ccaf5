// Pipelined divider for one cell: floor((32*sum + weight) / (2*weight)), 0 for weight 0.
// A first stage forms the dividend and 3x the divisor, then eight radix-4 restoring stages produce
// two quotient bits each. The quotient of an accumulated cell is at most 65520, so the remainder
// entering the first radix-4 stage is already below the divisor.
module srs_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] cell_word,
    output logic [15:0] quotient
);

    localparam int STAGES = 8;

    // dividend and divisor
    logic [9:0]  weight_in;
    logic [21:0] sum_in;
    logic [26:0] dividend;

    assign weight_in = cell_word[31:22];
    assign sum_in = cell_word[21:0];
    assign dividend = {sum_in, 5'd0} + {17'd0, weight_in};

    // Stage s holds the partial remainder, the dividend bits not yet used with the quotient bits
    // shifted in behind them, the weight and three times the weight.
    logic [10:0] remainder [STAGES];
    logic [15:0] bits [STAGES];
    logic [9:0]  weight [STAGES];
    logic [11:0] weight_triple [STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder[0] <= 11'd0;
            bits[0] <= 16'd0;
            weight[0] <= 10'd0;
            weight_triple[0] <= 12'd0;
        end else begin
            remainder[0] <= dividend[26:16];
            bits[0] <= dividend[15:0];
            weight[0] <= weight_in;
            weight_triple[0] <= {2'd0, weight_in} + {1'b0, weight_in, 1'b0};
        end
    end

    // radix-4 steps
    logic [12:0] shifted [STAGES];
    logic [13:0] less_one [STAGES];
    logic [13:0] less_two [STAGES];
    logic [13:0] less_three [STAGES];
    logic [1:0]  digit [STAGES];
    logic [10:0] next_remainder [STAGES];

    always_comb begin
        for (int s = 0; s < STAGES; s++) begin
            shifted[s] = {remainder[s], bits[s][15:14]};
            less_one[s] = {1'b0, shifted[s]} - {3'd0, weight[s], 1'b0};
            less_two[s] = {1'b0, shifted[s]} - {2'd0, weight[s], 2'd0};
            less_three[s] = {1'b0, shifted[s]} - {1'd0, weight_triple[s], 1'b0};
            if (!less_three[s][13]) begin
                digit[s] = 2'd3;
                next_remainder[s] = less_three[s][10:0];
            end else if (!less_two[s][13]) begin
                digit[s] = 2'd2;
                next_remainder[s] = less_two[s][10:0];
            end else if (!less_one[s][13]) begin
                digit[s] = 2'd1;
                next_remainder[s] = less_one[s][10:0];
            end else begin
                digit[s] = 2'd0;
                next_remainder[s] = shifted[s][10:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 1; s < STAGES; s++) begin
                remainder[s] <= 11'd0;
                bits[s] <= 16'd0;
                weight[s] <= 10'd0;
                weight_triple[s] <= 12'd0;
            end
        end else begin
            for (int s = 1; s < STAGES; s++) begin
                remainder[s] <= next_remainder[s - 1];
                bits[s] <= {bits[s - 1][13:0], digit[s - 1]};
                weight[s] <= weight[s - 1];
                weight_triple[s] <= weight_triple[s - 1];
            end
        end
    end

    // last digit and the zero-weight case
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quotient <= 16'd0;
        end else if (weight[STAGES - 1] == 10'd0) begin
            quotient <= 16'd0;
        end else begin
            quotient <= {bits[STAGES - 1][13:0], digit[STAGES - 1]};
        end
    end

endmodule
