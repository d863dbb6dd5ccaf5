// Register map, stream sizes and failure reporting for the testbench
`timescale 1ns/1ps
package srs_tb_pkg;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_LAMBDA = 12'h014;
  localparam logic [11:0] REG_THRESHOLD = 12'h018;
  localparam logic [11:0] REG_DET_FLOOR = 12'h01C;
  localparam logic [11:0] REG_TILE_COUNT = 12'h020;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h024;
  localparam logic [11:0] REG_DROPPED_BEATS = 12'h028;
  localparam logic [11:0] REG_LAST_TAG = 12'h02C;
  localparam logic [11:0] REG_LAST_FLAGS = 12'h030;
  localparam logic [11:0] REG_LAST_ITERATIONS = 12'h034;
  localparam logic [11:0] REG_SHIFT_0 = 12'h040;

  // Reset values
  localparam logic [31:0] ID_VALUE = 32'h5753_5203;
  localparam logic [31:0] LANES_VALUE = 32'd8;
  localparam logic [31:0] LAMBDA_RESET = 32'h0010_0000;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0000;
  localparam logic [31:0] DET_FLOOR_RESET = 32'h1000_0000;

  // Interrupt bits
  localparam logic [31:0] IRQ_TILE_DONE = 32'h1;
  localparam logic [31:0] IRQ_TILE_ERROR = 32'h2;
  localparam logic [31:0] IRQ_SINGULAR = 32'h4;
  localparam logic [31:0] IRQ_CLAMPED = 32'h8;
  localparam logic [31:0] IRQ_UNCONVERGED = 32'h10;
  localparam logic [31:0] IRQ_ALL = 32'h1F;

  // LAST_FLAGS fields
  localparam logic [31:0] FLAGS_SINGULAR = 32'h0000_0001;
  localparam logic [31:0] FLAGS_CLAMPED = 32'h0000_FF00;
  localparam logic [31:0] FLAGS_UNCONVERGED = 32'h00FF_0000;
  localparam logic [31:0] FLAGS_FRAME_0_UNCONVERGED = 32'h0001_0000;

  // STATUS bits
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_CLEARING = 32'h2;
  localparam logic [31:0] STATUS_MBIST_ACTIVE = 32'h4;
  localparam logic [31:0] STATUS_CORE_IN_RESET = 32'h8;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h0575_3001;

  // Stream and vector sizes
  localparam int FRAME_BEATS = 193;
  localparam int TILE_BEATS = 8 * FRAME_BEATS;
  localparam int OUTPUT_BEATS = 768;
  localparam int RESULT_WORDS = 11;
  localparam int BEAT_CAPACITY = 65536;
  localparam int RESULT_CAPACITY = 8192;
  localparam logic [65:0] BEAT_SENTINEL = {66{1'b1}};

  // Delay of every testbench drive after its clock edge
  localparam real DRIVE_DELAY_NS = 1.0;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int JTAG_RESET_CYCLES = 2;
  localparam int SWEEP_CYCLES = 256;

  function automatic void bench_fail(string message);
    /*verilator no_inline_task*/
    $display("BENCH FAIL at %0t ps: %s", $time, message);
    $fatal(1, "testbench stopped at the first mismatch");
  endfunction

  function automatic string register_name(logic [11:0] address);
    /*verilator no_inline_task*/
    case (address)
      REG_ID: return "ID";
      REG_CONFIG: return "CONFIG";
      REG_STATUS: return "STATUS";
      REG_IRQ_STATUS: return "IRQ_STATUS";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_LAMBDA: return "LAMBDA";
      REG_THRESHOLD: return "THRESHOLD";
      REG_DET_FLOOR: return "DET_FLOOR";
      REG_TILE_COUNT: return "TILE_COUNT";
      REG_ERROR_COUNT: return "ERROR_COUNT";
      REG_DROPPED_BEATS: return "DROPPED_BEATS";
      REG_LAST_TAG: return "LAST_TAG";
      REG_LAST_FLAGS: return "LAST_FLAGS";
      REG_LAST_ITERATIONS: return "LAST_ITERATIONS";
      default: begin
        if (address >= REG_SHIFT_0 && address < REG_SHIFT_0 + 12'h20 && address[1:0] == 2'b00) begin
          return $sformatf("SHIFT_%0d", (address - REG_SHIFT_0) >> 2);
        end
        return $sformatf("0x%03h", address);
      end
    endcase
  endfunction

  // Masked compare of a register read
  function automatic void compare_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] expected,
                                           input logic [31:0] mask, input string what);
    /*verilator no_inline_task*/
    if ((value & mask) !== (expected & mask)) begin
      bench_fail($sformatf("%s: %s read 0x%08h, expected 0x%08h (mask 0x%08h)", what, register_name(address), value, expected, mask));
    end
  endfunction

  // xorshift32, so every simulator draws the same sequence
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
