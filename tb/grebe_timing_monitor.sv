// GDDR7 command timing and bank-state monitor for one channel of the PHY port.
// Every command is placed on the command clock (row commands at 2t, column commands
// at 2t+1 of core cycle t) and every spacing is held to twice its register value.
// The device state is never reset, because a core reset leaves the device as it was.
module grebe_timing_monitor
  import grebe_ref_pkg::*;
(
  input  logic          clk,
  input  longint        cycle,
  input  int            channel,
  input  logic          core_quiet,
  input  logic          armed,
  input  logic          core_reset_taken,
  input  logic          core_release,
  input  timing_t       timing,
  input  logic          refresh_checked,
  input  logic [1:0]    refresh_burst,
  input  logic          refresh_restart,
  input  logic          row_valid,
  input  logic [1:0]    row_cmd,
  input  logic [3:0]    row_bank,
  input  logic [15:0]   row_addr,
  input  logic          col_valid,
  input  logic          col_write,
  input  logic [3:0]    col_bank,
  input  logic [5:0]    col_addr,
  output logic          recovery_done,
  output longint        column_count,
  output longint        refresh_count,
  output longint        regular_bursts,
  output longint        preab_count,
  output longint        last_command_cycle,
  output longint        last_refresh_cycle
);

  localparam longint NEVER = -64'sd1_000_000;

  // bank and bank-group history, in command clocks
  longint act_time [BANKS];
  longint pre_time [BANKS];
  longint read_time [BANKS];
  longint write_time [BANKS];
  logic   bank_open [BANKS];
  logic   [15:0] open_row [BANKS];
  longint group_act_time [BANK_GROUPS];
  longint group_column_time [BANK_GROUPS];
  longint group_write_time [BANK_GROUPS];
  longint last_read_time;
  longint act_history [$];
  longint refab_time;
  longint last_precharge_time;

  // refresh grouping
  logic   since_preab;
  int     group_refreshes;
  int     group_expected;
  longint refresh_deadline;

  // recovery after a core reset
  logic   recovery_pending;
  int     recovery_refreshes;
  longint release_cycle;
  longint recovery_end;

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      act_time[b] = NEVER;
      pre_time[b] = NEVER;
      read_time[b] = NEVER;
      write_time[b] = NEVER;
      bank_open[b] = 1'b0;
      open_row[b] = '0;
    end
    for (int g = 0; g < BANK_GROUPS; g++) begin
      group_act_time[g] = NEVER;
      group_column_time[g] = NEVER;
      group_write_time[g] = NEVER;
    end
    last_read_time = NEVER;
    refab_time = NEVER;
    last_precharge_time = NEVER;
    since_preab = 1'b0;
    group_refreshes = 0;
    group_expected = 1;
    refresh_deadline = 0;
    recovery_pending = 1'b1;
    recovery_refreshes = 0;
    release_cycle = 0;
    recovery_end = 0;
    recovery_done = 1'b0;
    column_count = 0;
    refresh_count = 0;
    regular_bursts = 0;
    preab_count = 0;
    last_command_cycle = NEVER;
    last_refresh_cycle = NEVER;
  end

  function automatic void fail(string message);
    report_failure($sformatf("timing monitor, channel %0d", channel), cycle, message);
  endfunction

  // A register value of 0 acts as 1.
  function automatic int acting(logic [15:0] value);
    return value == 16'd0 ? 1 : int'(value);
  endfunction

  // Names are formatted only on a failure, since this runs several times a command.
  function automatic void spacing(string name, int bank, longint earlier, longint later,
                                  int minimum);
    if (minimum < 1) minimum = 1;
    if (later - earlier < 2 * longint'(minimum)) begin
      fail($sformatf("%s%s: %0d command clocks, at least %0d needed", name,
                     bank < 0 ? "" : $sformatf(", bank %0d", bank), later - earlier, 2 * minimum));
    end
  endfunction

  // The burst length is the one programmed when the burst's PREab went out.
  function automatic void close_refresh_group();
    if (group_refreshes > 0 && group_refreshes != group_expected) begin
      fail($sformatf("refresh burst of %0d REFab, %0d expected", group_refreshes,
                     group_expected));
    end
    group_refreshes = 0;
  endfunction

  function automatic longint deadline_from(longint start, int margin);
    return start + longint'(burst_length(refresh_burst)) * longint'(timing.t_refi)
           + longint'(refresh_wait_cycles(timing)) + longint'(timing.t_rp) + longint'(margin);
  endfunction

  // row command in slot 0
  function automatic void row_command(longint now);
    int bank;
    int group;
    bank = int'(row_bank);
    group = bank / 4;
    spacing("tRFCab after REFab", -1, refab_time, now, int'(timing.t_rfcab));
    if (recovery_pending && (row_cmd == CMD_ACT || row_cmd == CMD_PRE)) begin
      fail($sformatf("%s before the recovery refresh finished",
                     row_cmd == CMD_ACT ? "ACT" : "PRE"));
    end
    if (row_cmd != CMD_ACT && row_addr != 16'd0) begin
      fail($sformatf("row address 0x%h on a command other than ACT", row_addr));
    end
    if ((row_cmd == CMD_PREAB || row_cmd == CMD_REFAB) && row_bank != 4'd0) begin
      fail($sformatf("bank %0d on an all-bank command", row_bank));
    end
    if (row_cmd != CMD_REFAB) begin
      close_refresh_group();
    end
    case (row_cmd)
      CMD_ACT: begin
        if (bank_open[bank]) begin
          fail($sformatf("ACT to bank %0d, whose row 0x%h is open", bank, open_row[bank]));
        end
        spacing("tRP", bank, pre_time[bank], now, int'(timing.t_rp));
        spacing("tRC", bank, act_time[bank], now, int'(timing.t_rc));
        for (int g = 0; g < BANK_GROUPS; g++) begin
          if (g == group) begin
            spacing("tRRD_L", -1, group_act_time[g], now, int'(timing.t_rrd_l));
          end else begin
            spacing("tRRD_S", -1, group_act_time[g], now, int'(timing.t_rrd_s));
          end
        end
        if (act_history.size() == 4) begin
          spacing("tFAW", -1, act_history[0], now, int'(timing.t_faw));
          void'(act_history.pop_front());
        end
        act_history.push_back(now);
        act_time[bank] = now;
        group_act_time[group] = now;
        bank_open[bank] = 1'b1;
        open_row[bank] = row_addr;
        since_preab = 1'b0;
      end
      CMD_PRE: begin
        // An entry wants a PRE only while its bank holds another row.
        if (bank_open[bank]) begin
          spacing("tRAS", bank, act_time[bank], now, int'(timing.t_ras));
        end else begin
          fail($sformatf("PRE to bank %0d, which holds no open row", bank));
        end
        spacing("tRTP", bank, read_time[bank], now, int'(timing.t_rtp));
        spacing("tWR", bank, write_time[bank], now, int'(timing.t_wr));
        bank_open[bank] = 1'b0;
        pre_time[bank] = now;
        last_precharge_time = now;
      end
      CMD_PREAB: begin
        if (recovery_pending) begin
          if (recovery_refreshes != 0) begin
            fail("PREab inside the recovery refresh burst");
          end
          if (cycle < release_cycle + longint'(acting(timing.t_rfcab) + acting(timing.t_rp))) begin
            fail($sformatf("recovery PREab %0d cycles after the reset ended, tRFCab + tRP = %0d",
                           cycle - release_cycle, acting(timing.t_rfcab) + acting(timing.t_rp)));
          end
        end
        for (int b = 0; b < BANKS; b++) begin
          if (bank_open[b]) begin
            spacing("tRAS before PREab", b, act_time[b], now,
                    int'(timing.t_ras));
          end
          spacing("tRTP before PREab", b, read_time[b], now,
                  int'(timing.t_rtp));
          spacing("tWR before PREab", b, write_time[b], now,
                  int'(timing.t_wr));
          bank_open[b] = 1'b0;
          pre_time[b] = now;
        end
        last_precharge_time = now;
        preab_count++;
        since_preab = 1'b1;
        group_expected = recovery_pending ? RECOVERY_REFRESHES : burst_length(refresh_burst);
      end
      CMD_REFAB: begin
        if (!since_preab) begin
          fail("REFab without PREab before it");
        end
        for (int b = 0; b < BANKS; b++) begin
          if (bank_open[b]) begin
            fail($sformatf("REFab with bank %0d open", b));
          end
        end
        spacing("tRP before REFab", -1, last_precharge_time, now, int'(timing.t_rp));
        group_refreshes++;
        refresh_count++;
        refab_time = now;
        last_refresh_cycle = cycle;
        if (recovery_pending) begin
          recovery_refreshes++;
          if (recovery_refreshes == RECOVERY_REFRESHES) begin
            recovery_pending = 1'b0;
            recovery_end = cycle + longint'(timing.t_rfcab) - RECOVERY_END_SLACK;
            // The interval counter starts when recovery ends, tRFCab after its last REFab.
            refresh_deadline = deadline_from(cycle + longint'(timing.t_rfcab), 64);
          end
        end else if (group_refreshes == 1) begin
          regular_bursts++;
          refresh_deadline = deadline_from(cycle, 8);
        end
      end
      default: ;
    endcase
  endfunction

  // column command in slot 1
  function automatic void column_command(longint now);
    int bank;
    int group;
    bank = int'(col_bank);
    group = bank / 4;
    close_refresh_group();
    since_preab = 1'b0;
    if (recovery_pending) begin
      fail("column command before the recovery refresh finished");
    end
    if (!bank_open[bank]) begin
      fail($sformatf("%s to closed bank %0d", col_write ? "WR" : "RD", bank));
    end
    spacing("tRFCab after REFab", -1, refab_time, now, int'(timing.t_rfcab));
    spacing("tRCD", bank, act_time[bank], now, int'(timing.t_rcd));
    for (int g = 0; g < BANK_GROUPS; g++) begin
      if (g == group) begin
        spacing("tCCD_L", -1, group_column_time[g], now, int'(timing.t_ccd_l));
      end else begin
        spacing("tCCD_S", -1, group_column_time[g], now, int'(timing.t_ccd_s));
      end
    end
    if (col_write) begin
      spacing("tRTW", -1, last_read_time, now, int'(timing.t_rtw));
      write_time[bank] = now;
      group_write_time[group] = now;
    end else begin
      for (int g = 0; g < BANK_GROUPS; g++) begin
        if (g == group) begin
          spacing("tWTR_L", -1, group_write_time[g], now, int'(timing.t_wtr_l));
        end else begin
          spacing("tWTR_S", -1, group_write_time[g], now, int'(timing.t_wtr_s));
        end
      end
      read_time[bank] = now;
      last_read_time = now;
    end
    group_column_time[group] = now;
    column_count++;
  endfunction

  always @(posedge clk) begin
    if (armed) check_cycle();
  end

  // one cycle of checks
  task automatic check_cycle();
    if (core_reset_taken) begin
      recovery_pending = 1'b1;
      recovery_refreshes = 0;
    end
    if (core_release) begin
      release_cycle = cycle;
    end

    // idle fields read 0
    if (!row_valid && (row_cmd !== 2'd0 || row_bank !== 4'd0 || row_addr !== 16'd0)) begin
      fail("row command fields not 0 while phy_row_valid is low");
    end
    if (!col_valid && (col_write !== 1'b0 || col_bank !== 4'd0 || col_addr !== 6'd0)) begin
      fail("column command fields not 0 while phy_col_valid is low");
    end

    if ((row_valid || col_valid) && core_quiet) begin
      fail("command on the PHY port while the core is in reset");
    end

    // slot 0 and slot 1 of one cycle on different banks
    if (row_valid === 1'b1 && col_valid === 1'b1) begin
      if (row_cmd == CMD_PREAB || row_cmd == CMD_REFAB) begin
        fail($sformatf("%s and %s to bank %0d in one cycle", row_cmd == CMD_PREAB ? "PREab" : "REFab",
                       col_write ? "WR" : "RD", col_bank));
      end else if (row_bank == col_bank) begin
        fail($sformatf("%s and %s to bank %0d in one cycle", row_cmd == CMD_ACT ? "ACT" : "PRE",
                       col_write ? "WR" : "RD", col_bank));
      end
    end
    if (row_valid === 1'b1) begin
      row_command(2 * cycle);
      last_command_cycle = cycle;
    end
    if (col_valid === 1'b1) begin
      column_command(2 * cycle + 1);
      last_command_cycle = cycle;
    end

    // refresh interval bound
    if (refresh_restart) begin
      refresh_deadline = deadline_from(cycle, 64);
    end
    if (refresh_checked && !recovery_pending && cycle > refresh_deadline) begin
      fail($sformatf("no refresh within %0d x tREFI of the last one", burst_length(refresh_burst)));
      refresh_deadline = deadline_from(cycle, 8);
    end
    recovery_done <= !recovery_pending && cycle >= recovery_end;
  endtask

endmodule
