// All-bank refresh, precharge of all banks, and the recovery sequence after a
// core reset. A refresh holds back every ACT and column grant from the cycle it
// is due, issues PREab once every bank's PRE timing allows, then its REFab
// commands tRFCab apart, and releases the hold when the last tRFCab ends.
// Recovery waits tRFCab + tRP from the first enabled cycle and then runs a
// refresh of eight.
module grebe_channel_refresh
  import grebe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic        refresh_enable,
  input  logic [1:0]  refresh_burst,
  input  logic        refresh_request,
  input  logic        precharge_request,
  input  logic [15:0] t_refi,
  input  logic [8:0]  t_rfcab,
  input  logic [5:0]  t_rp,

  input  logic        precharge_all_ready,
  input  logic        grant_pending,

  output logic        issue,
  output logic [1:0]  issue_command,
  output logic        hold,
  output logic        refresh_running,
  output logic        recovery
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_RECOVERY_WAIT,
    STATE_DRAIN,
    STATE_PRECHARGE_WAIT,
    STATE_REFRESH_WAIT
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [9:0]  wait_count;
  logic [9:0]  wait_count_next;
  logic [3:0]  refreshes_left;
  logic [3:0]  refreshes_left_next;
  logic        refresh_due;
  logic        refresh_due_next;
  logic        precharge_due;
  logic        precharge_due_next;
  logic        recovery_next;
  logic        sequence_hold;
  logic        interval_done;
  logic [3:0]  burst_length;

  always_comb begin
    case (refresh_burst)
      BURST_SINGLE: burst_length = 4'd1;
      BURST_FOUR:   burst_length = 4'd4;
      default:      burst_length = 4'd8;
    endcase
  end

  // A timing register of 0 counts as 1, as in the bank timers.
  logic [15:0] refi_cycles;
  logic [8:0]  rfcab_cycles;
  logic [5:0]  rp_cycles;

  assign refi_cycles = t_refi == '0 ? 16'd1 : t_refi;
  assign rfcab_cycles = t_rfcab == '0 ? 9'd1 : t_rfcab;
  assign rp_cycles = t_rp == '0 ? 6'd1 : t_rp;

  // interval counter, tREFI times the burst length
  logic [15:0] interval_count;
  logic [2:0]  interval_index;
  logic        interval_running;

  // The counter holds while the scheduler is disabled and clears when
  // refresh is disabled.
  assign interval_running = enable && refresh_enable && !recovery;
  assign interval_done = interval_running && interval_count == '0
                         && interval_index == 3'(burst_length - 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || !refresh_enable) begin
      interval_count <= refi_cycles - 16'd1;
      interval_index <= '0;
    end else if (interval_running) begin
      if (interval_count == '0) begin
        interval_count <= refi_cycles - 16'd1;
        interval_index <= interval_done ? 3'd0 : interval_index + 3'd1;
      end else begin
        interval_count <= interval_count - 16'd1;
      end
    end
  end

  // command issue
  logic wait_over;
  logic slot_free;

  assign wait_over = wait_count == '0;
  assign slot_free = enable && !grant_pending;

  always_comb begin
    issue = 1'b0;
    issue_command = ROW_PREAB;
    if (slot_free && precharge_all_ready
        && (state == STATE_DRAIN || (state == STATE_RECOVERY_WAIT && wait_over))) begin
      issue = 1'b1;
    end
    if (slot_free && wait_over
        && (state == STATE_PRECHARGE_WAIT || (state == STATE_REFRESH_WAIT && refreshes_left != '0))) begin
      issue = 1'b1;
      issue_command = ROW_REFAB;
    end
  end

  // sequence
  always_comb begin
    state_next = state;
    wait_count_next = wait_over ? '0 : wait_count - 10'd1;
    refreshes_left_next = refreshes_left;
    refresh_due_next = refresh_due || interval_done || (refresh_request && !recovery);
    precharge_due_next = precharge_due || (precharge_request && !recovery);
    recovery_next = recovery;

    case (state)
      STATE_IDLE: begin
        if (enable && recovery) begin
          state_next = STATE_RECOVERY_WAIT;
          wait_count_next = 10'(rfcab_cycles) + 10'(rp_cycles) - 10'd1;
        end else if (enable && (refresh_due || precharge_due)) begin
          state_next = STATE_DRAIN;
        end
      end

      STATE_RECOVERY_WAIT: begin
        if (issue) begin
          refreshes_left_next = 4'd8;
          state_next = STATE_PRECHARGE_WAIT;
          wait_count_next = 10'(rp_cycles) - 10'd1;
        end
      end

      STATE_DRAIN: begin
        if (issue) begin
          precharge_due_next = 1'b0;
          if (refresh_due) begin
            refreshes_left_next = burst_length;
            refresh_due_next = interval_done;
            state_next = STATE_PRECHARGE_WAIT;
            wait_count_next = 10'(rp_cycles) - 10'd1;
          end else begin
            state_next = STATE_IDLE;
          end
        end
      end

      STATE_PRECHARGE_WAIT, STATE_REFRESH_WAIT: begin
        if (issue) begin
          refreshes_left_next = refreshes_left - 4'd1;
          state_next = STATE_REFRESH_WAIT;
          wait_count_next = 10'(rfcab_cycles) - 10'd1;
        end else if (state == STATE_REFRESH_WAIT && refreshes_left == '0
                     && wait_count <= 10'd1) begin
          // release the hold so that an ACT can be granted exactly tRFCab
          // after the last REFab
          state_next = STATE_IDLE;
          recovery_next = 1'b0;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      wait_count <= '0;
      refreshes_left <= '0;
      refresh_due <= 1'b0;
      precharge_due <= 1'b0;
      recovery <= 1'b1;
      sequence_hold <= 1'b1;
      refresh_running <= 1'b0;
    end else begin
      state <= state_next;
      wait_count <= wait_count_next;
      refreshes_left <= refreshes_left_next;
      refresh_due <= refresh_due_next;
      precharge_due <= precharge_due_next;
      recovery <= recovery_next;
      sequence_hold <= recovery_next || state_next != STATE_IDLE
                       || refresh_due_next || precharge_due_next;
      refresh_running <= refresh_due_next || state_next == STATE_PRECHARGE_WAIT
                         || state_next == STATE_REFRESH_WAIT;
    end
  end

  // Disabling the scheduler stops the grants in the cycle it is seen.
  assign hold = sequence_hold || !enable;

endmodule
