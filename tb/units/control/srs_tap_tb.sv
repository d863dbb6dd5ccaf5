// TAP instructions driven from pins: IDCODE, BYPASS, MBIST control and status, resets
module srs_tap_tb;

  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        mbist_select_tck;
  logic        mbist_start_tck;
  logic        mbist_done = 1'b0;
  logic        mbist_fail = 1'b0;
  logic [23:0] mbist_fail_map = '0;
  logic [63:0] captured;
  int          errors = 0;

  srs_tap u_tap (
    .jtag_tck         (tck),
    .jtag_rst_n       (trst_n),
    .jtag_tms         (tms),
    .jtag_tdi         (tdi),
    .jtag_tdo         (tdo),
    .mbist_select_tck (mbist_select_tck),
    .mbist_start_tck  (mbist_start_tck),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_map   (mbist_fail_map)
  );

  // One tck period of 50 ns
  // The chip retimes TDO on the falling edge, so the bit of a shift is the one sampled at the falling edge
  // before its rising edge. TDO is also sampled in both phases to see that it moves only at a rising edge.
  logic tdo_at_fall;

  task automatic tick(input logic tms_value, input logic tdi_value, output logic tdo_value);
    logic tdo_after_rise;
    tms = tms_value;
    tdi = tdi_value;
    #24;
    if (tdo !== tdo_at_fall) begin
      errors++;
      $display("TDO moved from %b to %b while tck was low", tdo_at_fall, tdo);
    end
    tdo_value = tdo_at_fall;
    #1;
    tck = 1'b1;
    #1;
    tdo_after_rise = tdo;
    #24;
    tdo_at_fall = tdo;
    if (tdo_at_fall !== tdo_after_rise) begin
      errors++;
      $display("TDO moved from %b to %b while tck was high", tdo_after_rise, tdo_at_fall);
    end
    tck = 1'b0;
  endtask

  task automatic move(input logic tms_value);
    logic unused_tdo;
    tick(tms_value, 1'b0, unused_tdo);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] out);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tick(i == 3, value[i], out[i]);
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

  task automatic check(input string name, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      errors++;
      $display("%s: got %h, expected %h", name, got, expected);
    end
  endtask

  initial begin
    logic [3:0] ir_out;

    #20;
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    tdo_at_fall = tdo;
    move(1'b0);

    // IDCODE is selected after reset
    shift_dr(32, 64'h0, captured);
    check("IDCODE after reset", captured, 64'h0575_3001);

    // instruction capture pattern
    shift_ir(4'hF, ir_out);
    check("IR capture", {60'd0, ir_out}, 64'h5);

    // BYPASS delays TDI by one bit and captures 0
    shift_dr(17, 64'h0_B5E3, captured);
    check("BYPASS", captured, 64'h1_6BC6);

    // unknown codes select BYPASS
    shift_ir(4'h3, ir_out);
    shift_dr(9, 64'h1FF, captured);
    check("code 3 as BYPASS", captured, 64'h1FE);

    // IDCODE by instruction
    shift_ir(4'h1, ir_out);
    shift_dr(32, 64'h0, captured);
    check("IDCODE", captured, 64'h0575_3001);

    // MBIST control writes and reads back
    shift_ir(4'h8, ir_out);
    shift_dr(6, 64'h23, captured);
    check("MBIST_CTRL first capture", captured, 64'h0);
    check("select and start", {62'd0, mbist_start_tck, mbist_select_tck}, 64'h3);
    shift_dr(6, 64'h01, captured);
    check("MBIST_CTRL read back", captured, 64'h23);
    check("start cleared", {62'd0, mbist_start_tck, mbist_select_tck}, 64'h1);

    // MBIST status through the synchronizer
    mbist_done = 1'b1;
    mbist_fail = 1'b1;
    mbist_fail_map = 24'h80_0421;
    shift_ir(4'h9, ir_out);
    shift_dr(26, 64'h3FF_FFFF, captured);
    check("MBIST_STATUS", captured, {38'd0, 24'h80_0421, 2'b11});
    check("status is read only", {62'd0, mbist_start_tck, mbist_select_tck}, 64'h1);

    // Test-Logic-Reset by TMS clears the control register and restores IDCODE
    repeat (5) move(1'b1);
    move(1'b0);
    check("control after TMS reset", {62'd0, mbist_start_tck, mbist_select_tck}, 64'h0);
    shift_dr(32, 64'h0, captured);
    check("IDCODE after TMS reset", captured, 64'h0575_3001);

    // asynchronous reset pin
    shift_ir(4'h8, ir_out);
    shift_dr(6, 64'h01, captured);
    check("select set again", {63'd0, mbist_select_tck}, 64'h1);
    #10;
    trst_n = 1'b0;
    #10;
    check("control after reset pin", {62'd0, mbist_start_tck, mbist_select_tck}, 64'h0);
    trst_n = 1'b1;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
