// Scan shift and flush through every chain of the netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam string LENGTHS_FILE = "build/checks/scan_shift/chain_lengths.hex";

  logic        clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional inputs held idle
  woolly_srs dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .axil_aclk       (clk),
    .axil_aresetn    (1'b1),
    .s_axis_tdata    (64'd0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tready   (),
    .s_axis_tlast    (1'b0),
    .s_axis_tuser    (1'b0),
    .m_axis_tdata    (),
    .m_axis_tvalid   (),
    .m_axis_tready   (1'b0),
    .m_axis_tlast    (),
    .m_axis_tuser    (),
    .s_axil_awaddr   (12'd0),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (),
    .s_axil_wdata    (32'd0),
    .s_axil_wstrb    (4'd0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (),
    .s_axil_bresp    (),
    .s_axil_bvalid   (),
    .s_axil_bready   (1'b0),
    .s_axil_araddr   (12'd0),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (),
    .s_axil_rdata    (),
    .s_axil_rresp    (),
    .s_axil_rvalid   (),
    .s_axil_rready   (1'b0),
    .irq             (),
    .jtag_tck        (1'b0),
    .jtag_tms        (1'b1),
    .jtag_tdi        (1'b0),
    .jtag_tdo        (),
    .jtag_trst_n     (1'b1),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Both functional clocks at the tester's shift rate, rising edges aligned
  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  logic [15:0] lengths [CHAINS];
  logic [15:0] pattern [MAX_CYCLES];
  int          longest;
  int          random_end;
  int          flush_end;
  int          cycles;
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          failed_chains;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      lengths[c] = 'x;
    end
    $readmemh(LENGTHS_FILE, lengths);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(lengths[c]) || lengths[c] == 0) begin
        $fatal(1, "no length for chain %0d in %s", c, LENGTHS_FILE);
      end
      if (lengths[c] > longest) begin
        longest = lengths[c];
      end
    end

    // Random bits, the 0011 flush, then random bits to push the flush out
    random_end = longest;
    flush_end = random_end + longest + 4;
    cycles = flush_end + longest;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    end
    for (int k = 0; k < cycles; k++) begin
      if (k >= random_end && k < flush_end) begin
        pattern[k] = ((k - random_end) % 4 < 2) ? 16'h0000 : 16'hffff;
      end else begin
        pattern[k] = 16'($urandom);
      end
    end

    // Shift without capture
    // Each chain's output at cycle k must be the bit its input took at cycle k - length. Earlier outputs
    // come from the unknown start state and are not judged.
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 0;
      mismatches[c] = 0;
    end
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= lengths[c]) begin
          checked[c]++;
          if (scan_out[c] !== pattern[k - lengths[c]][c]) begin
            if (mismatches[c] == 0) begin
              $display("chain %0d: first mismatch at cycle %0d, out %b, expected %b", c, k, scan_out[c],
                       pattern[k - lengths[c]][c]);
            end
            mismatches[c]++;
          end
        end
      end
      scan_in = pattern[k];
    end

    // Outputs gated off outside scan mode
    @(negedge clk);
    scan_mode = 1'b0;
    #1;
    if (scan_out !== 16'h0000) begin
      $error("scan_out is %b with scan_mode low", scan_out);
    end

    // Results
    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: length %4d, %4d bits checked, %0d mismatches", c, lengths[c], checked[c], mismatches[c]);
      if (mismatches[c] != 0) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
