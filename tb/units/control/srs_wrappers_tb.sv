// Both macro wrappers: functional reads and writes, the BIST port, gating of the functional port
module srs_wrappers_tb;

  logic        clk;
  logic        rst_n;
  logic [47:0] rdata_1p;
  logic [31:0] rdata_2p;
  logic        fail_1p;
  logic        fail_2p;
  int          errors = 0;

  // Requests leave flip-flops, and the test sets their inputs on the falling edge
  logic        men;
  logic        wen;
  logic [7:0]  addr;
  logic [47:0] din;
  logic        write_en;
  logic [31:0] write_data;
  logic        select;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic [7:0]  bist_addr;
  logic        bist_background;
  logic        bist_check;
  logic        next_men = 1'b0;
  logic        next_wen = 1'b0;
  logic [7:0]  next_addr = '0;
  logic [47:0] next_din = '0;
  logic        next_write_en = 1'b0;
  logic [31:0] next_write_data = '0;
  logic        next_select = 1'b0;
  logic        next_bist_en = 1'b0;
  logic        next_bist_men = 1'b0;
  logic        next_bist_wen = 1'b0;
  logic [7:0]  next_bist_addr = '0;
  logic        next_bist_background = 1'b0;
  logic        next_bist_check = 1'b0;

  initial begin
    clk = 1'b0;
    forever #3.125 clk = ~clk;
  end

  always_ff @(posedge clk) begin
    men <= next_men;
    wen <= next_wen;
    addr <= next_addr;
    din <= next_din;
    write_en <= next_write_en;
    write_data <= next_write_data;
    select <= next_select;
    bist_en <= next_bist_en;
    bist_men <= next_bist_men;
    bist_wen <= next_bist_wen;
    bist_addr <= next_bist_addr;
    bist_background <= next_bist_background;
    bist_check <= next_bist_check;
  end

  // The two-port wrapper reads on the same address as the single-port one and writes where told.
  srs_sram_1p256x48 u_single (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .mbist_select    (select),
    .men             (men),
    .wen             (wen),
    .addr            (addr),
    .din             (din),
    .rdata           (rdata_1p),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_fail       (fail_1p)
  );

  srs_sram_2p256x32 u_dual (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .mbist_select    (select),
    .read_en         (men & ~wen),
    .read_addr       (addr),
    .rdata           (rdata_2p),
    .write_en        (write_en),
    .write_addr      (addr ^ 8'h80),
    .write_data      (write_data),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_fail       (fail_2p)
  );

  function automatic logic [47:0] pattern(input logic [7:0] a);
    return {a, ~a, 32'hA5C3_0F00 ^ {4{a}}};
  endfunction

  task automatic idle();
    next_men = 1'b0;
    next_wen = 1'b0;
    next_write_en = 1'b0;
    next_bist_men = 1'b0;
    next_bist_wen = 1'b0;
    next_bist_check = 1'b0;
  endtask

  task automatic expect_data(input string name, input logic [47:0] single, input logic [31:0] dual);
    if (rdata_1p !== single || rdata_2p !== dual) begin
      errors++;
      if (errors < 8) $display("%s: %h %h, expected %h %h", name, rdata_1p, rdata_2p, single, dual);
    end
  endtask

  task automatic expect_fail(input string name, input logic expected);
    if (fail_1p !== expected || fail_2p !== expected) begin
      errors++;
      $display("%s: bist_fail %b %b, expected %b", name, fail_1p, fail_2p, expected);
    end
  endtask

  initial begin
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // fill both macros, the two-port one through address ^ 0x80
    for (int a = 0; a < 256; a++) begin
      next_men = 1'b1;
      next_wen = 1'b1;
      next_addr = a[7:0];
      next_din = pattern(a[7:0]);
      next_write_en = 1'b1;
      next_write_data = pattern(a[7:0] ^ 8'h80)[31:0];
      @(negedge clk);
    end
    idle();
    @(negedge clk);

    // read back, data two cycles after the request cycle
    for (int a = 0; a < 258; a++) begin
      next_men = (a < 256);
      next_wen = 1'b0;
      next_addr = a[7:0];
      @(negedge clk);
      if (a >= 2) begin
        expect_data("read back", pattern(8'(a - 2)), pattern(8'(a - 2))[31:0]);
      end
    end
    idle();

    // read data holds through a write
    // The macro's read enable stays low while it writes, so its output and the capture register keep the last
    // read. Write-through would put the written word on rdata one cycle after the read data lands. A scratch
    // copy of the RTL with mutant 110 of the release run (~wen stuck at 1 at the read enable) showed
    // 14ebb1d71b14 for 1ee1bbdd111e from the second check on and failed.
    next_men = 1'b1;
    next_wen = 1'b0;
    next_addr = 8'd30;
    @(negedge clk);
    next_wen = 1'b1;
    next_addr = 8'd20;
    next_din = pattern(8'd20);
    @(negedge clk);
    idle();
    @(negedge clk);
    for (int cycle = 0; cycle < 4; cycle++) begin
      expect_data("read data held through a write", pattern(8'd30), pattern(8'd30)[31:0]);
      @(negedge clk);
    end

    // enter test mode with an idle cycle before BIST_EN
    next_select = 1'b1;
    @(negedge clk);
    next_bist_en = 1'b1;
    @(negedge clk);

    // a functional write while selected must not land
    next_men = 1'b1;
    next_wen = 1'b1;
    next_addr = 8'd10;
    next_din = '0;
    next_write_en = 1'b1;
    next_write_data = '0;
    @(negedge clk);
    idle();

    // BIST write of ones, then two reads compared against ones and zeros
    next_bist_men = 1'b1;
    next_bist_wen = 1'b1;
    next_bist_addr = 8'd9;
    next_bist_background = 1'b1;
    @(negedge clk);
    next_bist_wen = 1'b0;
    @(negedge clk);
    next_bist_men = 1'b1;
    @(negedge clk);
    idle();
    next_bist_check = 1'b1;
    next_bist_background = 1'b1;
    @(negedge clk);
    next_bist_background = 1'b0;
    @(negedge clk);
    next_bist_check = 1'b0;
    expect_fail("compare with ones", 1'b0);
    @(negedge clk);
    expect_fail("compare with zeros", 1'b1);
    expect_data("BIST read", {48{1'b1}}, {32{1'b1}});

    // leave test mode with idle cycles around BIST_EN
    next_bist_en = 1'b0;
    @(negedge clk);
    next_select = 1'b0;
    @(negedge clk);
    @(negedge clk);
    next_men = 1'b1;
    next_addr = 8'd9;
    @(negedge clk);
    next_addr = 8'd10;
    @(negedge clk);
    idle();
    @(negedge clk);
    expect_data("functional read of BIST data", {48{1'b1}}, {32{1'b1}});
    @(negedge clk);
    expect_data("blocked write", pattern(10), pattern(10)[31:0]);
    expect_fail("compare idle", 1'b0);

    // a read and a write on one address of the two-port macro must trip its assertion
    if ($test$plusargs("collide")) begin
      next_men = 1'b1;
      next_wen = 1'b0;
      next_addr = 8'd3;
      next_write_en = 1'b1;
      next_write_data = '0;
      force u_dual.write_addr = 8'd3;
      @(negedge clk);
      idle();
      @(negedge clk);
      release u_dual.write_addr;
    end

    repeat (4) @(negedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
