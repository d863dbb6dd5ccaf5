// Reset synchronizer with asynchronous assertion and a scan bypass
module srs_reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage_1;
  logic stage_2;

  sg13g2_dfrbpq_1 u_stage_1 (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_n),
    .Q       (stage_1)
  );

  sg13g2_dfrbpq_1 u_stage_2 (
    .CLK     (clk),
    .D       (stage_1),
    .RESET_B (rst_n),
    .Q       (stage_2)
  );

  // In scan mode the tester drives the reset pin straight through, so the chains see a controllable reset.
  sg13g2_mux2_1 u_scan_bypass (
    .A0 (stage_2),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_sync_n)
  );

endmodule
