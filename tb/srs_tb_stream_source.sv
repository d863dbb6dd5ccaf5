// Pixel stream source with random tvalid gaps
`timescale 1ns/1ps
module srs_tb_stream_source (
  input  logic        clk,
  output logic [63:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic        tuser
);
  import srs_tb_pkg::*;

  logic [65:0] beats [0:BEAT_CAPACITY-1];
  int unsigned index = 0;
  int unsigned limit = 0;
  int unsigned valid_percent = 100;
  int unsigned random_state = 32'h1234_5678;
  longint unsigned cycle = 0;
  int unsigned accepted = 0;
  longint unsigned header_cycles [$];

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tuser = 1'b0;
  end

  // Fill with a sentinel first so that a short file is noticed
  task automatic load(input string path, input int unsigned count);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      bench_fail($sformatf("cannot open %s", path));
    end
    $fclose(file);
    for (int i = 0; i < BEAT_CAPACITY; i++) begin
      beats[i] = BEAT_SENTINEL;
    end
    $readmemh(path, beats);
    if (count == 0 || count >= BEAT_CAPACITY || beats[count - 1] === BEAT_SENTINEL || beats[count] !== BEAT_SENTINEL) begin
      bench_fail($sformatf("%s does not hold exactly %0d beats", path, count));
    end
  endtask

  // Handshake taken from the values just before the rising edge, new beat driven after it
  logic [65:0] next_beat = '0;
  bit next_valid = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      cycle = cycle + 1;
      next_valid = tvalid;
      next_beat = {tlast, tuser, tdata};
      if (tvalid && tready) begin
        if (tuser && tdata[18:16] == 3'd0) begin
          header_cycles.push_back(cycle);
        end
        accepted = accepted + 1;
        index = index + 1;
      end
      if (!tvalid || tready) begin
        next_valid = 1'b0;
        if (index < limit && (next_random(random_state) % 100) < valid_percent) begin
          next_beat = beats[index];
          next_valid = 1'b1;
        end
      end

      @(posedge clk);
      #(DRIVE_DELAY_NS);
      {tlast, tuser, tdata} = next_beat;
      tvalid = next_valid;
    end
  end

endmodule
