// Control outputs known after every reset at its minimum length, from an unknown start state
`timescale 1ns/1ps

module reset_xprop_tb;

  localparam real CLK_PERIOD_NS = 6.25;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam int RST_CYCLES = 8;
  localparam int AXIL_RST_CYCLES = 8;
  localparam int TRST_CYCLES = 2;
  localparam int RUN_CYCLES = 300;

  logic clk = 1'b0;
  logic axil_aclk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n;
  logic axil_aresetn;
  logic jtag_trst_n;

  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        m_axis_tuser;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  wire        irq;
  wire        jtag_tdo;
  wire [15:0] scan_out;

  // Every input idle, resets aside
  woolly_srs dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axil_aclk       (axil_aclk),
    .axil_aresetn    (axil_aresetn),
    .s_axis_tdata    (64'd0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (1'b0),
    .s_axis_tuser    (1'b0),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (1'b1),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .s_axil_awaddr   (12'd0),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (32'd0),
    .s_axil_wstrb    (4'd0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (1'b1),
    .s_axil_araddr   (12'd0),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (1'b1),
    .irq             (irq),
    .jtag_tck        (jtag_tck),
    .jtag_tms        (1'b1),
    .jtag_tdi        (1'b0),
    .jtag_tdo        (jtag_tdo),
    .jtag_trst_n     (jtag_trst_n),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // Clocks
  // axil_aclk is clk divided by two with rising edges aligned. Both toggle in one process, so the two
  // domains see each edge in the same time step, as the synchronous timing assumes.
  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b1;
      axil_aclk = ~axil_aclk;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // The test clock runs apart from the others
  initial begin
    #1.3;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      jtag_tck = ~jtag_tck;
    end
  end

  // Control outputs, in the order of the names below
  localparam int SIGNALS = 13;
  localparam string NAMES [SIGNALS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
                                        "s_axil_awready", "s_axil_wready", "s_axil_arready", "s_axil_bvalid",
                                        "s_axil_rvalid", "s_axil_bresp", "s_axil_rresp", "irq", "jtag_tdo"};
  logic [SIGNALS-1:0] unknown;
  int                 unknown_samples [SIGNALS];
  int                 scan_out_samples;

  always_comb begin
    unknown[0] = $isunknown(s_axis_tready);
    unknown[1] = $isunknown(m_axis_tvalid);
    unknown[2] = $isunknown(m_axis_tlast);
    unknown[3] = $isunknown(m_axis_tuser);
    unknown[4] = $isunknown(s_axil_awready);
    unknown[5] = $isunknown(s_axil_wready);
    unknown[6] = $isunknown(s_axil_arready);
    unknown[7] = $isunknown(s_axil_bvalid);
    unknown[8] = $isunknown(s_axil_rvalid);
    unknown[9] = $isunknown(s_axil_bresp);
    unknown[10] = $isunknown(s_axil_rresp);
    unknown[11] = $isunknown(irq);
    unknown[12] = $isunknown(jtag_tdo);
  end

  int failures;

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // All three asserted at power-up, each released after its own minimum length
    // The design's assertions are only meaningful under reset from the start, so the resets fall at time 0
    // rather than after some cycles of unknown state.
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    jtag_trst_n = 1'b0;
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (AXIL_RST_CYCLES) @(posedge axil_aclk);
        @(negedge axil_aclk);
        axil_aresetn = 1'b1;
      end
      begin
        repeat (TRST_CYCLES) @(posedge jtag_tck);
        @(negedge jtag_tck);
        jtag_trst_n = 1'b1;
      end
    join
    $display("resets released at %t", $realtime);

    // Sample every control output once a clk cycle
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_samples[i] = 0;
    end
    scan_out_samples = 0;
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      for (int i = 0; i < SIGNALS; i++) begin
        if (unknown[i]) begin
          if (unknown_samples[i] == 0) begin
            $display("%s unknown at %t", NAMES[i], $realtime);
          end
          unknown_samples[i]++;
        end
      end
      if ($isunknown(scan_out)) begin
        if (scan_out_samples == 0) begin
          $display("scan_out unknown (%b) at %t", scan_out, $realtime);
        end
        scan_out_samples++;
      end
    end

    // Results
    failures = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      $display("%s: %0d unknown samples of %0d", NAMES[i], unknown_samples[i], RUN_CYCLES);
      if (unknown_samples[i] != 0) begin
        failures++;
      end
    end
    $display("%s: %0d unknown samples of %0d", "scan_out", scan_out_samples, RUN_CYCLES);
    if (scan_out_samples != 0) begin
      failures++;
    end
    if (failures != 0) begin
      $error("RESET XPROP FAIL: %0d control outputs unknown after reset", failures);
    end else begin
      $display("RESET XPROP PASS: %0d control outputs known for %0d cycles after reset", SIGNALS + 1, RUN_CYCLES);
    end
    $finish;
  end

endmodule
