// Reset synchronizer with a scan bypass
// ASYNC_ASSERT = 0 samples the reset pin like data, so the reset is asserted and released on the clock's
// edges and every register behind it changes at a timed edge. ASYNC_ASSERT = 1 clears both stages at once
// and only the release waits for the clock.
module srs_reset_synchronizer #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage_1;
  logic stage_2;

  if (ASYNC_ASSERT) begin : g_async_assert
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
  end else begin : g_sync_assert
    sg13g2_dfrbpq_1 u_stage_1 (
      .CLK     (clk),
      .D       (rst_n),
      .RESET_B (1'b1),
      .Q       (stage_1)
    );

    sg13g2_dfrbpq_1 u_stage_2 (
      .CLK     (clk),
      .D       (stage_1),
      .RESET_B (1'b1),
      .Q       (stage_2)
    );
  end

  // In scan mode the tester drives the reset pin straight through, so the chains see a controllable reset.
  sg13g2_mux2_1 u_scan_bypass (
    .A0 (stage_2),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_sync_n)
  );

endmodule
