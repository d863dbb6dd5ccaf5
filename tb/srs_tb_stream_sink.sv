// Output stream checker with random tready backpressure
`timescale 1ns/1ps
module srs_tb_stream_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        monitor_enable,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast,
  input  logic        tuser
);
  import srs_tb_pkg::*;

  logic [65:0] expected [0:BEAT_CAPACITY-1];
  int unsigned index = 0;
  int unsigned limit = 0;
  int unsigned ready_percent = 100;
  int unsigned hold_index = '1;
  int unsigned random_state = 32'h8765_4321;
  longint unsigned cycle = 0;
  int unsigned accepted = 0;
  int unsigned tiles_done = 0;
  longint unsigned last_cycles [$];
  bit stalled = 1'b0;
  logic [65:0] stalled_beat = '0;

  initial begin
    tready = 1'b0;
  end

  task automatic load(input string path, input int unsigned count);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      bench_fail($sformatf("cannot open %s", path));
    end
    $fclose(file);
    for (int i = 0; i < BEAT_CAPACITY; i++) begin
      expected[i] = BEAT_SENTINEL;
    end
    $readmemh(path, expected);
    if (count == 0 || count >= BEAT_CAPACITY || expected[count - 1] === BEAT_SENTINEL || expected[count] !== BEAT_SENTINEL) begin
      bench_fail($sformatf("%s does not hold exactly %0d beats", path, count));
    end
  endtask

  function automatic string describe(int unsigned position, logic [65:0] beat, logic [65:0] reference);
    string text;
    int unsigned beat_in_tile;
    beat_in_tile = position % OUTPUT_BEATS;
    text = $sformatf("output beat %0d (tile %0d, row %0d, cells %0d..%0d): tlast %0b tuser %0b tdata 0x%016h, expected tlast %0b tuser %0b tdata 0x%016h",
                     position, position / OUTPUT_BEATS, beat_in_tile / 16, (beat_in_tile % 16) * 4, (beat_in_tile % 16) * 4 + 3,
                     beat[65], beat[64], beat[63:0], reference[65], reference[64], reference[63:0]);
    return text;
  endfunction

  // Checks on the values just before the rising edge, tready driven after it
  bit next_ready = 1'b0;

  // rst_n is sampled on clk, so the core is in reset from the second rising edge that sees it low
  int unsigned edges_in_reset = 0;
  always @(posedge clk) begin
    edges_in_reset = rst_n ? 0 : edges_in_reset + 1;
  end

  initial begin
    forever begin
      @(negedge clk);
      cycle = cycle + 1;

      // Output stops in reset
      if (monitor_enable && edges_in_reset >= 2 && tvalid) begin
        bench_fail($sformatf("m_axis_tvalid high %0d clk edges into the core reset", edges_in_reset));
      end

      // Stable while stalled
      if (!rst_n) begin
        stalled = 1'b0;
      end
      if (monitor_enable && stalled && (!tvalid || {tlast, tuser, tdata} !== stalled_beat)) begin
        bench_fail($sformatf("m_axis changed while tready was low: was tlast %0b tuser %0b tdata 0x%016h, now tvalid %0b tlast %0b tuser %0b tdata 0x%016h",
                             stalled_beat[65], stalled_beat[64], stalled_beat[63:0], tvalid, tlast, tuser, tdata));
      end

      // Compare
      if (monitor_enable && tvalid && tready) begin
        if (index >= limit) begin
          bench_fail($sformatf("unexpected output beat tlast %0b tuser %0b tdata 0x%016h (%0d beats expected so far)",
                               tlast, tuser, tdata, limit));
        end
        if ({tlast, tuser, tdata} !== expected[index]) begin
          bench_fail($sformatf("mismatch at %s", describe(index, {tlast, tuser, tdata}, expected[index])));
        end
        index = index + 1;
        accepted = accepted + 1;
        if (tlast) begin
          tiles_done = tiles_done + 1;
          last_cycles.push_back(cycle);
        end
      end

      stalled = rst_n && tvalid && !tready;
      stalled_beat = {tlast, tuser, tdata};
      next_ready = (next_random(random_state) % 100) < ready_percent && index != hold_index;

      @(posedge clk);
      #(DRIVE_DELAY_NS);
      tready = next_ready;
    end
  end

endmodule
