// Reset synchronizer, data synchronizer and clock gate
module srs_cells_tb;

  logic       clk;
  logic       rst_pin = 1'b1;
  logic       scan_mode = 1'b0;
  logic       rst_sync_n;
  logic       sampled_pin = 1'b1;
  logic       sampled_sync_n;
  logic [2:0] data_in = 3'b000;
  logic [2:0] data_out;
  logic       enable = 1'b0;
  logic       scan_en = 1'b0;
  logic       gated_clk;
  int         gated_edges;
  int         errors = 0;

  initial begin
    clk = 1'b0;
    forever #3.125 clk = ~clk;
  end

  srs_reset_synchronizer u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_pin),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  srs_reset_synchronizer #(
    .ASYNC_ASSERT (1'b0)
  ) u_sampled_reset_sync (
    .clk        (clk),
    .rst_n      (sampled_pin),
    .scan_mode  (scan_mode),
    .rst_sync_n (sampled_sync_n)
  );

  srs_synchronizer #(
    .WIDTH       (3),
    .RESET_VALUE (3'b101)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .data_in  (data_in),
    .data_out (data_out)
  );

  srs_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) gated_edges <= gated_edges + 1;

  task automatic expect_bit(input string name, input logic got, input logic expected);
    if (got !== expected) begin
      errors++;
      $display("%s: %b, expected %b", name, got, expected);
    end
  endtask

  task automatic expect_edges(input string name, input int cycles, input int expected);
    int first;
    first = gated_edges;
    repeat (cycles) @(negedge clk);
    if (gated_edges - first != expected) begin
      errors++;
      $display("%s: %0d gated edges, expected %0d", name, gated_edges - first, expected);
    end
  endtask

  initial begin
    // asynchronous assertion between clock edges, after the flops have left their start state
    repeat (3) @(negedge clk);
    #1;
    rst_pin = 1'b0;
    #1;
    expect_bit("reset asserted at once", rst_sync_n, 1'b0);
    if (data_out !== 3'b101) begin
      errors++;
      $display("synchronizer reset value %b", data_out);
    end

    // release after two rising edges
    @(negedge clk);
    rst_pin = 1'b1;
    @(negedge clk);
    expect_bit("one edge after release", rst_sync_n, 1'b0);
    @(negedge clk);
    expect_bit("two edges after release", rst_sync_n, 1'b1);

    // data synchronizer takes two edges
    data_in = 3'b010;
    @(negedge clk);
    expect_bit("data after one edge", data_out == 3'b101, 1'b1);
    @(negedge clk);
    expect_bit("data after two edges", data_out == 3'b010, 1'b1);

    // scan mode passes the pin straight through
    scan_mode = 1'b1;
    #1;
    rst_pin = 1'b0;
    #1;
    expect_bit("bypass low", rst_sync_n, 1'b0);
    rst_pin = 1'b1;
    #1;
    expect_bit("bypass high", rst_sync_n, 1'b1);
    scan_mode = 1'b0;
    #1;
    expect_bit("synchronizer held in reset by the pin", rst_sync_n, 1'b0);
    repeat (2) @(negedge clk);
    expect_bit("released again", rst_sync_n, 1'b1);

    // sampled reset: a pulse between two edges is missed
    @(negedge clk);
    #1;
    sampled_pin = 1'b0;
    #1;
    sampled_pin = 1'b1;
    repeat (3) begin
      @(negedge clk);
      expect_bit("sampled reset after a short pulse", sampled_sync_n, 1'b1);
    end

    // sampled reset: asserted and released on the second edge
    #1;
    sampled_pin = 1'b0;
    #1;
    expect_bit("sampled reset between edges", sampled_sync_n, 1'b1);
    @(negedge clk);
    expect_bit("sampled reset after one edge", sampled_sync_n, 1'b1);
    @(negedge clk);
    expect_bit("sampled reset after two edges", sampled_sync_n, 1'b0);
    sampled_pin = 1'b1;
    @(negedge clk);
    expect_bit("sampled release after one edge", sampled_sync_n, 1'b0);
    @(negedge clk);
    expect_bit("sampled release after two edges", sampled_sync_n, 1'b1);

    // sampled reset: scan mode bypass
    scan_mode = 1'b1;
    #1;
    sampled_pin = 1'b0;
    #1;
    expect_bit("sampled bypass low", sampled_sync_n, 1'b0);
    sampled_pin = 1'b1;
    #1;
    expect_bit("sampled bypass high", sampled_sync_n, 1'b1);
    scan_mode = 1'b0;
    @(negedge clk);

    // clock gate: off, on, scan enable, and an enable pulse while the clock is high
    expect_edges("disabled", 8, 0);
    enable = 1'b1;
    expect_edges("enabled", 8, 8);
    enable = 1'b0;
    scan_en = 1'b1;
    expect_edges("scan enable", 8, 8);
    scan_en = 1'b0;
    expect_edges("disabled again", 4, 0);
    @(posedge clk);
    #1;
    enable = 1'b1;
    #1;
    enable = 1'b0;
    expect_bit("no glitch from a pulse while the clock is high", gated_clk, 1'b0);
    expect_edges("pulse ignored", 4, 0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
