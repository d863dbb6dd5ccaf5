// IEEE 1149.1 test access port on jtag_tck with a 4-bit instruction register. Besides IDCODE and BYPASS it holds
// the MBIST control register, whose select and start bits go to the core as tck-domain levels, and it captures
// the MBIST status through a synchronizer. Every register, TDO included, changes on the rising edge. TDO
// leaves a flop that already holds the bit the standard's falling-edge stage would show in this cycle, and the
// chip retimes it on the falling edge of jtag_tck before any pad or other TAP.
module srs_tap (
  input  logic        jtag_tck,
  input  logic        jtag_rst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        mbist_select_tck,
  output logic        mbist_start_tck,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [23:0] mbist_fail_map
);

  localparam logic [31:0] IDCODE_VALUE = 32'h0575_3001;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_next;
  logic [31:0] dr_shift;
  logic [31:0] dr_next;
  logic        tdo_next;
  logic [5:0]  mbist_control;
  logic [25:0] mbist_status;

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_rst_n) begin
    if (!jtag_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_comb begin
    case (state)
      CAPTURE_IR: ir_next = 4'b0101;
      SHIFT_IR:   ir_next = {jtag_tdi, ir_shift[3:1]};
      default:    ir_next = ir_shift;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_rst_n) begin
    if (!jtag_rst_n) begin
      ir_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      ir_shift <= ir_next;
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // MBIST status from the core clock
  srs_synchronizer #(
    .WIDTH (26)
  ) u_status_sync (
    .clk      (jtag_tck),
    .rst_n    (jtag_rst_n),
    .data_in  ({mbist_fail_map, mbist_fail, mbist_done}),
    .data_out (mbist_status)
  );

  // Data registers share one shift register, and TDI enters at the length of the selected one.
  always_comb begin
    dr_next = dr_shift;
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_next = IDCODE_VALUE;
        IR_MBIST_CTRL:   dr_next = {26'd0, mbist_control};
        IR_MBIST_STATUS: dr_next = {6'd0, mbist_status};
        default:         dr_next = '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_next = {jtag_tdi, dr_shift[31:1]};
        IR_MBIST_CTRL:   dr_next = {26'd0, jtag_tdi, dr_shift[5:1]};
        IR_MBIST_STATUS: dr_next = {6'd0, jtag_tdi, dr_shift[25:1]};
        default:         dr_next = {31'd0, jtag_tdi};
      endcase
    end
  end

  always_ff @(posedge jtag_tck or negedge jtag_rst_n) begin
    if (!jtag_rst_n) begin
      dr_shift <= '0;
    end else begin
      dr_shift <= dr_next;
    end
  end

  // MBIST control
  always_ff @(posedge jtag_tck or negedge jtag_rst_n) begin
    if (!jtag_rst_n) begin
      mbist_control <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_control <= '0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      mbist_control <= dr_shift[5:0];
    end
  end

  assign mbist_select_tck = mbist_control[0];
  assign mbist_start_tck = mbist_control[1];

  // Test data out
  // The flop takes the bit of the state and shift registers that this edge loads, so its output matches a
  // falling-edge TDO one half period early and keeps the whole 25 ns port budget.
  always_comb begin
    case (state_next)
      SHIFT_IR: tdo_next = ir_next[0];
      SHIFT_DR: tdo_next = dr_next[0];
      default:  tdo_next = 1'b0;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_rst_n) begin
    if (!jtag_rst_n) begin
      jtag_tdo <= 1'b0;
    end else begin
      jtag_tdo <= tdo_next;
    end
  end

endmodule
