// AXI4-Lite accesses to the register file: map, strobes, W1C, ordering, interrupts and resets
module srs_registers_tb;

  logic         aclk;
  logic         rst_n = 1'b1;
  logic [11:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [11:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;
  logic         irq;
  logic [31:0]  lambda;
  logic [7:0]   threshold;
  logic [31:0]  det_floor;
  logic         status_busy = 1'b1;
  logic         status_clearing = 1'b0;
  logic         status_mbist_active = 1'b1;
  logic         status_core_in_reset = 1'b0;
  logic [31:0]  tile_count = 32'h0000_0123;
  logic [31:0]  error_count = 32'h0000_0045;
  logic [31:0]  dropped_beats = 32'hFFFF_FFFF;
  logic [15:0]  last_tag = 16'hBEEF;
  logic         last_singular = 1'b0;
  logic [7:1]   last_clamped = 7'd0;
  logic [7:1]   last_unconverged = 7'd0;
  logic [23:0]  last_iterations = 24'h9249_24;
  logic [255:0] last_shifts;
  logic         done_toggle = 1'b0;
  logic         done_singular;
  logic         done_clamped;
  logic         done_unconverged;
  logic         error_toggle = 1'b0;
  int           errors = 0;

  initial begin
    aclk = 1'b0;
    forever #6.25 aclk = ~aclk;
  end

  // The flags that go with TILE_DONE follow the tile's LAST_FLAGS here
  assign done_singular = last_singular;
  assign done_clamped = |last_clamped;
  assign done_unconverged = |last_unconverged;

  for (genvar f = 0; f < 8; f++) begin : g_shift
    assign last_shifts[32*f +: 32] = {16'(16'hF000 + f), 16'(16'h0100 * f + 16'd7)};
  end

  srs_registers u_registers (
    .axil_aclk            (aclk),
    .axil_rst_n           (rst_n),
    .s_axil_awaddr        (awaddr),
    .s_axil_awvalid       (awvalid),
    .s_axil_awready       (awready),
    .s_axil_wdata         (wdata),
    .s_axil_wstrb         (wstrb),
    .s_axil_wvalid        (wvalid),
    .s_axil_wready        (wready),
    .s_axil_bresp         (bresp),
    .s_axil_bvalid        (bvalid),
    .s_axil_bready        (bready),
    .s_axil_araddr        (araddr),
    .s_axil_arvalid       (arvalid),
    .s_axil_arready       (arready),
    .s_axil_rdata         (rdata),
    .s_axil_rresp         (rresp),
    .s_axil_rvalid        (rvalid),
    .s_axil_rready        (rready),
    .irq                  (irq),
    .lambda               (lambda),
    .threshold            (threshold),
    .det_floor            (det_floor),
    .status_busy          (status_busy),
    .status_clearing      (status_clearing),
    .status_mbist_active  (status_mbist_active),
    .status_core_in_reset (status_core_in_reset),
    .tile_count           (tile_count),
    .error_count          (error_count),
    .dropped_beats        (dropped_beats),
    .last_tag             (last_tag),
    .last_singular        (last_singular),
    .last_clamped         (last_clamped),
    .last_unconverged     (last_unconverged),
    .last_iterations      (last_iterations),
    .last_shifts          (last_shifts),
    .done_toggle          (done_toggle),
    .done_singular        (done_singular),
    .done_clamped         (done_clamped),
    .done_unconverged     (done_unconverged),
    .error_toggle         (error_toggle)
  );

  // Inputs change on the falling edge, and ready is sampled there for the next rising edge.
  task automatic send_address(input logic [11:0] address);
    logic taken;
    awaddr = address;
    awvalid = 1'b1;
    do begin
      taken = awready;
      @(negedge aclk);
    end while (!taken);
    awvalid = 1'b0;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe);
    logic taken;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    do begin
      taken = wready;
      @(negedge aclk);
    end while (!taken);
    wvalid = 1'b0;
  endtask

  task automatic take_response(input int stall);
    repeat (stall) @(negedge aclk);
    while (!bvalid) @(negedge aclk);
    if (bresp !== 2'b00) begin
      errors++;
      $display("write response %b", bresp);
    end
    if (awready || wready) begin
      errors++;
      $display("second write accepted while a response is pending");
    end
    bready = 1'b1;
    @(negedge aclk);
    bready = 1'b0;
  endtask

  // order 0 sends address and data together, 1 address first, 2 data first
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                       input int order = 0);
    case (order)
      1: begin
        send_address(address);
        repeat (3) @(negedge aclk);
        send_data(data, strobe);
      end
      2: begin
        send_data(data, strobe);
        repeat (3) @(negedge aclk);
        send_address(address);
      end
      default: begin
        fork
          send_address(address);
          send_data(data, strobe);
        join
      end
    endcase
    take_response(order);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input int stall = 0);
    logic taken;
    araddr = address;
    arvalid = 1'b1;
    do begin
      taken = arready;
      @(negedge aclk);
    end while (!taken);
    arvalid = 1'b0;
    repeat (stall) begin
      @(negedge aclk);
      if (arready) begin
        errors++;
        $display("second read accepted while data is pending");
      end
    end
    while (!rvalid) @(negedge aclk);
    data = rdata;
    if (rresp !== 2'b00) begin
      errors++;
      $display("read response %b", rresp);
    end
    rready = 1'b1;
    @(negedge aclk);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read(address, data);
    if (data !== expected) begin
      errors++;
      $display("read %h: %h, expected %h", address, data, expected);
    end
  endtask

  // Port reset, control registers included
  task automatic reset_port();
    @(negedge aclk);
    rst_n = 1'b0;
    repeat (4) @(negedge aclk);
    if (awready || wready || arready || bvalid || rvalid || irq) begin
      errors++;
      $display("port active during reset");
    end
    if (lambda !== 32'h0010_0000 || threshold !== 8'd0 || det_floor !== 32'h1000_0000) begin
      errors++;
      $display("control outputs during reset %h %h %h", lambda, threshold, det_floor);
    end
    rst_n = 1'b1;
    repeat (2) @(negedge aclk);
  endtask

  initial begin
    reset_port();

    // reset values and read-only registers
    expect_read(12'h000, 32'h5753_5203);
    expect_read(12'h004, 32'd8);
    expect_read(12'h008, 32'h0000_0005);
    expect_read(12'h00C, 32'h0);
    expect_read(12'h010, 32'h0);
    expect_read(12'h014, 32'h0010_0000);
    expect_read(12'h018, 32'h0);
    expect_read(12'h01C, 32'h1000_0000);
    expect_read(12'h020, 32'h0000_0123);
    expect_read(12'h024, 32'h0000_0045);
    expect_read(12'h028, 32'hFFFF_FFFF);
    expect_read(12'h02C, 32'h0000_BEEF);
    expect_read(12'h030, 32'h0);
    expect_read(12'h034, 32'h0092_4924);
    for (int f = 0; f < 8; f++) begin
      expect_read(12'(12'h040 + 4 * f), {16'(16'hF000 + f), 16'(16'h0100 * f + 16'd7)});
    end
    expect_read(12'h038, 32'h0);
    expect_read(12'h060, 32'h0);
    expect_read(12'hFFC, 32'h0);
    status_busy = 1'b0;
    status_clearing = 1'b1;
    status_core_in_reset = 1'b1;
    status_mbist_active = 1'b0;
    expect_read(12'h008, 32'h0000_000A);
    status_core_in_reset = 1'b0;

    // writes in every channel order
    write(12'h014, 32'h1234_5678, 4'hF, 0);
    expect_read(12'h014, 32'h1234_5678);
    write(12'h01C, 32'h0000_4000, 4'hF, 1);
    expect_read(12'h01C, 32'h0000_4000);
    write(12'h018, 32'hFFFF_FF21, 4'hF, 2);
    expect_read(12'h018, 32'h0000_0021);
    if (lambda !== 32'h1234_5678 || det_floor !== 32'h0000_4000 || threshold !== 8'h21) begin
      errors++;
      $display("control outputs %h %h %h", lambda, det_floor, threshold);
    end

    // byte strobes
    write(12'h014, 32'hAABB_CCDD, 4'b0101);
    expect_read(12'h014, 32'h12BB_56DD);
    write(12'h01C, 32'hFFFF_FFFF, 4'b1000);
    expect_read(12'h01C, 32'hFF00_4000);
    write(12'h018, 32'h0000_0099, 4'b1110);
    expect_read(12'h018, 32'h0000_0021);

    // a zero lambda is stored as one
    write(12'h014, 32'h0);
    expect_read(12'h014, 32'h1);
    write(12'h014, 32'h0000_0100, 4'b0010);
    expect_read(12'h014, 32'h0000_0101);

    // read-only and unmapped writes are ignored
    write(12'h000, 32'hFFFF_FFFF);
    write(12'h020, 32'hFFFF_FFFF);
    write(12'h100, 32'hFFFF_FFFF);
    expect_read(12'h000, 32'h5753_5203);
    expect_read(12'h020, 32'h0000_0123);
    expect_read(12'h100, 32'h0);

    // a read in the cycle of a write returns the old value
    awaddr = 12'h014;
    wdata = 32'h7777_0000;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    @(negedge aclk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    araddr = 12'h014;
    arvalid = 1'b1;
    @(negedge aclk);
    arvalid = 1'b0;
    if (!rvalid || rdata !== 32'h0000_0101 || !bvalid) begin
      errors++;
      $display("read beside a write: rvalid %b bvalid %b data %h", rvalid, bvalid, rdata);
    end
    rready = 1'b1;
    bready = 1'b1;
    @(negedge aclk);
    rready = 1'b0;
    bready = 1'b0;
    expect_read(12'h014, 32'h7777_0000);

    // held responses
    fork
      send_address(12'h010);
      send_data(32'h1, 4'h1);
    join
    take_response(5);
    begin
      logic [31:0] data;
      read(12'h010, data, 4);
      if (data !== 32'h1) begin
        errors++;
        $display("stalled read %h", data);
      end
    end

    // interrupts from the core toggles
    done_toggle = 1'b1;
    repeat (4) @(negedge aclk);
    expect_read(12'h00C, 32'h1);
    if (!irq) begin
      errors++;
      $display("irq low with TILE_DONE enabled");
    end
    last_singular = 1'b1;
    done_toggle = 1'b0;
    error_toggle = 1'b1;
    repeat (4) @(negedge aclk);
    expect_read(12'h00C, 32'h7);
    write(12'h00C, 32'h5);
    expect_read(12'h00C, 32'h2);
    repeat (2) @(negedge aclk);
    if (irq) begin
      errors++;
      $display("irq high with only TILE_ERROR pending");
    end
    write(12'h010, 32'h2);
    repeat (2) @(negedge aclk);
    if (!irq) begin
      errors++;
      $display("irq low with TILE_ERROR enabled");
    end
    write(12'h00C, 32'h2, 4'b0000);
    expect_read(12'h00C, 32'h2);
    write(12'h00C, 32'hFFFF_FFFF);
    expect_read(12'h00C, 32'h0);
    repeat (2) @(negedge aclk);
    if (irq) begin
      errors++;
      $display("irq high after clearing");
    end

    // CLAMPED from the frame flags of a completed tile
    last_singular = 1'b0;
    last_clamped = 7'b101_0010;
    expect_read(12'h030, 32'h0000_A400);
    write(12'h010, 32'h8);
    done_toggle = 1'b1;
    repeat (4) @(negedge aclk);
    expect_read(12'h00C, 32'h9);
    if (!irq) begin
      errors++;
      $display("irq low with CLAMPED enabled");
    end
    write(12'h00C, 32'h8);
    expect_read(12'h00C, 32'h1);
    repeat (2) @(negedge aclk);
    if (irq) begin
      errors++;
      $display("irq high after clearing CLAMPED");
    end
    last_clamped = 7'd0;
    done_toggle = 1'b0;
    repeat (4) @(negedge aclk);
    expect_read(12'h00C, 32'h1);
    write(12'h00C, 32'hFFFF_FFFF);
    expect_read(12'h00C, 32'h0);

    // UNCONVERGED from the frame flags of a completed tile
    last_unconverged = 7'b011_0001;
    last_clamped = 7'b000_0100;
    expect_read(12'h030, 32'h0062_0800);
    write(12'h010, 32'hFFFF_FFFF);
    expect_read(12'h010, 32'h1F);
    write(12'h010, 32'h10);
    done_toggle = 1'b1;
    repeat (4) @(negedge aclk);
    expect_read(12'h00C, 32'h19);
    if (!irq) begin
      errors++;
      $display("irq low with UNCONVERGED enabled");
    end
    write(12'h00C, 32'h10, 4'b1110);
    expect_read(12'h00C, 32'h19);
    write(12'h00C, 32'h10);
    expect_read(12'h00C, 32'h09);
    repeat (2) @(negedge aclk);
    if (irq) begin
      errors++;
      $display("irq high after clearing UNCONVERGED");
    end
    last_clamped = 7'd0;
    last_unconverged = 7'd0;
    expect_read(12'h030, 32'h0);
    done_toggle = 1'b0;
    repeat (4) @(negedge aclk);
    expect_read(12'h00C, 32'h09);
    write(12'h00C, 32'hFFFF_FFFF);
    expect_read(12'h00C, 32'h0);
    last_unconverged = 7'b100_0000;
    done_toggle = 1'b1;
    repeat (4) @(negedge aclk);
    expect_read(12'h00C, 32'h11);
    expect_read(12'h030, 32'h0080_0000);
    if (!irq) begin
      errors++;
      $display("irq low with UNCONVERGED of frame 7 enabled");
    end
    last_unconverged = 7'd0;
    done_toggle = 1'b0;
    repeat (4) @(negedge aclk);
    expect_read(12'h00C, 32'h11);
    write(12'h00C, 32'hFFFF_FFFF);
    expect_read(12'h00C, 32'h0);
    write(12'h010, 32'h8);

    // the toggles are reset with the register file alone, so a change during a core reset is an event
    status_core_in_reset = 1'b1;
    error_toggle = 1'b0;
    repeat (4) @(negedge aclk);
    status_core_in_reset = 1'b0;
    repeat (4) @(negedge aclk);
    expect_read(12'h00C, 32'h2);
    write(12'h00C, 32'hFFFF_FFFF);
    expect_read(12'h00C, 32'h0);

    // port reset restores the control registers and clears the interrupt state
    done_toggle = 1'b1;
    repeat (4) @(negedge aclk);
    reset_port();
    expect_read(12'h00C, 32'h0);
    expect_read(12'h010, 32'h0);
    expect_read(12'h014, 32'h0010_0000);
    expect_read(12'h018, 32'h0);
    expect_read(12'h01C, 32'h1000_0000);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
