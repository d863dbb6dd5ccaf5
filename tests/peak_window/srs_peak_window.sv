// Peak window of the workload run
// Wraps the top-level testbench and, when the run ends, prints the cycle at which each tile's first header
// and each tile's last output beat were taken, as the bench's stream source and sink count them (one count
// per falling clk edge, from 1 at the first). scripts/peak_window.py turns them into the power window.
module srs_peak_window;

  woolly_srs_tb tb ();

  final begin
    foreach (tb.u_source.header_cycles[i]) begin
      $display("PEAK_WINDOW header %0d cycle %0d", i, tb.u_source.header_cycles[i]);
    end
    foreach (tb.u_sink.last_cycles[i]) begin
      $display("PEAK_WINDOW last %0d cycle %0d", i, tb.u_sink.last_cycles[i]);
    end
  end

endmodule
