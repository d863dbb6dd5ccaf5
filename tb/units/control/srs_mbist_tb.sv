// March C- over all 24 macro wrappers, clean and with stuck data bits
module srs_mbist_tb;

  logic        clk;
  logic        rst_n = 1'b1;
  logic        select_tck = 1'b0;
  logic        start_tck = 1'b0;
  logic        core_idle = 1'b0;
  logic        mbist_request;
  logic        mbist_select;
  logic        mbist_done;
  logic        mbist_fail;
  logic [23:0] mbist_fail_map;
  logic [23:0] bist_en;
  logic [23:0] bist_men;
  logic        bist_wen;
  logic [7:0]  bist_addr;
  logic        bist_background;
  logic        bist_check;
  logic [23:0] bist_fail;
  logic [47:0] tile_rdata_unused [12];
  logic [31:0] bank_rdata_unused [12];
  int          errors = 0;
  int          cycles;

  initial begin
    clk = 1'b0;
    forever #3.125 clk = ~clk;
  end

  srs_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_n),
    .mbist_select_tck (select_tck),
    .mbist_start_tck  (start_tck),
    .core_idle        (core_idle),
    .mbist_request    (mbist_request),
    .mbist_select     (mbist_select),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_map   (mbist_fail_map),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_addr        (bist_addr),
    .bist_background  (bist_background),
    .bist_check       (bist_check),
    .bist_fail        (bist_fail)
  );

  for (genvar m = 0; m < 12; m++) begin : g_tile
    srs_sram_1p256x48 u_wrapper (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .mbist_select    (mbist_select),
      .men             (1'b0),
      .wen             (1'b0),
      .addr            (8'd0),
      .din             (48'd0),
      .rdata           (tile_rdata_unused[m]),
      .bist_en         (bist_en[m]),
      .bist_men        (bist_men[m]),
      .bist_wen        (bist_wen),
      .bist_addr       (bist_addr),
      .bist_background (bist_background),
      .bist_check      (bist_check),
      .bist_fail       (bist_fail[m])
    );
  end

  for (genvar b = 0; b < 12; b++) begin : g_bank
    srs_sram_2p256x32 u_wrapper (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .mbist_select    (mbist_select),
      .read_en         (1'b0),
      .read_addr       (8'd0),
      .rdata           (bank_rdata_unused[b]),
      .write_en        (1'b0),
      .write_addr      (8'd0),
      .write_data      (32'd0),
      .bist_en         (bist_en[12 + b]),
      .bist_men        (bist_men[12 + b]),
      .bist_wen        (bist_wen),
      .bist_addr       (bist_addr),
      .bist_background (bist_background),
      .bist_check      (bist_check),
      .bist_fail       (bist_fail[12 + b])
    );
  end

  task automatic run_march(output int run_cycles);
    start_tck = 1'b0;
    repeat (4) @(negedge clk);
    start_tck = 1'b1;
    run_cycles = 0;
    repeat (4) @(negedge clk);
    if (mbist_done) begin
      errors++;
      $display("done still set after a new start");
    end
    while (!mbist_done && run_cycles < 40000) begin
      @(negedge clk);
      run_cycles++;
    end
    start_tck = 1'b0;
  endtask

  task automatic wait_done(input string name);
    int waited;
    waited = 0;
    while (!mbist_done && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (!mbist_done) begin
      errors++;
      $display("%s: no done after %0d cycles", name, waited);
    end
  endtask

  task automatic expect_result(input string name, input logic done, input logic fail, input logic [23:0] map);
    if (mbist_done !== done || mbist_fail !== fail || mbist_fail_map !== map) begin
      errors++;
      $display("%s: done %b fail %b map %h, expected %b %b %h", name, mbist_done, mbist_fail, mbist_fail_map,
               done, fail, map);
    end
  endtask

  task automatic expect_select(input string name, input logic request, input logic select);
    if (mbist_request !== request || mbist_select !== select) begin
      errors++;
      $display("%s: request %b select %b, expected %b %b", name, mbist_request, mbist_select, request, select);
    end
  endtask

  // The background line reaches the data pins of all 24 macros, so it must hold still as well.
  task automatic expect_no_run(input string name, input int length);
    logic background;
    background = bist_background;
    repeat (length) begin
      @(negedge clk);
      if (bist_en != '0 || bist_men != '0 || bist_wen || bist_check || bist_background !== background
          || mbist_done) begin
        errors++;
        $display("%s: BIST port active", name);
        break;
      end
    end
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // grant waits for an idle core
    select_tck = 1'b1;
    repeat (4) @(negedge clk);
    expect_select("busy core", 1'b1, 1'b0);

    // a start before the grant is kept and runs once the grant comes
    start_tck = 1'b1;
    expect_no_run("start before the grant", 200);
    expect_select("busy core after start", 1'b1, 1'b0);
    core_idle = 1'b1;
    @(negedge clk);
    expect_select("idle core", 1'b1, 1'b1);
    core_idle = 1'b0;
    cycles = 0;
    while (!mbist_done && cycles < 40000) begin
      @(negedge clk);
      cycles++;
    end
    $display("armed run took %0d cycles", cycles);
    expect_result("armed start", 1'b1, 1'b0, 24'h000000);
    expect_select("grant held with a busy core", 1'b1, 1'b1);
    start_tck = 1'b0;
    repeat (4) @(negedge clk);

    // clean run
    run_march(cycles);
    $display("clean run took %0d cycles", cycles);
    expect_result("clean", 1'b1, 1'b0, 24'h000000);
    repeat (20) @(negedge clk);
    expect_result("clean held", 1'b1, 1'b0, 24'h000000);

    // corrupted words in tile macro 5 and bank 7, written behind the controller's back
    fork
      run_march(cycles);
      begin
        while (!(u_mbist.group == 4'd1 && u_mbist.element == 3'd1)) @(negedge clk);
        g_tile[5].u_wrapper.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200] = 48'h0000_0000_2000;
        while (!(u_mbist.group == 4'd6 && u_mbist.element == 3'd2)) @(negedge clk);
        g_bank[7].u_wrapper.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17] = 32'hBFFF_FFFF;
      end
    join
    expect_result("corrupted words", 1'b1, 1'b1, 24'h080020);

    // a second start during a run is ignored, and the run ends as usual
    start_tck = 1'b0;
    repeat (4) @(negedge clk);
    start_tck = 1'b1;
    repeat (3000) @(negedge clk);
    start_tck = 1'b0;
    repeat (4) @(negedge clk);
    start_tck = 1'b1;
    cycles = 3008;
    while (!mbist_done && cycles < 40000) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles < 23000 || cycles > 23200) begin
      errors++;
      $display("restarted run took %0d cycles", cycles);
    end
    expect_result("restart ignored", 1'b1, 1'b0, 24'h000000);

    // select falling ends the run and clears the result
    start_tck = 1'b0;
    repeat (4) @(negedge clk);
    start_tck = 1'b1;
    repeat (3000) @(negedge clk);
    if (bist_en == '0) begin
      errors++;
      $display("no group enabled during the run");
    end
    select_tck = 1'b0;
    repeat (6) @(negedge clk);
    expect_result("aborted", 1'b0, 1'b0, 24'h000000);
    if (bist_en != '0 || bist_men != '0) begin
      errors++;
      $display("BIST port still enabled after select fell");
    end

    // a start armed before the grant waits through a request that falls and rises again
    start_tck = 1'b0;
    select_tck = 1'b1;
    repeat (4) @(negedge clk);
    start_tck = 1'b1;
    repeat (10) @(negedge clk);
    select_tck = 1'b0;
    repeat (4) @(negedge clk);
    expect_select("request dropped before the grant", 1'b0, 1'b0);
    select_tck = 1'b1;
    core_idle = 1'b1;
    repeat (4) @(negedge clk);
    expect_select("granted again", 1'b1, 1'b1);
    wait_done("start kept through the request's fall");
    expect_result("start kept through the request's fall", 1'b1, 1'b0, 24'h000000);

    // a start made while select is 0 runs once select is set and granted
    select_tck = 1'b0;
    start_tck = 1'b0;
    repeat (8) @(negedge clk);
    start_tck = 1'b1;
    expect_no_run("start without select", 50);
    select_tck = 1'b1;
    wait_done("start before select");
    expect_result("start before select", 1'b1, 1'b0, 24'h000000);

    // start reaching clk a cycle ahead of select, as a single scan from 000000 to 000011 may deliver them
    select_tck = 1'b0;
    start_tck = 1'b0;
    repeat (8) @(negedge clk);
    start_tck = 1'b1;
    @(negedge clk);
    select_tck = 1'b1;
    wait_done("start a cycle ahead of select");
    expect_result("start a cycle ahead of select", 1'b1, 1'b0, 24'h000000);

    // granted from reset and waiting for a start, the BIST port stays still. A scratch copy of the RTL with
    // mutant 100 of the release run (element[1] inverted while select holds the state) toggled the background
    // here and failed.
    start_tck = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    expect_select("granted after reset", 1'b1, 1'b1);
    expect_no_run("granted after reset", 200);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
