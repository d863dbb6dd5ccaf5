// Single-port 256 x 48 macro with its capture register and BIST compare
module srs_sram_1p256x48 (
  input  logic        clk,
  // The assertions sample rst_n as well, which is harmless
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        mbist_select,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  output logic [47:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [7:0]  bist_addr,
  input  logic        bist_background,
  input  logic        bist_check,
  output logic        bist_fail
);

  logic        functional_open;
  logic        macro_men;
  logic        macro_bist_men;
  logic [47:0] macro_dout;

  // Functional port opens one cycle after test mode ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      functional_open <= 1'b0;
    end else begin
      functional_open <= ~mbist_select & ~bist_en;
    end
  end

  assign macro_men = men & ~mbist_select & functional_open;
  assign macro_bist_men = bist_men & mbist_select;

  // Macro clock
  // The macro and its capture registers share one clock gate. It opens for a functional access and in the
  // cycle after one, when the capture registers take the macro's output, and stays open while the MBIST
  // select is set. The macro's output changes only at an access, so the capture registers hold the same
  // value as when they loaded in every cycle.
  logic capture_open;
  logic clk_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_open <= 1'b0;
    end else begin
      capture_open <= macro_men;
    end
  end

  srs_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (macro_men | capture_open | mbist_select),
    .scan_en   (scan_en),
    .gated_clk (clk_capture)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk_capture),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (men & ~wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk_capture),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (~bist_wen),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({48{bist_background}}),
    .A_BIST_BM   ({48{1'b1}})
  );

  // Capture register
  for (genvar i = 0; i < 48; i++) begin : g_capture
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
      bist_fail <= bist_check & (rdata != {48{bist_background}});
    end
  end

  // The macro switches its input mux with BIST_EN, so the functional port must stay idle for a cycle.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $fell(bist_en) |-> !macro_men);

endmodule
