// Pixel input: takes AXI4-Stream beats into a one-entry holding register and checks the framing there.
// Headers go to the sequencer, pixel beats are written to the tile buffers, and a beat that breaks the
// framing abandons the tile and is offered again in the idle state on the next cycle (a frame-0 header
// then opens the next tile, anything else is dropped).
module srs_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_request,
  input  logic        mbist_select,
  input  logic        hold_off,

  // Bits 31:28 and 63:60 are ignored in pixel beats and headers alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic        header_valid,
  output logic [2:0]  header_index,
  output logic [7:0]  header_coarse_x,
  output logic [7:0]  header_coarse_y,
  output logic [15:0] header_tag,
  input  logic        header_ready,
  input  logic        tile_open,

  output logic        frame_loaded,
  output logic        tile_error,
  output logic        beat_dropped,

  output logic        wr_en,
  output logic [7:0]  wr_word,
  output logic [47:0] wr_data
);

  localparam logic [7:0] LAST_BEAT = 8'd191;

  logic        hold_valid;
  logic        hold_user;
  logic        hold_last;
  logic [27:0] hold_low;
  logic [27:0] hold_high;

  logic        in_frame;
  logic [2:0]  frame_index;
  logic [7:0]  beat_count;
  logic        last_beat;
  logic        accept_enable;

  logic        idle;
  logic        frame_0_header;
  logic        pixel_write;
  logic        header_accept;
  logic        hold_taken;
  logic        idle_after;

  // Held beat fields
  assign header_index = hold_low[18:16];
  assign header_coarse_x = hold_low[7:0];
  assign header_coarse_y = hold_low[15:8];
  assign header_tag = hold_high[15:0];

  // Framing decision
  assign idle = ~in_frame & (frame_index == 3'd0);
  assign frame_0_header = hold_user & (header_index == 3'd0);

  assign header_valid = hold_valid & ~in_frame & hold_user & (header_index == frame_index);
  assign header_accept = header_valid & header_ready;
  assign beat_dropped = hold_valid & idle & ~frame_0_header;
  assign pixel_write = hold_valid & in_frame & ~hold_user & (hold_last == last_beat);

  always_comb begin
    if (!hold_valid) begin
      tile_error = 1'b0;
    end else if (in_frame) begin
      tile_error = hold_user | (hold_last != last_beat);
    end else begin
      tile_error = (frame_index != 3'd0) & ~header_valid;
    end
  end

  // An offending beat stays in the holding register, so the idle state sees it again next cycle.
  assign hold_taken = header_accept | beat_dropped | pixel_write;

  // Ready
  // Between tiles the input stalls instead of parking the next frame-0 header, so the header is taken off
  // the stream only when the sequencer can start the tile. The tile time seen at the ports then starts
  // at the same cycle as the sequencer's own. The sequencer's tile_open follows an MBIST request a cycle
  // late, so the request closes the input at once, and no header is taken that the grant would then strand.
  assign idle_after = tile_error | (pixel_write & last_beat & (frame_index == 3'd7)) | (idle & ~header_accept);
  assign s_axis_tready = accept_enable & (~hold_valid | hold_taken) & (~idle_after | (tile_open & ~mbist_request));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= ~mbist_select & ~hold_off;
    end
  end

  // Holding register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_user <= 1'b0;
      hold_last <= 1'b0;
      hold_low <= '0;
      hold_high <= '0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      hold_valid <= 1'b1;
      hold_user <= s_axis_tuser;
      hold_last <= s_axis_tlast;
      hold_low <= s_axis_tdata[27:0];
      hold_high <= s_axis_tdata[59:32];
    end else if (hold_taken) begin
      hold_valid <= 1'b0;
    end
  end

  // Frame position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_index <= 3'd0;
      beat_count <= 8'd0;
      last_beat <= 1'b0;
    end else if (tile_error) begin
      in_frame <= 1'b0;
      frame_index <= 3'd0;
    end else if (header_accept) begin
      in_frame <= 1'b1;
      beat_count <= 8'd0;
      last_beat <= 1'b0;
    end else if (pixel_write) begin
      beat_count <= beat_count + 8'd1;
      last_beat <= (beat_count == LAST_BEAT - 8'd1);
      if (last_beat) begin
        in_frame <= 1'b0;
        frame_index <= frame_index + 3'd1;
      end
    end
  end

  // Buffer write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      frame_loaded <= 1'b0;
    end else begin
      wr_en <= pixel_write;
      frame_loaded <= pixel_write & last_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_word <= 8'd0;
      wr_data <= '0;
    end else if (pixel_write) begin
      wr_word <= beat_count;
      wr_data <= {hold_high[27:16], hold_high[11:0], hold_low[27:16], hold_low[11:0]};
    end
  end

endmodule
