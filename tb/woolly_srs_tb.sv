// Self-checking top-level testbench of woolly_srs, one run per +test=NAME
`timescale 1ns/1ps
module woolly_srs_tb;
  import srs_tb_pkg::*;

  localparam int WATCHDOG_IDLE_CYCLES = 40000;
  localparam real RUN_LIMIT_NS = 5.0e6;
  localparam real JTAG_HALF_PERIOD_NS = 25.0;
  localparam int MBIST_POLLS = 400;

  // Clocks and resets
  real period_ns = 6.25;
  logic clk = 1'b0;
  logic axil_aclk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b1;
  logic axil_aresetn = 1'b1;
  logic jtag_trst_n = 1'b1;
  logic monitor_enable = 1'b0;
  bit mbist_hold = 1'b0;

  // Design ports
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_tdo;
  logic [15:0] scan_out;

  woolly_srs dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_aclk(axil_aclk),
    .axil_aresetn(axil_aresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_trst_n(jtag_trst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  srs_tb_stream_source u_source (
    .clk(clk),
    .tdata(s_axis_tdata),
    .tvalid(s_axis_tvalid),
    .tready(s_axis_tready),
    .tlast(s_axis_tlast),
    .tuser(s_axis_tuser)
  );

  srs_tb_stream_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .monitor_enable(monitor_enable),
    .tdata(m_axis_tdata),
    .tvalid(m_axis_tvalid),
    .tready(m_axis_tready),
    .tlast(m_axis_tlast),
    .tuser(m_axis_tuser)
  );

  srs_tb_axil_master u_axil (
    .clk(clk),
    .aclk(axil_aclk),
    .aresetn(axil_aresetn),
    .monitor_enable(monitor_enable),
    .awaddr(s_axil_awaddr),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .wdata(s_axil_wdata),
    .wstrb(s_axil_wstrb),
    .wvalid(s_axil_wvalid),
    .wready(s_axil_wready),
    .bresp(s_axil_bresp),
    .bvalid(s_axil_bvalid),
    .bready(s_axil_bready),
    .araddr(s_axil_araddr),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .rdata(s_axil_rdata),
    .rresp(s_axil_rresp),
    .rvalid(s_axil_rvalid),
    .rready(s_axil_rready)
  );

  srs_tb_jtag_driver u_jtag (
    .tck(jtag_tck),
    .trst_n(jtag_trst_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo)
  );

  // axil_aclk is clk divided by two, rising edges aligned
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_aclk = ~axil_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // The test clock keeps an unrelated phase
  initial begin
    #7.3;
    forever begin
      #(JTAG_HALF_PERIOD_NS);
      jtag_tck = ~jtag_tck;
    end
  end

  // Input quiet in core reset, in the sweep and under MBIST, seen before each rising edge
  // rst_n is sampled on clk, so the core is in reset from the second rising edge that sees it low.
  int unsigned core_edges_in_reset = 0;
  int unsigned core_edges_since_release = 0;
  always @(posedge clk) begin
    core_edges_in_reset = rst_n ? 0 : core_edges_in_reset + 1;
  end

  always @(negedge clk) begin
    if (monitor_enable && s_axis_tready) begin
      if (core_edges_in_reset >= 2) begin
        bench_fail($sformatf("s_axis_tready high %0d clk edges into the core reset", core_edges_in_reset));
      end
      if (core_edges_since_release < SWEEP_CYCLES) begin
        bench_fail($sformatf("s_axis_tready high %0d cycles after rst_n was released, inside the clearing sweep", core_edges_since_release));
      end
      if (mbist_hold) begin
        bench_fail("s_axis_tready high while the MBIST select is set");
      end
    end
    if (core_edges_in_reset >= 2) begin
      core_edges_since_release = 0;
    end else if (core_edges_since_release < 1000000) begin
      core_edges_since_release = core_edges_since_release + 1;
    end
  end

  // Watchdog on progress at every port
  int unsigned idle_cycles = 0;
  longint unsigned last_progress = 0;
  always @(posedge clk) begin
    longint unsigned progress;
    progress = longint'(u_source.accepted) + longint'(u_sink.accepted) + longint'(u_axil.activity) + longint'(u_jtag.activity);
    if (progress != last_progress || !monitor_enable) begin
      idle_cycles = 0;
    end else begin
      idle_cycles = idle_cycles + 1;
    end
    last_progress = progress;
    if (idle_cycles > WATCHDOG_IDLE_CYCLES) begin
      bench_fail($sformatf("watchdog: no transfer on any port for %0d cycles (input beats %0d, output beats %0d)",
                           idle_cycles, u_source.accepted, u_sink.accepted));
    end
  end

  initial begin
    #(RUN_LIMIT_NS);
    bench_fail($sformatf("watchdog: run longer than %0.0f ns", RUN_LIMIT_NS));
  end

  // Vectors of the current case
  string case_name = "";
  logic [35:0] meta [0:7];
  logic [35:0] results [0:RESULT_CAPACITY-1];
  int unsigned tile_start [$];
  int unsigned tile_end [$];
  int unsigned tiles_checked = 0;

  // Requests to the register master and the JTAG host
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order, input int gap, input int bready_delay,
                            output bit completed, output longint unsigned complete_edge);
    u_axil.write_check = 1'b0;
    u_axil.write_address = address;
    u_axil.write_data = data;
    u_axil.write_strobe = strobe;
    u_axil.write_order = order;
    u_axil.write_gap = gap;
    u_axil.write_bready_delay = bready_delay;
    u_axil.write_request = 1'b1;
    wait (!u_axil.write_request);
    completed = u_axil.write_completed;
    complete_edge = u_axil.write_complete_edge;
  endtask

  task automatic axil_read(input logic [11:0] address, input int rready_delay,
                           output logic [31:0] data, output bit completed, output longint unsigned accept_edge);
    u_axil.read_check = 1'b0;
    u_axil.read_address = address;
    u_axil.read_rready_delay = rready_delay;
    u_axil.read_request = 1'b1;
    wait (!u_axil.read_request);
    data = u_axil.read_data;
    completed = u_axil.read_completed;
    accept_edge = u_axil.read_accept_edge;
  endtask

  task automatic jtag_idle(input int cycles);
    u_jtag.request_kind = 0;
    u_jtag.request_cycles = cycles;
    u_jtag.request = 1'b1;
    wait (!u_jtag.request);
  endtask

  task automatic jtag_reset_by_tms();
    u_jtag.request_kind = 1;
    u_jtag.request = 1'b1;
    wait (!u_jtag.request);
  endtask

  task automatic jtag_shift(input bit instruction, input logic [63:0] data_in, input int length,
                            output logic [63:0] data_out, output bit aborted);
    u_jtag.request_kind = 2;
    u_jtag.request_instruction = instruction;
    u_jtag.request_data = data_in;
    u_jtag.request_length = length;
    u_jtag.request = 1'b1;
    wait (!u_jtag.request);
    data_out = u_jtag.response_data;
    aborted = u_jtag.response_aborted;
  endtask

  task automatic jtag_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] data_out;
    bit aborted;
    jtag_shift(1'b1, {60'd0, instruction}, 4, data_out, aborted);
    captured = data_out[3:0];
    if (captured !== IR_CAPTURE) begin
      bench_fail($sformatf("IR capture value 0x%01h, expected 0x%01h", captured, IR_CAPTURE));
    end
  endtask

  task automatic jtag_shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    bit aborted;
    jtag_shift(1'b0, data_in, length, data_out, aborted);
  endtask

  // Register access
  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    u_axil.read_check = 1'b1;
    u_axil.read_address = address;
    u_axil.read_rready_delay = 0;
    u_axil.read_expected = expected;
    u_axil.read_mask = mask;
    u_axil.read_what = what;
    u_axil.read_request = 1'b1;
    wait (!u_axil.read_request);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    expect_register(address, 32'd0, 32'd0, "");
    data = u_axil.read_data;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    u_axil.write_check = 1'b1;
    u_axil.write_address = address;
    u_axil.write_data = data;
    u_axil.write_strobe = strobe;
    u_axil.write_order = 0;
    u_axil.write_gap = 0;
    u_axil.write_bready_delay = 0;
    u_axil.write_request = 1'b1;
    wait (!u_axil.write_request);
  endtask

  task automatic expect_irq(input logic expected, input string what);
    repeat (3) @(posedge axil_aclk);
    #1;
    if (irq !== expected) begin
      bench_fail($sformatf("%s: irq is %0b, expected %0b", what, irq, expected));
    end
  endtask

  task automatic jtag_expect_idcode(input string what);
    logic [63:0] data;
    jtag_shift_dr(64'h0000_0000_0000_00A5, 40, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      bench_fail($sformatf("%s: IDCODE read 0x%08h, expected 0x%08h", what, data[31:0], IDCODE_VALUE));
    end
    if (data[39:32] !== 8'hA5) begin
      bench_fail($sformatf("%s: IDCODE register is not 32 bits long (bits after it 0x%02h)", what, data[39:32]));
    end
  endtask

  // Vector loading
  task automatic load_vectors(input string name);
    string folder;
    int file;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (meta[i]) begin
      meta[i] = '1;
    end
    for (int i = 0; i < RESULT_CAPACITY; i++) begin
      results[i] = '1;
    end
    file = $fopen({folder, "meta.hex"}, "r");
    if (file == 0) begin
      bench_fail($sformatf("cannot open %smeta.hex", folder));
    end
    $fclose(file);
    file = $fopen({folder, "results.hex"}, "r");
    if (file == 0) begin
      bench_fail($sformatf("cannot open %sresults.hex", folder));
    end
    $fclose(file);
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "results.hex"}, results);
    foreach (meta[i]) begin
      if (meta[i][35:32] != 4'd0) begin
        bench_fail($sformatf("%smeta.hex has fewer than 8 words", folder));
      end
    end
    if (meta[1] * RESULT_WORDS >= RESULT_CAPACITY || results[meta[1] * RESULT_WORDS][35:32] == 4'd0
        || (meta[1] > 0 && results[meta[1] * RESULT_WORDS - 1][35:32] != 4'd0)) begin
      bench_fail($sformatf("%sresults.hex does not hold %0d tiles", folder, meta[1]));
    end
    if (meta[7] != meta[1] * OUTPUT_BEATS) begin
      bench_fail($sformatf("%smeta.hex: %0d output beats for %0d tiles", folder, meta[7], meta[1]));
    end
    u_source.load({folder, "stimulus.hex"}, meta[0][31:0]);
    u_sink.load({folder, "expected.hex"}, meta[7][31:0]);

    // Tile boundaries at frame-0 headers
    tile_start.delete();
    tile_end.delete();
    for (int unsigned i = 0; i < meta[0]; i++) begin
      if (u_source.beats[i][64] && u_source.beats[i][18:16] == 3'd0) begin
        if (tile_start.size() > 0) begin
          tile_end.push_back(i);
        end
        tile_start.push_back(i);
      end
    end
    tile_end.push_back(meta[0][31:0]);
    $display("case %s: %0d input beats, %0d tiles, LAMBDA 0x%08h THRESHOLD %0d DET_FLOOR 0x%08h, %0d abandoned, %0d dropped",
             name, meta[0], meta[1], meta[2][31:0], meta[3], meta[4][31:0], meta[5], meta[6]);
  endtask

  function automatic bit controls_at_reset_values();
    return meta[2][31:0] == LAMBDA_RESET && meta[3][31:0] == THRESHOLD_RESET && meta[4][31:0] == DET_FLOOR_RESET;
  endfunction

  // All three resets together, held well past their minimum lengths
  task automatic power_up();
    #1;
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (2) @(posedge clk);
    monitor_enable = 1'b1;
    repeat (3) @(posedge jtag_tck);
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    jtag_trst_n = 1'b1;
  endtask

  task automatic program_controls();
    register_write(REG_LAMBDA, meta[2][31:0], 4'hF);
    register_write(REG_THRESHOLD, meta[3][31:0], 4'hF);
    register_write(REG_DET_FLOOR, meta[4][31:0], 4'hF);
    register_write(REG_IRQ_ENABLE, IRQ_TILE_DONE | IRQ_SINGULAR, 4'hF);
    expect_register(REG_LAMBDA, (meta[2][31:0] == 0) ? 32'd1 : meta[2][31:0], '1, "programmed value");
    expect_register(REG_THRESHOLD, meta[3][31:0], 32'hFF, "programmed value");
    expect_register(REG_DET_FLOOR, meta[4][31:0], '1, "programmed value");
  endtask

  // Status of a completed tile against results.hex
  task automatic check_tile_registers(input int unsigned tile, input int unsigned count, input string what);
    int unsigned base;
    base = tile * RESULT_WORDS;
    expect_register(REG_TILE_COUNT, count, '1, what);
    expect_register(REG_LAST_TAG, results[base][31:0], '1, what);
    expect_register(REG_LAST_FLAGS, results[base + 1][31:0], '1, what);
    expect_register(REG_LAST_ITERATIONS, results[base + 2][31:0], '1, what);
    for (int f = 0; f < 8; f++) begin
      expect_register(REG_SHIFT_0 + 12'(4 * f), results[base + 3 + f][31:0], '1, what);
    end
  endtask

  function automatic bit tile_clamped(input int unsigned tile);
    return |(results[tile * RESULT_WORDS + 1][31:0] & FLAGS_CLAMPED);
  endfunction

  function automatic bit tile_unconverged(input int unsigned tile);
    return |(results[tile * RESULT_WORDS + 1][31:0] & FLAGS_UNCONVERGED);
  endfunction

  task automatic check_tile_status(input int unsigned tile, input int unsigned count);
    int unsigned base;
    logic [31:0] status;
    string what;
    base = tile * RESULT_WORDS;
    what = $sformatf("%s tile %0d", case_name, tile);
    repeat (16) @(posedge clk);
    check_tile_registers(tile, count, what);

    // Interrupt of the completed tile
    register_read(REG_IRQ_STATUS, status);
    if (!status[0]) begin
      bench_fail($sformatf("%s: IRQ_STATUS 0x%08h without TILE_DONE", what, status));
    end
    if (status[2] !== results[base + 1][0]) begin
      bench_fail($sformatf("%s: IRQ_STATUS 0x%08h, SINGULAR should be %0b", what, status, results[base + 1][0]));
    end
    if (status[3] !== tile_clamped(tile)) begin
      bench_fail($sformatf("%s: IRQ_STATUS 0x%08h, CLAMPED should be %0b (LAST_FLAGS 0x%08h)", what, status,
                           tile_clamped(tile), results[base + 1][31:0]));
    end
    if (status[4] !== tile_unconverged(tile)) begin
      bench_fail($sformatf("%s: IRQ_STATUS 0x%08h, UNCONVERGED should be %0b (LAST_FLAGS 0x%08h)", what, status,
                           tile_unconverged(tile), results[base + 1][31:0]));
    end
    if (meta[5] == 0 && status[1]) begin
      bench_fail($sformatf("%s: IRQ_STATUS 0x%08h has TILE_ERROR in a case without errors", what, status));
    end
    #1;
    if (irq !== 1'b1) begin
      bench_fail($sformatf("%s: irq low with TILE_DONE set and enabled", what));
    end
    register_write(REG_IRQ_STATUS, IRQ_TILE_DONE | IRQ_SINGULAR | IRQ_CLAMPED | IRQ_UNCONVERGED, 4'hF);
    expect_register(REG_IRQ_STATUS, 32'd0, IRQ_TILE_DONE | IRQ_SINGULAR | IRQ_CLAMPED | IRQ_UNCONVERGED,
                    {what, " after clearing"});
    expect_irq(1'b0, {what, " after clearing"});
    tiles_checked = tiles_checked + 1;
  endtask

  // The tile check runs in a process of its own, so that its many register reads are built once
  bit tile_check_request = 1'b0;
  bit tile_check_registers_only;
  int unsigned tile_check_tile;
  int unsigned tile_check_count;
  string tile_check_what;

  initial begin
    forever begin
      wait (tile_check_request);
      if (tile_check_registers_only) begin
        check_tile_registers(tile_check_tile, tile_check_count, tile_check_what);
      end else begin
        check_tile_status(tile_check_tile, tile_check_count);
      end
      tile_check_request = 1'b0;
    end
  end

  task automatic check_tile(input int unsigned tile, input int unsigned count);
    tile_check_registers_only = 1'b0;
    tile_check_tile = tile;
    tile_check_count = count;
    tile_check_request = 1'b1;
    wait (!tile_check_request);
  endtask

  // TILE_COUNT, LAST_* and SHIFT_f still those of the given tile
  task automatic expect_last_tile(input int unsigned tile, input int unsigned count, input string what);
    tile_check_registers_only = 1'b1;
    tile_check_tile = tile;
    tile_check_count = count;
    tile_check_what = what;
    tile_check_request = 1'b1;
    wait (!tile_check_request);
  endtask

  // One tile at a time, for the runs that inject resets and tests
  task automatic wait_source_idle();
    wait (u_source.index >= u_source.limit);
    @(posedge clk);
    #1;
  endtask

  task automatic start_tile(input int unsigned tile);
    wait_source_idle();
    u_sink.index = tile * OUTPUT_BEATS;
    u_sink.limit = (tile + 1) * OUTPUT_BEATS;
    u_source.index = tile_start[tile];
    u_source.limit = tile_end[tile];
  endtask

  task automatic run_tile(input int unsigned tile, input int unsigned count);
    int unsigned done_before;
    done_before = u_sink.tiles_done;
    start_tile(tile);
    wait (u_sink.tiles_done == done_before + 1);
    check_tile(tile, count);
  endtask

  // A case played as one stream
  task automatic run_case(input string name, input int unsigned valid_percent, input int unsigned ready_percent);
    logic [31:0] status;
    load_vectors(name);
    power_up();
    program_controls();
    u_source.valid_percent = valid_percent;
    u_sink.ready_percent = ready_percent;
    u_sink.index = 0;
    u_sink.limit = meta[7][31:0];
    u_source.index = 0;
    u_source.limit = meta[0][31:0];
    for (int unsigned tile = 0; tile < meta[1]; tile++) begin
      wait (u_sink.tiles_done > tile);
      check_tile(tile, tile + 1);
    end
    wait_source_idle();
    repeat (2000) @(posedge clk);
    expect_register(REG_TILE_COUNT, meta[1][31:0], '1, {name, " end of case"});
    expect_register(REG_ERROR_COUNT, meta[5][31:0], '1, {name, " end of case"});
    expect_register(REG_DROPPED_BEATS, meta[6][31:0], '1, {name, " end of case"});
    register_read(REG_IRQ_STATUS, status);
    if (status[1] !== (meta[5] != 0)) begin
      bench_fail($sformatf("%s end of case: IRQ_STATUS 0x%08h, TILE_ERROR should be %0b", name, status, meta[5] != 0));
    end
    if (u_sink.index != meta[7]) begin
      bench_fail($sformatf("%s end of case: %0d output beats, expected %0d", name, u_sink.index, meta[7]));
    end
  endtask

  // Tile time of the workload, from the first header taken to the last output beat taken
  task automatic report_workload();
    longint unsigned longest;
    longint unsigned cycles;
    if (u_source.header_cycles.size() != meta[1] || u_sink.last_cycles.size() != meta[1]) begin
      bench_fail($sformatf("workload: %0d tile starts and %0d tile ends for %0d tiles",
                           u_source.header_cycles.size(), u_sink.last_cycles.size(), meta[1]));
    end
    longest = 0;
    for (int tile = 0; tile < int'(meta[1]); tile++) begin
      cycles = u_sink.last_cycles[tile] - u_source.header_cycles[tile];
      $display("workload tile %0d: %0d cycles from first header to last output beat", tile, cycles);
      if (cycles > longest) begin
        longest = cycles;
      end
    end
    $display("FIGURE tile_cycles %0d", longest);
    if (longest > 6000) begin
      bench_fail($sformatf("workload: a tile took %0d cycles, more than 6000", longest));
    end
  endtask

  task automatic test_registers();
    logic [11:0] read_only [$];
    logic [31:0] read_only_value [$];
    logic [11:0] unmapped [$];
    logic [31:0] value;
    logic [31:0] old_value;
    bit write_completed;
    bit read_completed;
    longint unsigned write_edge;
    longint unsigned read_edge;

    power_up();
    repeat (SWEEP_CYCLES + 40) @(posedge clk);

    // Reset values
    read_only = '{REG_ID, REG_CONFIG, REG_TILE_COUNT, REG_ERROR_COUNT, REG_DROPPED_BEATS, REG_LAST_TAG,
                  REG_LAST_FLAGS, REG_LAST_ITERATIONS};
    read_only_value = '{ID_VALUE, LANES_VALUE, 0, 0, 0, 0, 0, 0};
    for (int f = 0; f < 8; f++) begin
      read_only.push_back(REG_SHIFT_0 + 12'(4 * f));
      read_only_value.push_back(0);
    end
    foreach (read_only[i]) begin
      expect_register(read_only[i], read_only_value[i], '1, "reset value");
    end
    expect_register(REG_STATUS, 32'd0, 32'hF, "reset value after the sweep");
    expect_register(REG_IRQ_STATUS, 32'd0, '1, "reset value");
    expect_register(REG_IRQ_ENABLE, 32'd0, '1, "reset value");
    expect_register(REG_LAMBDA, LAMBDA_RESET, '1, "reset value");
    expect_register(REG_THRESHOLD, THRESHOLD_RESET, '1, "reset value");
    expect_register(REG_DET_FLOOR, DET_FLOOR_RESET, '1, "reset value");
    expect_irq(1'b0, "after reset");

    // Read-only registers ignore writes
    foreach (read_only[i]) begin
      register_write(read_only[i], 32'hFFFF_FFFF, 4'hF);
    end
    register_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF);
    register_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF);
    foreach (read_only[i]) begin
      expect_register(read_only[i], read_only_value[i], '1, "read-only after a write");
    end
    expect_register(REG_STATUS, 32'd0, 32'hF, "read-only after a write");
    expect_register(REG_IRQ_STATUS, 32'd0, '1, "write-one-to-clear with nothing set");

    // Read-write registers
    register_write(REG_LAMBDA, 32'hA5A5_5A5A, 4'hF);
    expect_register(REG_LAMBDA, 32'hA5A5_5A5A, '1, "read-write");
    register_write(REG_LAMBDA, 32'd0, 4'hF);
    expect_register(REG_LAMBDA, 32'd1, '1, "a written 0");
    register_write(REG_THRESHOLD, 32'hFFFF_FFFF, 4'hF);
    expect_register(REG_THRESHOLD, 32'hFF, 32'hFF, "read-write");
    register_write(REG_THRESHOLD, 32'h12, 4'hF);
    expect_register(REG_THRESHOLD, 32'h12, 32'hFF, "read-write");
    register_write(REG_DET_FLOOR, 32'h1234_5678, 4'hF);
    expect_register(REG_DET_FLOOR, 32'h1234_5678, '1, "read-write");
    register_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF);
    expect_register(REG_IRQ_ENABLE, IRQ_ALL, IRQ_ALL, "read-write");
    expect_register(REG_IRQ_ENABLE, IRQ_ALL, '1, "bits above UNCONVERGED after writing ones");
    expect_irq(1'b0, "enabled with nothing pending");
    register_write(REG_IRQ_ENABLE, 32'd0, 4'hF);
    expect_register(REG_IRQ_ENABLE, 32'h0, IRQ_ALL, "read-write");

    // Byte strobes
    register_write(REG_LAMBDA, 32'h1122_3344, 4'hF);
    register_write(REG_LAMBDA, 32'hAABB_CCDD, 4'b0101);
    expect_register(REG_LAMBDA, 32'h11BB_33DD, '1, "WSTRB 0101");
    register_write(REG_LAMBDA, 32'h5566_7788, 4'b1010);
    expect_register(REG_LAMBDA, 32'h55BB_77DD, '1, "WSTRB 1010");
    register_write(REG_LAMBDA, 32'h0000_0000, 4'b0000);
    expect_register(REG_LAMBDA, 32'h55BB_77DD, '1, "WSTRB 0000");
    register_write(REG_DET_FLOOR, 32'h0000_0000, 4'hF);
    register_write(REG_DET_FLOOR, 32'hFFFF_FFFF, 4'b0001);
    expect_register(REG_DET_FLOOR, 32'h0000_00FF, '1, "WSTRB 0001");
    register_write(REG_DET_FLOOR, 32'hFFFF_FFFF, 4'b1000);
    expect_register(REG_DET_FLOOR, 32'hFF00_00FF, '1, "WSTRB 1000");
    register_write(REG_THRESHOLD, 32'hFFFF_FF34, 4'b1110);
    expect_register(REG_THRESHOLD, 32'h12, 32'hFF, "WSTRB 1110");
    register_write(REG_THRESHOLD, 32'hFFFF_FF34, 4'b0001);
    expect_register(REG_THRESHOLD, 32'h34, 32'hFF, "WSTRB 0001");

    // Unmapped addresses, aliases of the control registers among them
    unmapped = '{12'h038, 12'h03C, 12'h060, 12'h07C, 12'h100, 12'h410, 12'h414, 12'h818, 12'hC1C, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'd0, '1, "unmapped read");
    end
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hFFFF_FFFF, 4'hF);
    end
    expect_register(REG_LAMBDA, 32'h55BB_77DD, '1, "after unmapped writes");
    expect_register(REG_THRESHOLD, 32'h34, 32'hFF, "after unmapped writes");
    expect_register(REG_DET_FLOOR, 32'hFF00_00FF, '1, "after unmapped writes");
    expect_register(REG_IRQ_ENABLE, 32'h0, IRQ_ALL, "after unmapped writes");

    // AW before W, W before AW, slow bready and rready
    axil_write(REG_DET_FLOOR, 32'h0BAD_F00D, 4'hF, 1, 3, 2, write_completed, write_edge);
    expect_register(REG_DET_FLOOR, 32'h0BAD_F00D, '1, "AW before W");
    axil_write(REG_DET_FLOOR, 32'h0000_BEEF, 4'hF, 2, 3, 0, write_completed, write_edge);
    expect_register(REG_DET_FLOOR, 32'h0000_BEEF, '1, "W before AW");
    axil_write(REG_DET_FLOOR, 32'h7654_3210, 4'hF, 0, 0, 5, write_completed, write_edge);
    axil_read(REG_DET_FLOOR, 4, value, read_completed, read_edge);
    if (value !== 32'h7654_3210) begin
      bench_fail($sformatf("slow bready and rready: DET_FLOOR read 0x%08h, expected 0x76543210", value));
    end

    // Read and write of one register together
    register_write(REG_LAMBDA, 32'h0000_1111, 4'hF);
    @(posedge axil_aclk);
    fork
      axil_write(REG_LAMBDA, 32'h0000_2222, 4'hF, 0, 0, 0, write_completed, write_edge);
      axil_read(REG_LAMBDA, 0, value, read_completed, read_edge);
    join
    old_value = (read_edge <= write_edge) ? 32'h0000_1111 : 32'h0000_2222;
    $display("read accepted at edge %0d, write complete at edge %0d", read_edge, write_edge);
    if (value !== old_value) begin
      bench_fail($sformatf("read and write of LAMBDA together: read 0x%08h, expected 0x%08h", value, old_value));
    end
    expect_register(REG_LAMBDA, 32'h0000_2222, '1, "after the simultaneous write");

    // Interrupt from an abandoned tile (tlast on the first pixel beat)
    register_write(REG_IRQ_ENABLE, 32'd0, 4'hF);
    u_source.beats[0] = {2'b01, 16'd0, 16'hBEEF, 13'd0, 3'd0, 16'd0};
    u_source.beats[1] = {2'b10, 64'h0123_0456_0789_0ABC};
    u_source.index = 0;
    u_source.limit = 2;
    wait_source_idle();
    repeat (40) @(posedge clk);
    expect_register(REG_ERROR_COUNT, 32'd1, '1, "after an early tlast");
    expect_register(REG_TILE_COUNT, 32'd0, '1, "after an early tlast");
    expect_register(REG_IRQ_STATUS, IRQ_TILE_ERROR, '1, "after an early tlast");
    expect_irq(1'b0, "TILE_ERROR pending, not enabled");
    register_write(REG_IRQ_ENABLE, IRQ_TILE_ERROR, 4'hF);
    expect_irq(1'b1, "TILE_ERROR pending and enabled");
    register_write(REG_IRQ_ENABLE, IRQ_TILE_DONE | IRQ_SINGULAR, 4'hF);
    expect_irq(1'b0, "TILE_ERROR pending, other bits enabled");
    register_write(REG_IRQ_ENABLE, IRQ_ALL, 4'hF);
    expect_irq(1'b1, "TILE_ERROR pending, all enabled");
    register_write(REG_IRQ_STATUS, IRQ_TILE_DONE | IRQ_SINGULAR | IRQ_CLAMPED, 4'hF);
    expect_register(REG_IRQ_STATUS, IRQ_TILE_ERROR, '1, "write-one-to-clear of other bits");
    expect_irq(1'b1, "TILE_ERROR still pending");
    register_write(REG_IRQ_STATUS, IRQ_TILE_ERROR, 4'hF);
    expect_register(REG_IRQ_STATUS, 32'd0, '1, "write-one-to-clear of TILE_ERROR");
    expect_irq(1'b0, "TILE_ERROR cleared");

    // Core reset clears the core's status registers only
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    expect_register(REG_STATUS, STATUS_CORE_IN_RESET, STATUS_CORE_IN_RESET, "during core reset");
    expect_register(REG_ERROR_COUNT, 32'd0, '1, "during core reset");
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (16) @(posedge clk);
    expect_register(REG_STATUS, STATUS_CLEARING, STATUS_CLEARING, "inside the sweep after core reset");
    expect_register(REG_LAMBDA, 32'h0000_2222, '1, "after core reset");
    expect_register(REG_IRQ_ENABLE, IRQ_ALL, IRQ_ALL, "after core reset");
    repeat (SWEEP_CYCLES + 40) @(posedge clk);
    expect_register(REG_STATUS, 32'd0, 32'hF, "after the sweep");
  endtask

  task automatic test_mbist();
    logic [63:0] data;
    logic [3:0] captured;
    int polls;

    load_vectors("random");
    power_up();
    program_controls();
    jtag_reset_by_tms();

    // Instructions
    jtag_expect_idcode("after reset");
    jtag_shift_ir(IR_BYPASS, captured);
    jtag_shift_dr(64'h0000_0000_0000_00A5, 9, data);
    if (data[8:0] !== 9'h14A) begin
      bench_fail($sformatf("BYPASS shifted 0x%03h out, expected 0x14A", data[8:0]));
    end
    jtag_shift_ir(4'h3, captured);
    jtag_shift_dr(64'h0000_0000_0000_005A, 9, data);
    if (data[8:0] !== 9'h0B4) begin
      bench_fail($sformatf("unused instruction 0x3 shifted 0x%03h out, expected BYPASS 0x0B4", data[8:0]));
    end
    jtag_shift_ir(IR_IDCODE, captured);
    jtag_expect_idcode("IDCODE instruction");
    jtag_shift_ir(IR_MBIST_STATUS, captured);
    jtag_shift_dr(64'd0, 26, data);
    if (data[25:0] !== 26'd0) begin
      bench_fail($sformatf("MBIST_STATUS 0x%07h before any run", data[25:0]));
    end

    // Select, with a tile offered to the input
    jtag_shift_ir(IR_MBIST_CTRL, captured);
    jtag_shift_dr(64'b000001, 6, data);
    repeat (8) @(posedge clk);
    mbist_hold = 1'b1;
    u_source.index = tile_start[0];
    u_source.limit = tile_start[0] + 1;
    expect_register(REG_STATUS, STATUS_MBIST_ACTIVE, STATUS_MBIST_ACTIVE, "MBIST selected");

    // Run and poll
    jtag_shift_dr(64'b000011, 6, data);
    jtag_shift_ir(IR_MBIST_STATUS, captured);
    polls = 0;
    do begin
      jtag_idle(20);
      jtag_shift_dr(64'd0, 26, data);
      polls = polls + 1;
      if (polls > MBIST_POLLS) begin
        bench_fail($sformatf("MBIST not done after %0d polls (status 0x%07h)", polls, data[25:0]));
      end
    end while (!data[0]);
    $display("MBIST done after %0d polls at %0t ps: fail %0b map 0x%06h", polls, $time, data[1], data[25:2]);
    if (data[1] !== 1'b0 || data[25:2] !== 24'd0) begin
      bench_fail($sformatf("MBIST failed: status 0x%07h (fail %0b, map 0x%06h)", data[25:0], data[1], data[25:2]));
    end
    if (u_source.accepted != 0) begin
      bench_fail("a beat was accepted during MBIST");
    end

    // Leave by the TAP reset pin, not by clearing select
    @(posedge jtag_tck);
    #3;
    jtag_trst_n = 1'b0;
    mbist_hold = 1'b0;
    repeat (JTAG_RESET_CYCLES) @(posedge jtag_tck);
    #3;
    jtag_trst_n = 1'b1;
    jtag_idle(3);
    jtag_expect_idcode("after jtag_trst_n");
    jtag_shift_ir(IR_MBIST_STATUS, captured);
    jtag_shift_dr(64'd0, 26, data);
    if (data[0] !== 1'b0) begin
      bench_fail($sformatf("MBIST_STATUS 0x%07h still done after select fell", data[25:0]));
    end
    expect_register(REG_STATUS, 32'd0, STATUS_MBIST_ACTIVE, "after jtag_trst_n");

    // Checked tile
    u_source.valid_percent = 90;
    u_sink.ready_percent = 90;
    u_sink.index = 0;
    u_sink.limit = OUTPUT_BEATS;
    u_source.limit = tile_end[0];
    wait (u_sink.tiles_done == 1);
    check_tile(0, 1);
  endtask

  // MBIST asked for in the middle of a tile, then a run cut short by Test-Logic-Reset
  task automatic test_mbist_tile();
    logic [63:0] data;
    logic [3:0] captured;
    logic [31:0] status;
    int polls;
    int unsigned accepted_before;
    longint unsigned granted_cycle;
    longint unsigned run_cycles;
    longint unsigned start_cycle;

    load_vectors("random");
    power_up();
    program_controls();
    jtag_reset_by_tms();
    u_source.valid_percent = 90;
    u_sink.ready_percent = 90;

    // The tile in flight keeps its macros and leaves intact
    start_tile(0);
    wait (u_source.index >= tile_start[0] + 3 * FRAME_BEATS);
    jtag_shift_ir(IR_MBIST_CTRL, captured);
    jtag_shift_dr(64'b000011, 6, data);
    expect_register(REG_STATUS, 32'd0, STATUS_MBIST_ACTIVE, "MBIST asked for with a tile in flight");
    wait (u_sink.tiles_done == 1);
    check_tile(0, 1);

    // No new tile opens while the request waits, and the grant follows
    accepted_before = u_source.accepted;
    u_source.index = tile_start[1];
    u_source.limit = tile_start[1] + 1;
    polls = 0;
    do begin
      register_read(REG_STATUS, status);
      polls = polls + 1;
      if (polls > MBIST_POLLS) begin
        bench_fail($sformatf("MBIST select not granted after the tile left (STATUS 0x%08h)", status));
      end
    end while (!status[2]);
    mbist_hold = 1'b1;
    granted_cycle = u_sink.cycle;
    jtag_shift_ir(IR_MBIST_STATUS, captured);
    polls = 0;
    do begin
      jtag_idle(20);
      jtag_shift_dr(64'd0, 26, data);
      polls = polls + 1;
      if (polls > MBIST_POLLS) begin
        bench_fail($sformatf("MBIST not done after %0d polls (status 0x%07h)", polls, data[25:0]));
      end
    end while (!data[0]);
    run_cycles = u_sink.cycle - granted_cycle;
    $display("MBIST after the tile: done in about %0d clk cycles, fail %0b map 0x%06h", run_cycles, data[1], data[25:2]);
    if (data[1] !== 1'b0 || data[25:2] !== 24'd0) begin
      bench_fail($sformatf("MBIST failed: status 0x%07h", data[25:0]));
    end
    if (u_source.accepted != accepted_before) begin
      bench_fail("a tile header was accepted while MBIST was asked for or running");
    end

    // A second run, stopped part-way through the bank groups, leaves test data in the banks
    jtag_shift_ir(IR_MBIST_CTRL, captured);
    jtag_shift_dr(64'b000001, 6, data);
    jtag_shift_dr(64'b000011, 6, data);
    start_cycle = u_sink.cycle;
    wait (u_sink.cycle >= start_cycle + run_cycles * 7 / 10);
    mbist_hold = 1'b0;
    jtag_reset_by_tms();

    // The header offered meanwhile is taken after the sweep, and its tile comes out right
    u_sink.index = OUTPUT_BEATS;
    u_sink.limit = 2 * OUTPUT_BEATS;
    u_source.limit = tile_end[1];
    wait (u_sink.tiles_done == 2);
    check_tile(1, 2);
  endtask

  // Output stall while the next tile is abandoned in its frame 0
  localparam int ABANDON_BEATS_LEFT = 185;
  localparam int ABANDON_STALL_CYCLES = 400;

  task automatic stall_for_abandon();
    longint unsigned stall_start;
    wait (u_sink.index == OUTPUT_BEATS - ABANDON_BEATS_LEFT);
    @(posedge clk);
    #1;
    u_sink.ready_percent = 0;
    stall_start = u_sink.cycle;
    repeat (ABANDON_STALL_CYCLES - 100) @(posedge clk);
    if (u_source.index < tile_start[1] + 11) begin
      bench_fail($sformatf("frame 0 of the abandoned tile not taken during the output stall (input at beat %0d)", u_source.index));
    end
    expect_register(REG_ERROR_COUNT, 32'd1, '1, "abandoned tile during the output stall");
    expect_register(REG_STATUS, STATUS_CLEARING, STATUS_CLEARING, "sweep waiting for the normalizer");
    wait (u_sink.cycle >= stall_start + ABANDON_STALL_CYCLES);
    $display("output stalled for %0d cycles with %0d beats of tile 0 left, input at beat %0d",
             u_sink.cycle - stall_start, OUTPUT_BEATS - u_sink.index, u_source.index);
    u_sink.ready_percent = 100;
  endtask

  task automatic test_reset_traffic();
    int unsigned index_at_reset;
    int unsigned dropped;
    int unsigned count;
    int unsigned done_before;
    logic [63:0] data;
    bit aborted;
    logic [31:0] value;
    bit read_completed;
    longint unsigned read_edge;

    load_vectors("workload");
    power_up();
    program_controls();
    u_source.valid_percent = 85;
    u_sink.ready_percent = 85;
    run_tile(0, 1);

    // Core reset while frames of tile 1 are estimated and splatted
    start_tile(1);
    wait (u_source.index >= tile_start[1] + 3 * FRAME_BEATS + 60);
    @(posedge clk);
    #1;
    u_sink.limit = u_sink.index;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    index_at_reset = u_source.index;
    repeat (6) @(posedge clk);
    expect_register(REG_STATUS, STATUS_CORE_IN_RESET, STATUS_CORE_IN_RESET, "during core reset");
    expect_register(REG_TILE_COUNT, 32'd0, '1, "during core reset");
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (16) @(posedge clk);
    expect_register(REG_STATUS, STATUS_CLEARING, STATUS_CLEARING, "inside the sweep after core reset");
    wait_source_idle();
    dropped = tile_end[1] - index_at_reset;
    $display("core reset at input beat %0d of tile 1; %0d beats left to drop", index_at_reset - tile_start[1], dropped);
    run_tile(1, 1);
    expect_register(REG_DROPPED_BEATS, dropped, '1, "beats of the lost tile after core reset");
    expect_register(REG_ERROR_COUNT, 32'd0, '1, "after core reset");
    count = 1;

    // Register reset while tile 2's first header is offered
    if (controls_at_reset_values()) begin
      done_before = u_sink.tiles_done;
      wait_source_idle();
      axil_aresetn = 1'b0;
      start_tile(2);
      repeat (AXIL_RESET_CYCLES + 2) @(posedge axil_aclk);
      #1;
      axil_aresetn = 1'b1;
      expect_register(REG_LAMBDA, LAMBDA_RESET, '1, "first read after axil_aresetn");
      expect_register(REG_IRQ_ENABLE, 32'd0, '1, "after axil_aresetn");
      program_controls();
      wait (u_sink.tiles_done == done_before + 1);
      count = count + 1;
      check_tile(2, count);
    end else begin
      $display("register reset at a first header skipped: %s does not use the reset control values", case_name);
    end

    // TAP reset in the middle of a shift, with tile 3 in flight
    done_before = u_sink.tiles_done;
    start_tile(3);
    jtag_reset_by_tms();
    wait (u_source.index >= tile_start[3] + 2 * FRAME_BEATS);
    fork
      jtag_shift(1'b0, 64'hFFFF_FFFF_FFFF_FFFF, 64, data, aborted);
      begin
        repeat (12) @(posedge jtag_tck);
        #3;
        jtag_trst_n = 1'b0;
        repeat (JTAG_RESET_CYCLES + 1) @(posedge jtag_tck);
        #3;
        jtag_trst_n = 1'b1;
      end
    join
    if (!aborted) begin
      bench_fail("jtag_trst_n did not interrupt the shift");
    end
    jtag_idle(3);
    jtag_expect_idcode("first access after jtag_trst_n");
    wait (u_sink.tiles_done == done_before + 1);
    count = count + 1;
    check_tile(3, count);

    // Register reset just after a header; the tile keeps the values it sampled
    load_vectors("random");
    program_controls();
    done_before = u_sink.tiles_done;
    start_tile(0);
    wait (u_source.index > tile_start[0]);
    repeat (2) @(posedge clk);
    fork
      axil_read(REG_THRESHOLD, 0, value, read_completed, read_edge);
      begin
        #1;
        axil_aresetn = 1'b0;
      end
    join
    repeat (AXIL_RESET_CYCLES) @(posedge axil_aclk);
    #1;
    axil_aresetn = 1'b1;
    expect_register(REG_THRESHOLD, THRESHOLD_RESET, '1, "first read after axil_aresetn");
    program_controls();
    wait (u_sink.tiles_done == done_before + 1);
    count = count + 1;
    check_tile(0, count);
  endtask

  // Resets at their minimum length, alone and together, at each clk cycle of a register transfer
  bit transfer_done;

  task automatic test_reset_min();
    int combinations [4];
    int combination;
    logic [31:0] written;
    logic [31:0] value;
    bit write_completed;
    bit read_completed;
    longint unsigned write_edge;
    longint unsigned read_edge;

    load_vectors("random");
    power_up();
    program_controls();
    u_source.beats[meta[0]] = {2'b00, 64'h0123_0456_0789_0ABC};
    combinations = '{1, 2, 4, 7};
    foreach (combinations[c]) begin
      combination = combinations[c];
      for (int offset = 0; offset < 8; offset++) begin
        written = 32'(8'h40 + 8 * c + offset);
        read_completed = 1'b0;
        transfer_done = 1'b0;
        @(posedge axil_aclk);
        fork
          begin
            axil_write(REG_THRESHOLD, written, 4'hF, 0, 0, 0, write_completed, write_edge);
            if (write_completed) begin
              axil_read(REG_THRESHOLD, 0, value, read_completed, read_edge);
            end
            transfer_done = 1'b1;
          end
          if (combination[0]) begin
            repeat (offset) @(posedge clk);
            #1;
            rst_n = 1'b0;
            repeat (2) @(posedge clk);
            #1;
            u_source.index = meta[0];
            u_source.limit = meta[0] + 1;
            repeat (CORE_RESET_CYCLES - 2) @(posedge clk);
            #1;
            rst_n = 1'b1;
          end
          if (combination[1]) begin
            repeat (offset) @(posedge clk);
            #1;
            axil_aresetn = 1'b0;
            repeat (AXIL_RESET_CYCLES) @(posedge axil_aclk);
            wait (transfer_done);
            #1;
            axil_aresetn = 1'b1;
            expect_register(REG_THRESHOLD, THRESHOLD_RESET, '1, $sformatf("first read after axil_aresetn at offset %0d", offset));
          end
          if (combination[2]) begin
            repeat (offset) @(posedge clk);
            #1;
            jtag_trst_n = 1'b0;
            repeat (JTAG_RESET_CYCLES) @(posedge jtag_tck);
            #1;
            jtag_trst_n = 1'b1;
            jtag_idle(3);
            jtag_expect_idcode($sformatf("first access after jtag_trst_n at offset %0d", offset));
          end
        join
        if (read_completed && value !== written) begin
          bench_fail($sformatf("reset set %0d offset %0d: THRESHOLD read 0x%08h after writing 0x%08h", combination, offset, value, written));
        end
        if (!combination[1] && !read_completed) begin
          bench_fail($sformatf("reset set %0d offset %0d: register transfer lost without a register reset", combination, offset));
        end
        if (combination[0]) begin
          wait_source_idle();
          repeat (4) @(posedge clk);
          expect_register(REG_DROPPED_BEATS, 32'd1, '1, $sformatf("beat offered through core reset at offset %0d", offset));
          expect_register(REG_TILE_COUNT, 32'd0, '1, $sformatf("after core reset at offset %0d", offset));
        end
      end
    end

    // Checked tile
    program_controls();
    u_source.valid_percent = 90;
    u_sink.ready_percent = 90;
    run_tile(0, 1);
  endtask

  // Register clock edges, counted for the tests that place an event in one cycle
  longint unsigned axil_edges = 0;
  always @(posedge axil_aclk) begin
    axil_edges = axil_edges + 1;
  end

  task automatic wait_axil_edge(input longint unsigned edge_number);
    if (axil_edges >= edge_number) begin
      bench_fail($sformatf("register clock edge %0d already passed (now %0d)", edge_number, axil_edges));
    end
    wait (axil_edges == edge_number);
  endtask

  // Segments of the clamp case: a tile with clamped frames, one without, one abandoned in frame 7, and one
  // whose updates end exactly on +-511 and on +-512 (the third completed tile)
  localparam int CLAMP_TILE = 0;
  localparam int PLAIN_TILE = 1;
  localparam int BROKEN_SEGMENT = 2;
  localparam int LIMIT_SEGMENT = 3;
  localparam int LIMIT_TILE = 2;
  localparam int IRQ_WATCH_CYCLES = 8;

  task automatic start_clamp_case(input logic [31:0] enable);
    load_vectors("clamp");
    power_up();
    program_controls();
    register_write(REG_IRQ_ENABLE, enable, 4'hF);
    u_source.valid_percent = 90;
    u_sink.ready_percent = 90;
    if (meta[1] != 3 || tile_start.size() != 4 || !tile_clamped(CLAMP_TILE) || tile_clamped(PLAIN_TILE)) begin
      bench_fail("tests/cases/clamp/ does not hold the four segments that the clamp tests expect");
    end
    if (!tile_unconverged(CLAMP_TILE)) begin
      bench_fail("tests/cases/clamp/: the clamped tile has no UNCONVERGED frame, which the clamp tests expect");
    end
  endtask

  // The tile's last output beat waits at the port until release_tile
  task automatic hold_tile(input int unsigned tile);
    u_sink.hold_index = (tile + 1) * OUTPUT_BEATS - 1;
    start_tile(tile);
    wait (u_sink.index == u_sink.hold_index && m_axis_tvalid === 1'b1);
    repeat (4) @(posedge clk);
    #1;
    if (u_sink.index != u_sink.hold_index || m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1) begin
      bench_fail($sformatf("%s tile %0d: the last output beat is not waiting at the port", case_name, tile));
    end
  endtask

  task automatic release_tile(output longint unsigned release_edge);
    @(posedge axil_aclk);
    #2;
    release_edge = axil_edges;
    u_sink.hold_index = '1;
  endtask

  // The first edge after release_edge at which irq is high, 0 if none within IRQ_WATCH_CYCLES
  task automatic watch_irq(input longint unsigned release_edge, output longint unsigned irq_edge);
    irq_edge = 0;
    while (axil_edges < release_edge + IRQ_WATCH_CYCLES) begin
      @(posedge axil_aclk);
      #1;
      if (irq === 1'b1 && irq_edge == 0) begin
        irq_edge = axil_edges;
      end
    end
  endtask

  // A clamped tile: LAST_FLAGS from the model, CLAMPED with TILE_DONE, and irq through IRQ_ENABLE[3]
  task automatic test_clamp();
    longint unsigned release_edge;
    longint unsigned irq_edge;
    longint unsigned done_delay;

    start_clamp_case(IRQ_TILE_DONE);
    hold_tile(CLAMP_TILE);
    expect_register(REG_TILE_COUNT, 32'd0, '1, "last beat of the clamped tile waiting");
    expect_register(REG_LAST_FLAGS, 32'd0, '1, "last beat of the clamped tile waiting");
    expect_register(REG_IRQ_STATUS, 32'd0, '1, "last beat of the clamped tile waiting");
    release_tile(release_edge);
    watch_irq(release_edge, irq_edge);
    if (irq_edge == 0) begin
      bench_fail($sformatf("clamped tile: no irq from TILE_DONE within %0d cycles of its last beat", IRQ_WATCH_CYCLES));
    end
    done_delay = irq_edge - release_edge;
    expect_last_tile(CLAMP_TILE, 1, "clamped tile");
    expect_register(REG_IRQ_STATUS, IRQ_TILE_DONE | IRQ_CLAMPED | IRQ_UNCONVERGED, '1, "clamped tile");
    register_write(REG_IRQ_STATUS, IRQ_UNCONVERGED, 4'hF);
    expect_register(REG_IRQ_STATUS, IRQ_TILE_DONE | IRQ_CLAMPED, '1, "UNCONVERGED of the clamped tile cleared");

    // irq follows IRQ_ENABLE[3]
    register_write(REG_IRQ_STATUS, IRQ_TILE_DONE, 4'hF);
    expect_register(REG_IRQ_STATUS, IRQ_CLAMPED, '1, "TILE_DONE cleared");
    expect_irq(1'b0, "CLAMPED pending, TILE_DONE enabled");
    register_write(REG_IRQ_ENABLE, IRQ_TILE_DONE | IRQ_TILE_ERROR | IRQ_SINGULAR, 4'hF);
    expect_irq(1'b0, "CLAMPED pending, the other bits enabled");
    register_write(REG_IRQ_ENABLE, IRQ_CLAMPED, 4'hF);
    expect_irq(1'b1, "CLAMPED pending and enabled");
    register_write(REG_IRQ_ENABLE, IRQ_ALL, 4'b1110);
    expect_irq(1'b1, "CLAMPED pending, IRQ_ENABLE written without its byte strobe");
    register_write(REG_IRQ_ENABLE, 32'd0, 4'hF);
    expect_irq(1'b0, "CLAMPED pending, nothing enabled");
    register_write(REG_IRQ_ENABLE, IRQ_ALL, 4'hF);
    expect_irq(1'b1, "CLAMPED pending, all enabled");
    register_write(REG_IRQ_STATUS, IRQ_CLAMPED, 4'b1110);
    expect_register(REG_IRQ_STATUS, IRQ_CLAMPED, '1, "W1C of CLAMPED without its byte strobe");
    register_write(REG_IRQ_STATUS, IRQ_CLAMPED, 4'hF);
    expect_register(REG_IRQ_STATUS, 32'd0, '1, "CLAMPED cleared");
    expect_irq(1'b0, "CLAMPED cleared");

    // The same tile again with CLAMPED alone enabled raises irq in the same cycle
    register_write(REG_IRQ_ENABLE, IRQ_CLAMPED, 4'hF);
    hold_tile(CLAMP_TILE);
    expect_last_tile(CLAMP_TILE, 1, "last beat of the second clamped tile waiting");
    release_tile(release_edge);
    watch_irq(release_edge, irq_edge);
    if (irq_edge == 0 || irq_edge - release_edge != done_delay) begin
      bench_fail($sformatf("clamped tile: irq from CLAMPED %0d cycles after the last beat, from TILE_DONE %0d",
                           (irq_edge == 0) ? -1 : longint'(irq_edge - release_edge), done_delay));
    end
    $display("irq from TILE_DONE and from CLAMPED %0d register clock cycles after the last beat was released", done_delay);
    expect_last_tile(CLAMP_TILE, 2, "second clamped tile");
    expect_register(REG_IRQ_STATUS, IRQ_TILE_DONE | IRQ_CLAMPED | IRQ_UNCONVERGED, '1, "second clamped tile");
    register_write(REG_IRQ_ENABLE, IRQ_TILE_DONE | IRQ_SINGULAR, 4'hF);
    check_tile(CLAMP_TILE, 2);

    // Frames that end exactly on +-511 are not clamped
    wait_source_idle();
    u_sink.index = LIMIT_TILE * OUTPUT_BEATS;
    u_sink.limit = (LIMIT_TILE + 1) * OUTPUT_BEATS;
    u_source.index = tile_start[LIMIT_SEGMENT];
    u_source.limit = tile_end[LIMIT_SEGMENT];
    wait (u_sink.index == u_sink.limit);
    check_tile(LIMIT_TILE, 3);
  endtask

  // A tile without a clamp after a clamped one clears LAST_FLAGS[15:8] and leaves IRQ_STATUS[3] at 0
  task automatic test_clamp_none();
    int unsigned done_before;

    start_clamp_case(IRQ_TILE_DONE | IRQ_SINGULAR);
    run_tile(CLAMP_TILE, 1);
    register_write(REG_IRQ_ENABLE, IRQ_CLAMPED, 4'hF);
    done_before = u_sink.tiles_done;
    start_tile(PLAIN_TILE);
    wait (u_sink.tiles_done == done_before + 1);
    repeat (16) @(posedge clk);
    expect_register(REG_LAST_FLAGS, 32'd0, FLAGS_CLAMPED, "tile without a clamp");
    expect_register(REG_IRQ_STATUS, IRQ_TILE_DONE, '1, "tile without a clamp");
    expect_irq(1'b0, "tile without a clamp, CLAMPED alone enabled");
    register_write(REG_IRQ_ENABLE, IRQ_TILE_DONE | IRQ_SINGULAR, 4'hF);
    check_tile(PLAIN_TILE, 2);
  endtask

  // W1C writes to one IRQ_STATUS bit around the cycle in which a completing tile sets it. The tile also sets
  // TILE_DONE and the bits in others.
  task automatic w1c_race(input int unsigned tile, input logic [31:0] flag, input logic [31:0] others,
                          input string flag_name);
    int offsets [4];
    logic [31:0] cleared [4];
    logic [31:0] expected [4];
    longint unsigned release_edge;
    longint unsigned irq_edge;
    longint unsigned set_delay;
    longint unsigned base;

    // The bit rises one edge before irq
    hold_tile(tile);
    release_tile(release_edge);
    watch_irq(release_edge, irq_edge);
    if (irq_edge == 0) begin
      bench_fail($sformatf("%s tile %0d: no irq from %s within %0d cycles of its last beat", case_name, tile, flag_name,
                           IRQ_WATCH_CYCLES));
    end
    set_delay = irq_edge - release_edge - 1;
    register_write(REG_IRQ_STATUS, IRQ_ALL, 4'hF);

    // A write request raised after edge W is accepted at W + 2 and clears at W + 3, so offset 0 clears in
    // the edge that sets the bit.
    offsets = '{-1, 0, 0, 1};
    cleared = '{flag, flag, flag | IRQ_TILE_DONE, flag};
    expected = '{IRQ_TILE_DONE | flag, IRQ_TILE_DONE | flag, IRQ_TILE_DONE | flag, IRQ_TILE_DONE};
    foreach (offsets[k]) begin
      hold_tile(tile);
      @(posedge axil_aclk);
      base = axil_edges;
      fork
        begin
          wait_axil_edge(base + 8);
          #2;
          u_sink.hold_index = '1;
        end
        begin
          wait_axil_edge(longint'(base + 8 + set_delay - 3) + offsets[k]);
          #2;
          register_write(REG_IRQ_STATUS, cleared[k], 4'hF);
        end
      join
      repeat (8) @(posedge axil_aclk);
      expect_register(REG_IRQ_STATUS, expected[k] | others, '1,
                      $sformatf("W1C 0x%02h %0d cycles from the edge that sets %s", cleared[k], offsets[k], flag_name));
      register_write(REG_IRQ_STATUS, IRQ_ALL, 4'hF);
      expect_irq(1'b0, "IRQ_STATUS cleared between the writes");
    end
    $display("%s set %0d register clock cycles after the last beat was released; W1C in that cycle leaves it set",
             flag_name, set_delay);
    expect_last_tile(tile, 5, "after the W1C writes");
  endtask

  // W1C writes to IRQ_STATUS[3] around the cycle in which a completing tile sets it
  task automatic test_clamp_race();
    start_clamp_case(IRQ_CLAMPED);
    u_source.valid_percent = 100;
    u_sink.ready_percent = 100;
    w1c_race(CLAMP_TILE, IRQ_CLAMPED, IRQ_UNCONVERGED, "CLAMPED");
  endtask

  // An abandoned tile after a clamped one changes no LAST_* register
  task automatic test_clamp_abandon();
    start_clamp_case(IRQ_TILE_DONE | IRQ_SINGULAR | IRQ_CLAMPED);
    run_tile(CLAMP_TILE, 1);
    wait_source_idle();
    u_sink.limit = u_sink.index;
    u_source.index = tile_start[BROKEN_SEGMENT];
    u_source.limit = tile_end[BROKEN_SEGMENT];
    wait_source_idle();
    repeat (40) @(posedge clk);
    expect_register(REG_ERROR_COUNT, 32'd1, '1, "tile abandoned after a clamped one");
    expect_register(REG_DROPPED_BEATS, meta[6][31:0], '1, "tile abandoned after a clamped one");
    expect_last_tile(CLAMP_TILE, 1, "tile abandoned after a clamped one");
    expect_register(REG_IRQ_STATUS, IRQ_TILE_ERROR, '1, "tile abandoned after a clamped one");
    expect_irq(1'b0, "TILE_ERROR pending, not enabled");
    register_write(REG_IRQ_STATUS, IRQ_TILE_ERROR, 4'hF);
    run_tile(PLAIN_TILE, 2);
  endtask

  // Register reads placed on the register clock edges after the end of a core reset. rst_n rises 1 ns
  // after edge E, the core leaves reset at E + 1 (its second clk edge with rst_n high), and a read
  // accepted at E + 2 answers from the first cycle after the reset.
  task automatic core_reset_read(input logic [11:0] address, input int accept_after, output logic [31:0] value);
    longint unsigned release_edge;
    bit completed;
    longint unsigned accept_edge;
    @(posedge axil_aclk);
    #1;
    rst_n = 1'b0;
    release_edge = axil_edges + CORE_RESET_CYCLES / 2 + 2;
    fork
      begin
        wait_axil_edge(release_edge);
        #1;
        rst_n = 1'b1;
      end
      begin
        wait_axil_edge(release_edge + accept_after - 2);
        #2;
        axil_read(address, 0, value, completed, accept_edge);
      end
    join
  endtask

  task automatic test_reset_read();
    logic [31:0] value;

    start_clamp_case(IRQ_TILE_DONE | IRQ_SINGULAR);
    run_tile(CLAMP_TILE, 1);
    expect_register(REG_LAST_FLAGS, results[CLAMP_TILE * RESULT_WORDS + 1][31:0], '1, "before the core reset");
    core_reset_read(REG_LAST_FLAGS, 2, value);
    if (value !== 32'd0) begin
      bench_fail($sformatf("LAST_FLAGS read 0x%08h in the first cycle after the core reset", value));
    end
    core_reset_read(REG_STATUS, 1, value);
    if (value[3] !== 1'b1) begin
      bench_fail($sformatf("STATUS read 0x%08h in the last cycle of the core reset", value));
    end
    core_reset_read(REG_STATUS, 2, value);
    if (value[3] !== 1'b0) begin
      bench_fail($sformatf("STATUS read 0x%08h in the first cycle after the core reset", value));
    end
    core_reset_read(REG_ID, 2, value);
    if (value !== ID_VALUE) begin
      bench_fail($sformatf("ID read 0x%08h in the first cycle after the core reset, expected 0x%08h", value, ID_VALUE));
    end
    expect_register(REG_LAST_FLAGS, 32'd0, '1, "after the core reset");
    expect_register(REG_TILE_COUNT, 32'd0, '1, "after the core reset");
    run_tile(PLAIN_TILE, 1);
  endtask

  // Events at a core reset (interface, section Resets). The clamp case's first tile completes, or an offending
  // header abandons it in frame 1, at clk edge C, on an axil_aclk edge or between two. rst_n falls 0.3 or
  // 5.9 ns after C, or in the cycle before C so that C is the first edge that sees it low. Every case must
  // set its IRQ_STATUS bits, SINGULAR, CLAMPED and UNCONVERGED with TILE_DONE included.
  task automatic reset_after_event(input bit error_case, input bit on_axil_edge, input bit pin_before,
                                   input real fall_ns);
    logic [31:0] status;
    logic [31:0] expected;
    string what;
    what = $sformatf("%s accepted %s, rst_n falling %s",
                     error_case ? "offending header" : "last output beat",
                     on_axil_edge ? "on an axil_aclk edge" : "between axil_aclk edges",
                     pin_before ? "in the cycle before" : $sformatf("%0.1f ns after", fall_ns));
    if (error_case) begin
      wait_source_idle();
      u_sink.limit = u_sink.index;
      u_source.index = tile_start[CLAMP_TILE];
      u_source.limit = tile_start[CLAMP_TILE] + FRAME_BEATS + 21;
      wait_source_idle();
      repeat (8) @(posedge clk);
      expected = IRQ_TILE_ERROR;
    end else begin
      hold_tile(CLAMP_TILE);
      expected = IRQ_TILE_DONE;
      if (results[CLAMP_TILE * RESULT_WORDS + 1][0]) begin
        expected = expected | IRQ_SINGULAR;
      end
      if (tile_clamped(CLAMP_TILE)) begin
        expected = expected | IRQ_CLAMPED;
      end
      if (tile_unconverged(CLAMP_TILE)) begin
        expected = expected | IRQ_UNCONVERGED;
      end
    end
    expect_register(REG_IRQ_STATUS, 32'd0, '1, {what, ", before"});

    // The beat is offered from the next edge on, so it is accepted two clk edges after this one
    @(posedge axil_aclk);
    if (!on_axil_edge) begin
      @(posedge clk);
    end
    #1;
    if (error_case) begin
      u_source.index = tile_start[CLAMP_TILE];
      u_source.limit = tile_start[CLAMP_TILE] + 1;
    end else begin
      u_sink.hold_index = '1;
    end
    @(posedge clk);
    if (pin_before) begin
      #3;
      rst_n = 1'b0;
    end
    @(negedge clk);
    if (error_case ? !(s_axis_tvalid && s_axis_tready) : !(m_axis_tvalid && m_axis_tready)) begin
      bench_fail({what, ": the beat is not accepted at the planned edge"});
    end
    @(posedge clk);
    if (axil_aclk !== on_axil_edge) begin
      bench_fail({what, ": the planned edge has the wrong axil_aclk phase"});
    end
    if (!pin_before) begin
      #(fall_ns);
      rst_n = 1'b0;
    end
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (60) @(posedge clk);
    register_read(REG_IRQ_STATUS, status);
    if (status !== expected) begin
      bench_fail($sformatf("%s: IRQ_STATUS 0x%08h, expected 0x%08h", what, status, expected));
    end
    register_write(REG_IRQ_STATUS, IRQ_ALL, 4'hF);
  endtask

  task automatic test_reset_event();
    start_clamp_case(32'd0);
    u_sink.ready_percent = 100;
    u_source.valid_percent = 100;
    for (int kind = 0; kind < 2; kind++) begin
      reset_after_event(kind == 1, 1'b0, 1'b0, 0.3);
      reset_after_event(kind == 1, 1'b1, 1'b0, 5.9);
      reset_after_event(kind == 1, 1'b0, 1'b1, 0.0);
      reset_after_event(kind == 1, 1'b1, 1'b1, 0.0);
    end
    register_write(REG_IRQ_ENABLE, IRQ_TILE_DONE | IRQ_SINGULAR, 4'hF);
    run_tile(PLAIN_TILE, 1);
  endtask

  // Segments of the threshold case: a tile with no frame marked although some end exactly on THRESHOLD, a
  // marked tile, and a marked tile abandoned in frame 7
  localparam int SETTLED_TILE = 0;
  localparam int MARKED_TILE = 1;
  localparam int ABANDONED_SEGMENT = 2;

  // Frames of a tile whose iteration count in results.hex is 4, and those whose count is below it
  function automatic logic [7:1] frames_at_limit(input int unsigned tile);
    logic [23:0] counts;
    counts = results[tile * RESULT_WORDS + 2][23:0];
    for (int f = 1; f < 8; f++) begin
      frames_at_limit[f] = (counts[3*f +: 3] == 3'd4);
    end
  endfunction

  function automatic logic [7:1] frames_stopped_early(input int unsigned tile);
    logic [23:0] counts;
    counts = results[tile * RESULT_WORDS + 2][23:0];
    for (int f = 1; f < 8; f++) begin
      frames_stopped_early[f] = (counts[3*f +: 3] < 3'd4);
    end
  endfunction

  task automatic start_threshold_case(input logic [31:0] enable);
    logic [7:1] marks;
    load_vectors("threshold");
    power_up();
    program_controls();
    register_write(REG_IRQ_ENABLE, enable, 4'hF);
    u_source.valid_percent = 90;
    u_sink.ready_percent = 90;
    marks = results[MARKED_TILE * RESULT_WORDS + 1][23:17];
    if (meta[1] != 2 || tile_start.size() != 3 || meta[3] == 0 || tile_unconverged(SETTLED_TILE)
        || frames_at_limit(SETTLED_TILE) == 0 || (frames_at_limit(MARKED_TILE) & ~marks) == 0 || marks == 0
        || (marks & ~frames_at_limit(MARKED_TILE)) != 0 || frames_stopped_early(SETTLED_TILE) == 0
        || frames_stopped_early(MARKED_TILE) == 0) begin
      bench_fail("tests/cases/threshold/ does not hold the three segments that the UNCONVERGED tests expect");
    end
  endtask

  // Frames at the iteration limit are marked only when their last update lies above THRESHOLD. Which of them
  // ended exactly on THRESHOLD and which a step above is checked against the model in tests/model.
  task automatic test_unconverged();
    longint unsigned release_edge;
    longint unsigned irq_edge;
    longint unsigned done_delay;
    int unsigned done_before;

    start_threshold_case(IRQ_TILE_DONE);
    run_tile(SETTLED_TILE, 1);

    // A marked tile sets UNCONVERGED with TILE_DONE
    hold_tile(MARKED_TILE);
    expect_last_tile(SETTLED_TILE, 1, "last beat of the marked tile waiting");
    expect_register(REG_IRQ_STATUS, 32'd0, '1, "last beat of the marked tile waiting");
    release_tile(release_edge);
    watch_irq(release_edge, irq_edge);
    if (irq_edge == 0) begin
      bench_fail($sformatf("marked tile: no irq from TILE_DONE within %0d cycles of its last beat", IRQ_WATCH_CYCLES));
    end
    done_delay = irq_edge - release_edge;
    expect_last_tile(MARKED_TILE, 2, "marked tile");
    expect_register(REG_LAST_FLAGS, 32'd0, FLAGS_FRAME_0_UNCONVERGED, "frame 0 of the marked tile");
    expect_register(REG_IRQ_STATUS, IRQ_TILE_DONE | IRQ_UNCONVERGED, '1, "marked tile");

    // irq follows IRQ_ENABLE[4]
    register_write(REG_IRQ_STATUS, IRQ_TILE_DONE, 4'hF);
    expect_register(REG_IRQ_STATUS, IRQ_UNCONVERGED, '1, "TILE_DONE cleared");
    expect_irq(1'b0, "UNCONVERGED pending, TILE_DONE enabled");
    register_write(REG_IRQ_ENABLE, IRQ_ALL & ~IRQ_UNCONVERGED, 4'hF);
    expect_irq(1'b0, "UNCONVERGED pending, the other bits enabled");
    register_write(REG_IRQ_ENABLE, IRQ_UNCONVERGED, 4'hF);
    expect_register(REG_IRQ_ENABLE, IRQ_UNCONVERGED, '1, "UNCONVERGED alone enabled");
    expect_irq(1'b1, "UNCONVERGED pending and enabled");
    register_write(REG_IRQ_ENABLE, 32'd0, 4'b1110);
    expect_irq(1'b1, "UNCONVERGED pending, IRQ_ENABLE written without its byte strobe");
    register_write(REG_IRQ_ENABLE, 32'd0, 4'hF);
    expect_irq(1'b0, "UNCONVERGED pending, nothing enabled");
    register_write(REG_IRQ_ENABLE, IRQ_ALL, 4'hF);
    expect_irq(1'b1, "UNCONVERGED pending, all enabled");
    register_write(REG_IRQ_STATUS, IRQ_UNCONVERGED, 4'b1110);
    expect_register(REG_IRQ_STATUS, IRQ_UNCONVERGED, '1, "W1C of UNCONVERGED without its byte strobe");
    register_write(REG_IRQ_STATUS, IRQ_ALL & ~IRQ_UNCONVERGED, 4'hF);
    expect_register(REG_IRQ_STATUS, IRQ_UNCONVERGED, '1, "W1C of the other bits");
    register_write(REG_IRQ_STATUS, IRQ_UNCONVERGED, 4'hF);
    expect_register(REG_IRQ_STATUS, 32'd0, '1, "UNCONVERGED cleared");
    expect_irq(1'b0, "UNCONVERGED cleared");

    // With UNCONVERGED alone enabled, irq rises in the same cycle as from TILE_DONE
    register_write(REG_IRQ_ENABLE, IRQ_UNCONVERGED, 4'hF);
    hold_tile(MARKED_TILE);
    release_tile(release_edge);
    watch_irq(release_edge, irq_edge);
    if (irq_edge == 0 || irq_edge - release_edge != done_delay) begin
      bench_fail($sformatf("marked tile: irq from UNCONVERGED %0d cycles after the last beat, from TILE_DONE %0d",
                           (irq_edge == 0) ? -1 : longint'(irq_edge - release_edge), done_delay));
    end
    $display("irq from TILE_DONE and from UNCONVERGED %0d register clock cycles after the last beat was released", done_delay);
    expect_last_tile(MARKED_TILE, 3, "second marked tile");
    expect_register(REG_IRQ_STATUS, IRQ_TILE_DONE | IRQ_UNCONVERGED, '1, "second marked tile");

    // A tile without marks after a marked one clears LAST_FLAGS[23:16] and leaves IRQ_STATUS[4] at 0
    register_write(REG_IRQ_STATUS, IRQ_ALL, 4'hF);
    expect_irq(1'b0, "IRQ_STATUS cleared after the second marked tile");
    done_before = u_sink.tiles_done;
    start_tile(SETTLED_TILE);
    wait (u_sink.tiles_done == done_before + 1);
    repeat (16) @(posedge clk);
    expect_register(REG_LAST_FLAGS, 32'd0, FLAGS_UNCONVERGED, "tile without marks after a marked one");
    expect_register(REG_IRQ_STATUS, IRQ_TILE_DONE, '1, "tile without marks after a marked one");
    expect_irq(1'b0, "tile without marks, UNCONVERGED alone enabled");
    register_write(REG_IRQ_ENABLE, IRQ_TILE_DONE | IRQ_SINGULAR, 4'hF);
    check_tile(SETTLED_TILE, 4);
  endtask

  // W1C writes to IRQ_STATUS[4] around the cycle in which a completing tile sets it
  task automatic test_unconverged_race();
    start_threshold_case(IRQ_UNCONVERGED);
    u_source.valid_percent = 100;
    u_sink.ready_percent = 100;
    w1c_race(MARKED_TILE, IRQ_UNCONVERGED, 32'd0, "UNCONVERGED");
  endtask

  // An abandoned tile after a marked one changes no LAST_* register and sets no UNCONVERGED
  task automatic test_unconverged_abandon();
    start_threshold_case(IRQ_ALL & ~IRQ_TILE_ERROR);
    run_tile(MARKED_TILE, 1);
    wait_source_idle();
    u_sink.limit = u_sink.index;
    u_source.index = tile_start[ABANDONED_SEGMENT];
    u_source.limit = tile_end[ABANDONED_SEGMENT];
    wait_source_idle();
    repeat (40) @(posedge clk);
    expect_register(REG_ERROR_COUNT, 32'd1, '1, "tile abandoned after a marked one");
    expect_register(REG_DROPPED_BEATS, meta[6][31:0], '1, "tile abandoned after a marked one");
    expect_last_tile(MARKED_TILE, 1, "tile abandoned after a marked one");
    expect_register(REG_IRQ_STATUS, IRQ_TILE_ERROR, '1, "tile abandoned after a marked one");
    expect_irq(1'b0, "TILE_ERROR pending, not enabled");
    register_write(REG_IRQ_STATUS, IRQ_TILE_ERROR, 4'hF);
    run_tile(SETTLED_TILE, 2);
  endtask

  // A core reset clears the marks. A register reset clears IRQ_STATUS[4] and IRQ_ENABLE[4] and leaves the
  // marks and the tile in flight alone.
  task automatic test_unconverged_reset();
    int unsigned done_before;

    start_threshold_case(IRQ_TILE_DONE | IRQ_SINGULAR);
    run_tile(MARKED_TILE, 1);

    // Core reset while the marked tile's frames are estimated again
    start_tile(MARKED_TILE);
    wait (u_source.index >= tile_start[MARKED_TILE] + 6 * FRAME_BEATS);
    @(posedge clk);
    #1;
    u_sink.limit = u_sink.index;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    expect_register(REG_LAST_FLAGS, 32'd0, '1, "core reset in a marked tile");
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait_source_idle();
    expect_register(REG_LAST_FLAGS, 32'd0, '1, "after a core reset in a marked tile");
    expect_register(REG_IRQ_STATUS, 32'd0, '1, "after a core reset in a marked tile");
    run_tile(SETTLED_TILE, 1);

    // Register reset in a marked tile, with UNCONVERGED of the tile before pending and enabled
    done_before = u_sink.tiles_done;
    start_tile(MARKED_TILE);
    wait (u_sink.tiles_done == done_before + 1);
    repeat (16) @(posedge clk);
    register_write(REG_IRQ_ENABLE, IRQ_ALL, 4'hF);
    expect_register(REG_IRQ_STATUS, IRQ_TILE_DONE | IRQ_UNCONVERGED, '1, "marked tile before the register reset");
    expect_irq(1'b1, "UNCONVERGED pending and enabled before the register reset");
    done_before = u_sink.tiles_done;
    start_tile(MARKED_TILE);
    wait (u_source.index >= tile_start[MARKED_TILE] + 3 * FRAME_BEATS);
    @(posedge axil_aclk);
    #1;
    axil_aresetn = 1'b0;
    repeat (AXIL_RESET_CYCLES) @(posedge axil_aclk);
    #1;
    axil_aresetn = 1'b1;
    expect_register(REG_IRQ_STATUS, 32'd0, '1, "after axil_aresetn in a marked tile");
    expect_register(REG_IRQ_ENABLE, 32'd0, '1, "after axil_aresetn in a marked tile");
    expect_irq(1'b0, "after axil_aresetn in a marked tile");
    expect_last_tile(MARKED_TILE, 2, "after axil_aresetn in a marked tile");
    program_controls();
    wait (u_sink.tiles_done == done_before + 1);
    check_tile(MARKED_TILE, 3);
  endtask

  // With THRESHOLD at 0 every frame runs four iterations and none is marked
  task automatic test_unconverged_zero();
    int unsigned done_before;

    load_vectors("workload");
    power_up();
    program_controls();
    register_write(REG_IRQ_ENABLE, IRQ_UNCONVERGED, 4'hF);
    u_source.valid_percent = 90;
    u_sink.ready_percent = 90;
    if (meta[3] != 0 || frames_at_limit(0) != 7'h7F) begin
      bench_fail("tests/cases/workload/ does not run every frame of its first tile to the limit with THRESHOLD 0");
    end
    done_before = u_sink.tiles_done;
    start_tile(0);
    wait (u_sink.tiles_done == done_before + 1);
    repeat (16) @(posedge clk);
    expect_register(REG_LAST_ITERATIONS, 32'h0092_4920, '1, "THRESHOLD 0");
    expect_register(REG_LAST_FLAGS, 32'd0, FLAGS_UNCONVERGED, "THRESHOLD 0");
    expect_register(REG_IRQ_STATUS, IRQ_TILE_DONE, '1, "THRESHOLD 0");
    expect_irq(1'b0, "THRESHOLD 0, UNCONVERGED alone enabled");
    register_write(REG_IRQ_ENABLE, IRQ_TILE_DONE | IRQ_SINGULAR, 4'hF);
    check_tile(0, 1);
  endtask

  // Run selection
  // A run may name several tests, +test=A,B, which follow each other from a fresh power-up. Sign-off takes
  // twelve runs at most, so some tests share one.
  int unsigned input_beats_before = 0;
  int unsigned output_beats_before = 0;

  task automatic restart_bench();
    wait_source_idle();
    input_beats_before = input_beats_before + u_source.accepted;
    output_beats_before = output_beats_before + u_sink.accepted;
    u_source.index = 0;
    u_source.limit = 0;
    u_source.accepted = 0;
    u_source.header_cycles.delete();
    u_sink.index = 0;
    u_sink.limit = 0;
    u_sink.accepted = 0;
    u_sink.tiles_done = 0;
    u_sink.hold_index = '1;
    u_sink.last_cycles.delete();
  endtask

  task automatic run_test(input string test_name);
    int unsigned valid_percent;
    int unsigned ready_percent;
    valid_percent = 0;
    ready_percent = 0;
    case (test_name)
      "random": begin
        valid_percent = 75;
        ready_percent = 70;
      end
      "stripes": begin
        valid_percent = 85;
        ready_percent = 80;
      end
      "edges": begin
        valid_percent = 80;
        ready_percent = 85;
      end
      "malformed": begin
        valid_percent = 85;
        ready_percent = 85;
      end
      "contrast": begin
        valid_percent = 90;
        ready_percent = 75;
      end
      "abandon": begin
        valid_percent = 100;
        ready_percent = 100;
        fork
          stall_for_abandon();
        join_none
      end
      "workload": begin
        valid_percent = 100;
        ready_percent = 100;
      end
      "registers": test_registers();
      "mbist": test_mbist();
      "mbist_tile": test_mbist_tile();
      "reset_traffic": test_reset_traffic();
      "reset_min": test_reset_min();
      "clamp": test_clamp();
      "clamp_none": test_clamp_none();
      "clamp_race": test_clamp_race();
      "clamp_abandon": test_clamp_abandon();
      "reset_read": test_reset_read();
      "reset_event": test_reset_event();
      "unconverged": test_unconverged();
      "unconverged_race": test_unconverged_race();
      "unconverged_abandon": test_unconverged_abandon();
      "unconverged_reset": test_unconverged_reset();
      "unconverged_zero": test_unconverged_zero();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase

    // The stream cases share one body
    if (valid_percent != 0) begin
      run_case(test_name, valid_percent, ready_percent);
    end
    if (test_name == "workload") begin
      report_workload();
    end
  endtask

  initial begin : main
    string tests;
    string names [$];
    int from;
    if (!$value$plusargs("test=%s", tests)) begin
      bench_fail("no +test=NAME given");
    end
    from = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(tests.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i > 0) begin
        restart_bench();
      end
      run_test(names[i]);
    end
    $display("SUMMARY test=%s tiles_checked=%0d input_beats=%0d output_beats=%0d register_reads=%0d jtag_clocks=%0d time_us=%0.1f",
             tests, tiles_checked, input_beats_before + u_source.accepted, output_beats_before + u_sink.accepted,
             u_axil.register_reads, u_jtag.activity, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
