// Two-port 256 x 32 macro (port A reads, port B writes) with capture register and BIST compare
module srs_sram_2p256x32 (
  input  logic        clk,
  // The assertions sample rst_n as well, which is harmless
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        mbist_select,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] rdata,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [7:0]  bist_addr,
  input  logic        bist_background,
  input  logic        bist_check,
  output logic        bist_fail
);

  logic        functional_open;
  logic        read_men;
  logic        write_men;
  logic        bist_read_men;
  logic        bist_write_men;
  logic [31:0] macro_dout;
  logic [31:0] port_b_dout_unused;

  // Functional ports open one cycle after test mode ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      functional_open <= 1'b0;
    end else begin
      functional_open <= ~mbist_select & ~bist_en;
    end
  end

  assign read_men = read_en & ~mbist_select & functional_open;
  assign write_men = write_en & ~mbist_select & functional_open;
  assign bist_read_men = bist_men & ~bist_wen & mbist_select;
  assign bist_write_men = bist_men & bist_wen & mbist_select;

  // Macro clock
  // The macro and its capture registers share one clock gate. It opens for a functional read or write and in
  // the cycle after a read, when the capture registers take the macro's output, and stays open while the MBIST
  // select is set. Port A's output changes only at a read, so the capture registers hold the same
  // value as when they loaded in every cycle.
  logic capture_open;
  logic clk_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_open <= 1'b0;
    end else begin
      capture_open <= read_men;
    end
  end

  srs_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_men | write_men | capture_open | mbist_select),
    .scan_en   (scan_en),
    .gated_clk (clk_capture)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk_capture),
    .A_MEN       (read_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk_capture),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_read_men),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk_capture),
    .B_MEN       (write_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_dout_unused),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk_capture),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_write_men),
    .B_BIST_WEN  (1'b1),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{bist_background}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Capture register
  for (genvar i = 0; i < 32; i++) begin : g_capture
    sg13g2_dfrbpq_1 u_capture (
      .CLK     (clk_capture),
      .D       (macro_dout[i]),
      .RESET_B (rst_n),
      .Q       (rdata[i])
    );
  end

  // BIST compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= bist_check & (rdata != {32{bist_background}});
    end
  end

  // The macro switches its input mux with BIST_EN, so the functional ports must stay idle for a cycle.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $fell(bist_en) |-> !(read_men | write_men));

  // A read and a write on one address in one cycle give an undefined read.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_men & write_men & (read_addr == write_addr)));

endmodule
