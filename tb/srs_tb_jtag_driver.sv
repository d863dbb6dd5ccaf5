// JTAG host with the chip's falling-edge TDO retiming: TMS and TDI change just after the falling edge of tck
`timescale 1ns/1ps
module srs_tb_jtag_driver (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);
  import srs_tb_pkg::*;

  int unsigned activity = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // TDO is taken at the falling edge, as the chip's retiming flop takes it, and TMS and TDI change just after
  task automatic clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tdo_value = tdo;
    #(DRIVE_DELAY_NS);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    activity = activity + 1;
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic reset_by_tms();
    bit unused;
    repeat (5) clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
  endtask

  task automatic idle(input int cycles);
    bit unused;
    repeat (cycles) clock(1'b0, 1'b0, unused);
  endtask

  // Shift from Run-Test/Idle back to Run-Test/Idle; aborted stays 0 unless trst_n fell
  task automatic shift(input bit instruction, input logic [63:0] data_in, input int length,
                       output logic [63:0] data_out, output bit aborted);
    bit unused;
    bit tdo_value;

    data_out = '0;
    aborted = 1'b0;
    clock(1'b1, 1'b0, unused);
    if (instruction) begin
      clock(1'b1, 1'b0, unused);
    end
    clock(1'b0, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], tdo_value);
      data_out[i] = tdo_value;
      if (!trst_n) begin
        aborted = 1'b1;
        return;
      end
    end
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
  endtask

  // Request slot: 0 idle, 1 reset by TMS, 2 shift
  bit request = 1'b0;
  int request_kind;
  int request_cycles;
  bit request_instruction;
  logic [63:0] request_data;
  int request_length;
  logic [63:0] response_data;
  bit response_aborted;

  initial begin
    forever begin
      wait (request);
      case (request_kind)
        0: idle(request_cycles);
        1: reset_by_tms();
        default: shift(request_instruction, request_data, request_length, response_data, response_aborted);
      endcase
      request = 1'b0;
    end
  end

endmodule
