// AXI4-Lite master and reset-quiet monitor for the register port
`timescale 1ns/1ps
module srs_tb_axil_master (
  input  logic        clk,
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        monitor_enable,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  import srs_tb_pkg::*;

  localparam int RESPONSE_TIMEOUT = 64;

  longint unsigned edge_count = 0;
  int unsigned activity = 0;
  int unsigned edges_since_release = 0;
  bit write_pending = 0;
  bit read_pending = 0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // Master valids drop as soon as the interface reset is asserted
  always @(negedge aresetn) begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
  end

  // We take the slave's outputs at the falling edge of clk just before each rising edge of aclk (aclk is clk
  // divided by two). The tasks wait on sampled, decide, and drive only after the edge, so the slave's own
  // update at the edge can never race with us, whatever order a simulator picks.
  event sampled;
  logic sampled_aresetn;
  int unsigned edges_in_reset = 0;
  logic sampled_awready;
  logic sampled_wready;
  logic sampled_bvalid;
  logic [1:0] sampled_bresp;
  logic sampled_arready;
  logic sampled_rvalid;
  logic [31:0] sampled_rdata;
  logic [1:0] sampled_rresp;

  always @(negedge clk) begin
    if (!aclk) begin
      edge_count = edge_count + 1;
      sampled_aresetn = aresetn;
      sampled_awready = awready;
      sampled_wready = wready;
      sampled_bvalid = bvalid;
      sampled_bresp = bresp;
      sampled_arready = arready;
      sampled_rvalid = rvalid;
      sampled_rdata = rdata;
      sampled_rresp = rresp;

      // Slave quiet in reset and while its synchronizer releases
      // aresetn is sampled on aclk, so the slave is in reset from the second rising edge that sees it low,
      // and this sample comes just before the third.
      edges_in_reset = aresetn ? 0 : edges_in_reset + 1;
      if (monitor_enable && (edges_in_reset >= 3 || (aresetn && edges_since_release < 2))) begin
        if (awready || wready || arready || bvalid || rvalid) begin
          bench_fail($sformatf("AXI4-Lite port active in reset: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b (%0d cycles after release, aresetn %0b)",
                               awready, wready, arready, bvalid, rvalid, edges_since_release, aresetn));
        end
      end
      if (monitor_enable && aresetn && edges_since_release >= 2) begin
        if (bvalid && !write_pending) begin
          bench_fail("bvalid without an outstanding write");
        end
        if (rvalid && !read_pending) begin
          bench_fail("rvalid without an outstanding read");
        end
      end
      if (!aresetn) begin
        edges_since_release = 0;
      end else if (edges_since_release < 1000) begin
        edges_since_release = edges_since_release + 1;
      end
      -> sampled;
    end
  end

  // Drive point, a fixed delay after the rising edge
  task automatic after_edge();
    @(posedge aclk);
    #(DRIVE_DELAY_NS);
  endtask

  // Request slots, one for each channel, so a read can meet a write. With check set the slot itself fails the
  // run on an aborted transfer or a wrong value, which keeps each call in a test sequence small.
  bit write_request = 1'b0;
  bit write_check;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_order;
  int write_gap;
  int write_bready_delay;
  bit write_completed;
  longint unsigned write_complete_edge;
  bit read_request = 1'b0;
  bit read_check;
  logic [11:0] read_address;
  int read_rready_delay;
  logic [31:0] read_expected;
  logic [31:0] read_mask;
  string read_what;
  logic [31:0] read_data;
  bit read_completed;
  longint unsigned read_accept_edge;
  int unsigned register_reads = 0;

  initial begin
    forever begin
      wait (write_request);
      after_edge();
      write(write_address, write_data, write_strobe, write_order, write_gap, write_bready_delay,
            write_completed, write_complete_edge);
      if (write_check && !write_completed) begin
        bench_fail($sformatf("write of %s aborted by axil_aresetn", register_name(write_address)));
      end
      write_request = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (read_request);
      after_edge();
      read(read_address, read_rready_delay, read_data, read_completed, read_accept_edge);
      if (read_check) begin
        if (!read_completed) begin
          bench_fail($sformatf("read of %s aborted by axil_aresetn", register_name(read_address)));
        end
        register_reads = register_reads + 1;
        compare_register(read_address, read_data, read_expected, read_mask, read_what);
      end
      read_request = 1'b0;
    end
  end

  // One write; order 0 presents AW and W together, 1 AW first, 2 W first
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, input int gap, input int bready_delay,
                       output bit completed, output longint unsigned complete_edge);
    bit address_done;
    bit data_done;
    bit next_awvalid;
    bit next_wvalid;
    bit next_bready;
    int waited;
    int stalled;

    completed = 1'b0;
    complete_edge = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    stalled = 0;
    write_pending = 1'b1;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = (order != 2) && aresetn;
    wvalid = (order != 1) && aresetn;
    bready = (bready_delay == 0);

    // Address and data phases
    while (!(address_done && data_done)) begin
      @(sampled);
      if (!sampled_aresetn) begin
        write_pending = 1'b0;
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        return;
      end
      next_awvalid = awvalid;
      next_wvalid = wvalid;
      if (awvalid && sampled_awready) begin
        address_done = 1'b1;
        next_awvalid = 1'b0;
        activity = activity + 1;
      end
      if (wvalid && sampled_wready) begin
        data_done = 1'b1;
        next_wvalid = 1'b0;
        activity = activity + 1;
      end
      if (address_done && data_done) begin
        complete_edge = edge_count;
      end
      if (order == 1 && address_done && !data_done && !wvalid) begin
        if (waited >= gap) begin
          next_wvalid = 1'b1;
        end
        waited = waited + 1;
      end
      if (order == 2 && data_done && !address_done && !awvalid) begin
        if (waited >= gap) begin
          next_awvalid = 1'b1;
        end
        waited = waited + 1;
      end
      if (sampled_bvalid) begin
        bench_fail($sformatf("bvalid before both AW and W were accepted (%s)", register_name(address)));
      end
      stalled = stalled + 1;
      if (stalled > RESPONSE_TIMEOUT + gap) begin
        bench_fail($sformatf("write to %s not accepted within %0d cycles (awready %0b wready %0b)",
                             register_name(address), stalled, sampled_awready, sampled_wready));
      end
      after_edge();
      awvalid = next_awvalid && aresetn;
      wvalid = next_wvalid && aresetn;
    end

    // Response, with no new write accepted meanwhile
    stalled = 0;
    waited = 0;
    forever begin
      @(sampled);
      if (!sampled_aresetn) begin
        write_pending = 1'b0;
        bready = 1'b0;
        return;
      end
      if (sampled_awready || sampled_wready) begin
        bench_fail($sformatf("awready or wready high while a write to %s waits for its response", register_name(address)));
      end
      next_bready = bready;
      if (sampled_bvalid && bready) begin
        if (sampled_bresp !== 2'b00) begin
          bench_fail($sformatf("write to %s answered with BRESP %0d", register_name(address), sampled_bresp));
        end
        activity = activity + 1;
        after_edge();
        bready = 1'b0;
        write_pending = 1'b0;
        completed = 1'b1;
        return;
      end
      if (sampled_bvalid) begin
        stalled = stalled + 1;
        if (stalled >= bready_delay) begin
          next_bready = 1'b1;
        end
      end else begin
        if (stalled > 0) begin
          bench_fail($sformatf("bvalid of the write to %s fell before bready", register_name(address)));
        end
        waited = waited + 1;
        if (waited > RESPONSE_TIMEOUT) begin
          bench_fail($sformatf("no write response from %s within %0d cycles", register_name(address), waited));
        end
      end
      after_edge();
      bready = next_bready;
    end
  endtask

  // One read; rready is held low for rready_delay cycles of rvalid
  task automatic read(input logic [11:0] address, input int rready_delay,
                      output logic [31:0] data, output bit completed, output longint unsigned accept_edge);
    bit address_done;
    bit next_arvalid;
    bit next_rready;
    int stalled;
    int waited;
    logic [31:0] held_data;

    completed = 1'b0;
    data = '0;
    accept_edge = 0;
    address_done = 1'b0;
    stalled = 0;
    waited = 0;
    held_data = '0;
    read_pending = 1'b1;
    araddr = address;
    arvalid = aresetn;
    rready = (rready_delay == 0);

    forever begin
      @(sampled);
      if (!sampled_aresetn) begin
        read_pending = 1'b0;
        arvalid = 1'b0;
        rready = 1'b0;
        return;
      end
      if (sampled_rvalid && !address_done) begin
        bench_fail($sformatf("rvalid before the read of %s was accepted", register_name(address)));
      end
      if (stalled > 0 && (!sampled_rvalid || sampled_rdata !== held_data)) begin
        bench_fail($sformatf("rvalid or RDATA of %s changed while waiting for rready", register_name(address)));
      end
      if (sampled_rvalid && rready) begin
        if (sampled_rresp !== 2'b00) begin
          bench_fail($sformatf("read of %s answered with RRESP %0d", register_name(address), sampled_rresp));
        end
        data = sampled_rdata;
        activity = activity + 1;
        after_edge();
        rready = 1'b0;
        read_pending = 1'b0;
        completed = 1'b1;
        return;
      end
      next_arvalid = arvalid;
      next_rready = rready;
      if (arvalid && sampled_arready) begin
        address_done = 1'b1;
        accept_edge = edge_count;
        next_arvalid = 1'b0;
        activity = activity + 1;
      end
      if (sampled_rvalid) begin
        held_data = sampled_rdata;
        stalled = stalled + 1;
        if (stalled >= rready_delay) begin
          next_rready = 1'b1;
        end
      end
      waited = waited + 1;
      if (waited > RESPONSE_TIMEOUT + rready_delay) begin
        bench_fail($sformatf("read of %s not answered within %0d cycles (arready %0b)", register_name(address), waited, sampled_arready));
      end
      after_edge();
      arvalid = next_arvalid && aresetn;
      rready = next_rready;
    end
  endtask

endmodule
