// March C- controller for the 24 macros on clk. The TAP's select is granted only while the core is idle
// between tiles, and the sequencer opens no tile while it is asked for. A start runs nine groups in turn (tile
// macros 0-3, 4-7 and 8-11, then the banks two at a time), each through the six March elements with
// backgrounds of all zeros and all ones. Every request leaves a flip-flop, the wrappers compare the read two
// cycles later, and their bist_fail bits collect into the fail map, which holds with done until the next start
// or until select falls.
module srs_mbist (
  input  logic        clk,
  // The assertions sample rst_n as well, which is harmless
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        mbist_select_tck,
  input  logic        mbist_start_tck,
  input  logic        core_idle,
  output logic        mbist_request,
  output logic        mbist_select,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [23:0] mbist_fail_map,
  output logic [23:0] bist_en,
  output logic [23:0] bist_men,
  output logic        bist_wen,
  output logic [7:0]  bist_addr,
  output logic        bist_background,
  output logic        bist_check,
  input  logic [23:0] bist_fail
);

  localparam logic [3:0] LAST_GROUP = 4'd8;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE,
    DONE
  } mbist_state_t;

  mbist_state_t state;
  logic [1:0]   control_sync;
  logic         start_sync;
  logic         start_previous;
  logic         start_armed;
  logic         start_accept;
  logic [3:0]   group;
  logic [2:0]   element;
  logic [7:0]   step;
  logic         second_operation;
  logic [1:0]   drain_count;
  logic [23:0]  group_mask;
  logic         issue;
  logic         issue_write;
  logic         issue_value;
  logic         issue_down;
  logic         element_end;
  logic         read_pending;
  logic         read_expected;
  logic         check_pending;
  logic         check_expected;
  logic         check_previous;
  logic [23:0]  fail_map_next;
  logic [23:0]  bist_access;
  logic         result_clear;
  logic [1:0]   done_delay;
  logic [1:0]   clear_delay;

  // Control from the TAP clock
  srs_synchronizer #(
    .WIDTH (2)
  ) u_control_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({mbist_start_tck, mbist_select_tck}),
    .data_out (control_sync)
  );

  assign mbist_request = control_sync[0];
  assign start_sync = control_sync[1];

  // Select grant
  // A tile in flight keeps its macros until it has left, so the grant waits for an idle core and then holds
  // until the TAP drops the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_select <= 1'b0;
    end else begin
      mbist_select <= mbist_request & (mbist_select | core_idle);
    end
  end

  // Start
  // A start that arrives before the grant waits for it, even one seen before select, since the control
  // synchronizer may deliver start a cycle ahead of select. A start during a run is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b0;
      start_armed <= 1'b0;
    end else begin
      start_previous <= start_sync;
      if (!start_sync || start_accept) begin
        start_armed <= 1'b0;
      end else if (start_sync && !start_previous && (state == IDLE || state == DONE)) begin
        start_armed <= 1'b1;
      end
    end
  end

  assign start_accept = start_armed & mbist_select & (state == IDLE || state == DONE);

  // Groups
  always_comb begin
    group_mask = '0;
    if (group < 4'd3) begin
      group_mask[4*group +: 4] = 4'hF;
    end else begin
      group_mask[12 + 2*(group - 4'd3) +: 2] = 2'b11;
    end
  end

  // March elements
  always_comb begin
    case (element)
      3'd0: begin
        issue_write = 1'b1;
        issue_value = 1'b0;
        issue_down = 1'b0;
      end
      3'd1: begin
        issue_write = second_operation;
        issue_value = second_operation;
        issue_down = 1'b0;
      end
      3'd2: begin
        issue_write = second_operation;
        issue_value = ~second_operation;
        issue_down = 1'b0;
      end
      3'd3: begin
        issue_write = second_operation;
        issue_value = second_operation;
        issue_down = 1'b1;
      end
      3'd4: begin
        issue_write = second_operation;
        issue_value = ~second_operation;
        issue_down = 1'b1;
      end
      default: begin
        issue_write = 1'b0;
        issue_value = 1'b0;
        issue_down = 1'b1;
      end
    endcase
  end

  assign issue = (state == MARCH);
  assign element_end = (step == 8'hFF) && (second_operation || element == 3'd0 || element == LAST_ELEMENT);

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= '0;
      element <= '0;
      step <= '0;
      second_operation <= 1'b0;
      drain_count <= '0;
    end else if (!mbist_select) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE, DONE: begin
          if (start_accept) begin
            state <= ENABLE;
            group <= '0;
          end
        end
        ENABLE: begin
          state <= MARCH;
          element <= '0;
          step <= '0;
          second_operation <= 1'b0;
        end
        MARCH: begin
          if (element == 3'd0 || element == LAST_ELEMENT || second_operation) begin
            step <= step + 8'd1;
            second_operation <= 1'b0;
          end else begin
            second_operation <= 1'b1;
          end
          if (element_end) begin
            if (element == LAST_ELEMENT) begin
              state <= DRAIN;
              drain_count <= '0;
            end else begin
              element <= element + 3'd1;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == DRAIN_CYCLES - 2'd1) begin
            state <= DISABLE;
          end
        end
        DISABLE: begin
          if (group == LAST_GROUP) begin
            state <= DONE;
          end else begin
            state <= ENABLE;
            group <= group + 4'd1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Request registers
  // Every BIST output is a flop, so the macro pins see the request one cycle after the sequencer issues it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= '0;
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_addr <= '0;
    end else begin
      bist_en <= (mbist_select && (state == ENABLE || state == MARCH || state == DRAIN)) ? group_mask : '0;
      bist_men <= (mbist_select && issue) ? group_mask : '0;
      bist_wen <= issue & issue_write;
      bist_addr <= issue_down ? ~step : step;
    end
  end

  // Compare alignment
  // The wrappers share one background line, used as write data and as expected read data. A read is
  // compared two cycles after its request, which in March C- always falls on a read or an idle cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_expected <= 1'b0;
      check_pending <= 1'b0;
      check_expected <= 1'b0;
      bist_check <= 1'b0;
      bist_background <= 1'b0;
      check_previous <= 1'b0;
    end else begin
      read_pending <= mbist_select & issue & ~issue_write;
      read_expected <= issue_value;
      check_pending <= read_pending;
      check_expected <= read_expected;
      bist_check <= check_pending;
      bist_background <= (issue && issue_write) ? issue_value : check_expected;
      check_previous <= bist_check;
    end
  end

  // Results
  // The TAP synchronizes the 26 status bits one by one, and the crossing lets their arrivals differ by up to
  // a clk period. Done therefore rises two cycles after fail and the map are final and falls two cycles
  // before they clear, so a capture that shows done also shows the run's final fail and map.
  assign fail_map_next = mbist_fail_map | (check_previous ? (bist_fail & bist_en) : 24'd0);
  assign result_clear = !mbist_select || start_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= '0;
      mbist_done <= 1'b0;
    end else begin
      if (result_clear) begin
        done_delay <= '0;
        mbist_done <= 1'b0;
      end else begin
        done_delay <= {done_delay[0], state == DISABLE && group == LAST_GROUP};
        if (done_delay[1]) begin
          mbist_done <= 1'b1;
        end
      end
    end
  end

  // Fail, the map and their clear delay have no reset, so that a core reset, which drops select, also clears
  // them two cycles after done. The reset's eight cycles clear them at power-up.
  always_ff @(posedge clk) begin
    clear_delay <= {clear_delay[0], result_clear};
    if (clear_delay[1]) begin
      mbist_fail <= 1'b0;
      mbist_fail_map <= '0;
    end else begin
      mbist_fail_map <= fail_map_next;
      if (state == DISABLE && group == LAST_GROUP) begin
        mbist_fail <= |fail_map_next;
      end
    end
  end

  // Fail and the map change only with done low in that cycle and the two before, and done is high only
  // after two cycles in which neither changed.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (mbist_fail != $past(mbist_fail) || mbist_fail_map != $past(mbist_fail_map))
    |-> !mbist_done && !$past(mbist_done) && !$past(mbist_done, 2));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mbist_done |-> mbist_fail == $past(mbist_fail) && mbist_fail == $past(mbist_fail, 2)
                   && mbist_fail_map == $past(mbist_fail_map) && mbist_fail_map == $past(mbist_fail_map, 2));

  // A write request never meets a compare on the shared background line.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bist_check && (|bist_men) && bist_wen));

  // Every macro is idle in the cycles either side of a change of its BIST_EN. The wrappers gate BIST_MEN
  // with mbist_select, so a request left over when select falls never reaches a macro.
  assign bist_access = bist_men & {24{mbist_select}};

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ((bist_en ^ $past(bist_en)) & (bist_access | $past(bist_access))) == '0);

endmodule
