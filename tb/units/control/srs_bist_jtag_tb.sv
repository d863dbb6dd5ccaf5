// MBIST run from the JTAG pins: TAP, synchronizers, controller and all 24 wrappers together
module srs_bist_jtag_tb;

  logic        clk;
  logic        tck;
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        select_tck;
  logic        start_tck;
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
  logic [63:0] captured;
  int          errors = 0;

  // 160 MHz core clock and a 20 MHz tck with no phase relation
  initial begin
    clk = 1'b0;
    forever #3.125 clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #7.3;
    forever #25 tck = ~tck;
  end

  srs_tap u_tap (
    .jtag_tck         (tck),
    .jtag_rst_n       (trst_n),
    .jtag_tms         (tms),
    .jtag_tdi         (tdi),
    .jtag_tdo         (tdo),
    .mbist_select_tck (select_tck),
    .mbist_start_tck  (start_tck),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_map   (mbist_fail_map)
  );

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

  // TMS and TDI change on the falling edge of tck, TDO is read on the rising edge
  task automatic tick(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input logic tms_value);
    logic unused_tdo;
    tick(tms_value, 1'b0, unused_tdo);
  endtask

  task automatic shift_ir(input logic [3:0] value);
    logic unused_tdo;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tick(i == 3, value[i], unused_tdo);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] out);
    out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1, value[i], out[i]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Poll MBIST_STATUS until done, at most about 40k core cycles
  task automatic wait_done(output logic [25:0] status);
    shift_ir(4'h9);
    for (int poll = 0; poll < 200; poll++) begin
      shift_dr(26, 64'h0, captured);
      status = captured[25:0];
      if (captured[63:26] != '0) begin
        errors++;
        $display("MBIST_STATUS longer than 26 bits");
      end
      if (status[0]) break;
      repeat (20) move(1'b0);
    end
  endtask

  task automatic check(input string name, input logic [25:0] got, input logic [25:0] expected);
    if (got !== expected) begin
      errors++;
      $display("%s: status %h, expected %h", name, got, expected);
    end
  endtask

  initial begin
    logic [25:0] status;

    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #120;
    rst_n = 1'b1;
    trst_n = 1'b1;
    move(1'b0);

    // select, then start with a second update, while the core is still busy
    shift_ir(4'h8);
    shift_dr(6, 64'h01, captured);
    shift_dr(6, 64'h03, captured);
    repeat (200) @(negedge clk);
    if (!mbist_request || mbist_select || bist_en != '0) begin
      errors++;
      $display("busy core: request %b select %b bist_en %h", mbist_request, mbist_select, bist_en);
    end

    // the start waits for the grant
    core_idle = 1'b1;
    wait_done(status);
    check("clean run", status, 26'h1);

    // a corrupted word in bank 3 shows as macro 15
    shift_ir(4'h8);
    shift_dr(6, 64'h01, captured);
    shift_dr(6, 64'h03, captured);
    while (!(u_mbist.group == 4'd4 && u_mbist.element == 3'd3)) @(negedge clk);
    g_bank[3].u_wrapper.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[77] = 32'h0000_0100;
    wait_done(status);
    check("corrupted bank 3", status, {24'h00_8000, 2'b11});

    // Test-Logic-Reset drops select, which clears the result in the core
    repeat (5) move(1'b1);
    move(1'b0);
    repeat (10) @(negedge clk);
    if (mbist_select || mbist_done || mbist_fail_map != '0) begin
      errors++;
      $display("select or result left after Test-Logic-Reset");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
