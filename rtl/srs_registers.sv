// AXI4-Lite register file on axil_aclk. Each channel takes one transfer at a time: a write commits once both
// its address and data are held, and a read answers one cycle after its address handshake. Core-domain status
// comes in on the synchronous clk and is sampled directly, and the done and error toggles raise IRQ_STATUS bits.
// Revision 3 adds the per-frame UNCONVERGED flags in LAST_FLAGS[23:16] and their interrupt, IRQ_STATUS[4].
module srs_registers #(
  parameter int LANES = 8
) (
  input  logic         axil_aclk,
  input  logic         axil_rst_n,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  output logic [31:0]  lambda,
  output logic [7:0]   threshold,
  output logic [31:0]  det_floor,

  input  logic         status_busy,
  input  logic         status_clearing,
  input  logic         status_mbist_active,
  input  logic         status_core_in_reset,
  input  logic [31:0]  tile_count,
  input  logic [31:0]  error_count,
  input  logic [31:0]  dropped_beats,
  input  logic [15:0]  last_tag,
  input  logic         last_singular,
  input  logic [7:1]   last_clamped,
  input  logic [7:1]   last_unconverged,
  input  logic [23:0]  last_iterations,
  input  logic [255:0] last_shifts,
  input  logic         done_toggle,
  input  logic         done_singular,
  input  logic         done_clamped,
  input  logic         done_unconverged,
  input  logic         error_toggle
);

  localparam logic [31:0] ID_VALUE = 32'h5753_5203;
  localparam logic [31:0] LAMBDA_RESET = 32'h0010_0000;
  localparam logic [31:0] DET_FLOOR_RESET = 32'h1000_0000;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] WORD_LAMBDA = 10'h005;
  localparam logic [9:0] WORD_THRESHOLD = 10'h006;
  localparam logic [9:0] WORD_DET_FLOOR = 10'h007;
  localparam logic [9:0] WORD_TILE_COUNT = 10'h008;
  localparam logic [9:0] WORD_ERROR_COUNT = 10'h009;
  localparam logic [9:0] WORD_DROPPED_BEATS = 10'h00A;
  localparam logic [9:0] WORD_LAST_TAG = 10'h00B;
  localparam logic [9:0] WORD_LAST_FLAGS = 10'h00C;
  localparam logic [9:0] WORD_LAST_ITERATIONS = 10'h00D;
  localparam logic [9:0] WORD_SHIFT_FIRST = 10'h010;

  logic        port_active;
  logic        address_held;
  logic [9:0]  write_word;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_commit;
  logic [31:0] strobe_mask;
  logic [31:0] lambda_written;
  logic [31:0] det_floor_written;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_status;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;
  logic        done_sampled;
  logic        done_previous;
  logic        error_sampled;
  logic        error_previous;
  logic        singular_sampled;
  logic        clamped_sampled;
  logic        unconverged_sampled;
  logic [1:0]  warmup;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic [3:0]  byte_offset_unused;

  // Port enable after reset
  always_ff @(posedge axil_aclk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      port_active <= 1'b0;
    end else begin
      port_active <= 1'b1;
    end
  end

  // Only aligned words are decoded
  assign byte_offset_unused = {s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // Write channel
  assign s_axil_awready = port_active & ~address_held & ~s_axil_bvalid;
  assign s_axil_wready = port_active & ~data_held & ~s_axil_bvalid;
  assign s_axil_bresp = 2'b00;
  assign write_commit = address_held & data_held;

  always_ff @(posedge axil_aclk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      address_held <= 1'b0;
      write_word <= '0;
      data_held <= 1'b0;
      write_data <= '0;
      write_strobe <= '0;
      s_axil_bvalid <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        address_held <= 1'b1;
        write_word <= s_axil_awaddr[11:2];
      end else if (write_commit) begin
        address_held <= 1'b0;
      end

      if (s_axil_wvalid && s_axil_wready) begin
        data_held <= 1'b1;
        write_data <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
      end else if (write_commit) begin
        data_held <= 1'b0;
      end

      if (write_commit) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // Byte strobes
  for (genvar b = 0; b < 4; b++) begin : g_strobe
    assign strobe_mask[8*b +: 8] = {8{write_strobe[b]}};
  end

  assign lambda_written = (lambda & ~strobe_mask) | (write_data & strobe_mask);
  assign det_floor_written = (det_floor & ~strobe_mask) | (write_data & strobe_mask);

  // Control registers
  always_ff @(posedge axil_aclk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      irq_enable <= '0;
      lambda <= LAMBDA_RESET;
      threshold <= '0;
      det_floor <= DET_FLOOR_RESET;
    end else if (write_commit) begin
      if (write_word == WORD_IRQ_ENABLE && write_strobe[0]) begin
        irq_enable <= write_data[4:0];
      end
      if (write_word == WORD_LAMBDA) begin
        lambda <= (lambda_written == 32'd0) ? 32'd1 : lambda_written;
      end
      if (write_word == WORD_THRESHOLD && write_strobe[0]) begin
        threshold <= write_data[7:0];
      end
      if (write_word == WORD_DET_FLOOR) begin
        det_floor <= det_floor_written;
      end
    end
  end

  // Core events
  // The toggles and flags leave clk flip-flops and are timed as synchronous paths into this domain.
  always_ff @(posedge axil_aclk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      done_sampled <= 1'b0;
      done_previous <= 1'b0;
      error_sampled <= 1'b0;
      error_previous <= 1'b0;
      singular_sampled <= 1'b0;
      clamped_sampled <= 1'b0;
      unconverged_sampled <= 1'b0;
      warmup <= '0;
    end else begin
      done_sampled <= done_toggle;
      done_previous <= done_sampled;
      error_sampled <= error_toggle;
      error_previous <= error_sampled;
      singular_sampled <= done_singular;
      clamped_sampled <= done_clamped;
      unconverged_sampled <= done_unconverged;
      warmup <= {warmup[0], 1'b1};
    end
  end

  // Events count once both samples are valid after the register reset, which also clears the toggles.
  always_comb begin
    irq_set = '0;
    if (warmup[1]) begin
      irq_set[0] = done_sampled ^ done_previous;
      irq_set[1] = error_sampled ^ error_previous;
      irq_set[2] = (done_sampled ^ done_previous) & singular_sampled;
      irq_set[3] = (done_sampled ^ done_previous) & clamped_sampled;
      irq_set[4] = (done_sampled ^ done_previous) & unconverged_sampled;
    end
  end

  assign irq_clear = (write_commit && write_word == WORD_IRQ_STATUS && write_strobe[0]) ? write_data[4:0] : 5'b00000;

  // Interrupt status and line
  always_ff @(posedge axil_aclk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Read channel
  assign s_axil_arready = port_active & ~s_axil_rvalid;
  assign s_axil_rresp = 2'b00;
  assign read_word = s_axil_araddr[11:2];

  always_comb begin
    read_value = '0;
    if (read_word >= WORD_SHIFT_FIRST && read_word < WORD_SHIFT_FIRST + 10'd8) begin
      read_value = last_shifts[32*read_word[2:0] +: 32];
    end else begin
      case (read_word)
        WORD_ID: read_value = ID_VALUE;
        WORD_CONFIG: read_value = 32'(LANES);
        WORD_STATUS: read_value = {28'd0, status_core_in_reset, status_mbist_active, status_clearing, status_busy};
        WORD_IRQ_STATUS: read_value = {27'd0, irq_status};
        WORD_IRQ_ENABLE: read_value = {27'd0, irq_enable};
        WORD_LAMBDA: read_value = lambda;
        WORD_THRESHOLD: read_value = {24'd0, threshold};
        WORD_DET_FLOOR: read_value = det_floor;
        WORD_TILE_COUNT: read_value = tile_count;
        WORD_ERROR_COUNT: read_value = error_count;
        WORD_DROPPED_BEATS: read_value = dropped_beats;
        WORD_LAST_TAG: read_value = {16'd0, last_tag};
        WORD_LAST_FLAGS: read_value = {8'd0, last_unconverged, 1'b0, last_clamped, 1'b0, 7'd0, last_singular};
        WORD_LAST_ITERATIONS: read_value = {8'd0, last_iterations};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge axil_aclk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rdata <= read_value;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
