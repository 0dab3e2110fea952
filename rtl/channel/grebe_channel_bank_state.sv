// Open rows and command timing of the channel's 16 banks in four bank groups.
// Every counter is loaded from the registered grants of the previous cycle and
// every output is a flop, so the pickers start their cycle from registers.
// The pickers cover the cycle in which a grant is not yet visible here.
module grebe_channel_bank_state
  import grebe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // registered column grant, decoded
  input  logic                column_valid,
  input  logic                column_write,
  input  logic [3:0]          column_bank,

  // registered row grant, decoded
  input  logic                row_valid,
  input  logic [1:0]          row_command,
  input  logic [3:0]          row_bank,
  input  logic [ROW_BITS-1:0] row_address,

  // timing set
  input  logic [3:0]          t_ccd_s,
  input  logic [3:0]          t_ccd_l,
  input  logic [3:0]          t_rrd_s,
  input  logic [3:0]          t_rrd_l,
  input  logic [3:0]          t_rtp,
  input  logic [5:0]          t_faw,
  input  logic [5:0]          t_rcd,
  input  logic [5:0]          t_rp,
  input  logic [6:0]          t_ras,
  input  logic [6:0]          t_rc,
  input  logic [4:0]          t_wtr_s,
  input  logic [4:0]          t_wtr_l,
  input  logic [4:0]          t_rtw,
  input  logic [5:0]          t_wr,

  output logic [15:0]         bank_open,
  output logic [ROW_BITS-1:0] open_row [16],
  output logic [15:0]         column_bank_ready,
  output logic [15:0]         activate_ready,
  output logic [15:0]         precharge_ready,
  output logic                precharge_all_ready,
  output logic [15:0]         recent_column,
  output logic [3:0]          read_group_ready,
  output logic [3:0]          write_group_ready
);

  // decoded grants
  logic        activate;
  logic        precharge;
  logic        precharge_all;
  logic        read_command;
  logic        write_command;
  logic [15:0] row_bank_hot;
  logic [15:0] column_bank_hot;
  logic [3:0]  row_group_hot;
  logic [3:0]  column_group_hot;

  assign activate = row_valid && row_command == ROW_ACT;
  assign precharge = row_valid && row_command == ROW_PRE;
  assign precharge_all = row_valid && row_command == ROW_PREAB;
  assign read_command = column_valid && !column_write;
  assign write_command = column_valid && column_write;

  always_comb begin
    row_bank_hot = '0;
    column_bank_hot = '0;
    row_group_hot = '0;
    column_group_hot = '0;
    row_bank_hot[row_bank] = 1'b1;
    column_bank_hot[column_bank] = 1'b1;
    row_group_hot[row_bank[3:2]] = 1'b1;
    column_group_hot[column_bank[3:2]] = 1'b1;
  end

  // open rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_open <= '0;
    end else if (precharge_all) begin
      bank_open <= '0;
    end else if (activate) begin
      bank_open <= bank_open | row_bank_hot;
    end else if (precharge) begin
      bank_open <= bank_open & ~row_bank_hot;
    end
  end

  // row of each bank, written only by its ACT
  for (genvar bank = 0; bank < 16; bank++) begin : g_row
    logic                row_clk;
    logic [ROW_BITS-1:0] stored_row;

    grebe_clock_gate u_gate (
      .clk(clk),
      .enable(activate && row_bank_hot[bank]),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored_row <= row_address;
    end

    assign open_row[bank] = stored_row;
  end

  // bank timers
  logic [15:0] rcd_ready_next;
  logic [15:0] cycle_ready_next;
  logic [15:0] precharge_ready_next;

  // The RD or WR leaves in slot 1 and the PRE in slot 0 of a later cycle, so
  // the PRE waits one cycle more than tRTP or tWR. The timer already loads one
  // less than its spacing, so it takes tRTP + 1 and tWR + 1 here.
  logic [6:0] read_to_precharge;
  logic [6:0] write_to_precharge;
  logic [6:0] precharge_spacing [16];

  assign read_to_precharge = 7'(t_rtp) + 7'd1;
  assign write_to_precharge = 7'(t_wr) + 7'd1;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    grebe_channel_timer #(.WIDTH(6)) u_rcd (
      .clk(clk),
      .rst_n(rst_n),
      .load(activate && row_bank_hot[bank]),
      .spacing(t_rcd),
      .ready_next(rcd_ready_next[bank])
    );

    // ACT to ACT (tRC) and PRE to ACT (tRP), whichever ends later
    logic [6:0] cycle_spacing;

    assign cycle_spacing = activate ? t_rc : 7'(t_rp);

    grebe_channel_timer #(.WIDTH(7), .KEEP_LONGER(1'b1)) u_cycle (
      .clk(clk),
      .rst_n(rst_n),
      .load((row_valid && row_bank_hot[bank] && (activate || precharge)) || precharge_all),
      .spacing(cycle_spacing),
      .ready_next(cycle_ready_next[bank])
    );

    // ACT to PRE (tRAS), RD to PRE and WR to PRE. A column grant and an ACT
    // never name the same bank in one cycle, because the column picker needs
    // an open row and the row picker a precharged bank.
    always_comb begin
      precharge_spacing[bank] = t_ras;
      if (column_valid && column_bank_hot[bank]) begin
        precharge_spacing[bank] = column_write ? write_to_precharge : read_to_precharge;
      end
    end

    grebe_channel_timer #(.WIDTH(7), .KEEP_LONGER(1'b1)) u_precharge (
      .clk(clk),
      .rst_n(rst_n),
      .load((activate && row_bank_hot[bank]) || (column_valid && column_bank_hot[bank])),
      .spacing(precharge_spacing[bank]),
      .ready_next(precharge_ready_next[bank])
    );
  end

  // A bank that took a column command in the last RECENT_CYCLES cycles keeps
  // its row, so that the next line of the same ID, which becomes eligible
  // seven cycles after the last beat of its predecessor, still finds it open.
  localparam int RECENT_CYCLES = 8;

  for (genvar bank = 0; bank < 16; bank++) begin : g_recent
    logic [3:0] count;
    logic [3:0] count_next;

    assign count_next = (column_valid && column_bank_hot[bank]) ? 4'(RECENT_CYCLES)
                        : (count == '0) ? '0 : count - 4'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        recent_column[bank] <= 1'b0;
      end else begin
        count <= count_next;
        recent_column[bank] <= count_next != '0;
      end
    end
  end

  // bank group timers
  logic [3:0] ccd_long_ready_next;
  logic [3:0] wtr_long_ready_next;
  logic [3:0] rrd_long_ready_next;

  for (genvar group = 0; group < 4; group++) begin : g_group
    grebe_channel_timer #(.WIDTH(4)) u_ccd_long (
      .clk(clk),
      .rst_n(rst_n),
      .load(column_valid && column_group_hot[group]),
      .spacing(t_ccd_l),
      .ready_next(ccd_long_ready_next[group])
    );

    grebe_channel_timer #(.WIDTH(5)) u_wtr_long (
      .clk(clk),
      .rst_n(rst_n),
      .load(write_command && column_group_hot[group]),
      .spacing(t_wtr_l),
      .ready_next(wtr_long_ready_next[group])
    );

    grebe_channel_timer #(.WIDTH(4)) u_rrd_long (
      .clk(clk),
      .rst_n(rst_n),
      .load(activate && row_group_hot[group]),
      .spacing(t_rrd_l),
      .ready_next(rrd_long_ready_next[group])
    );
  end

  // channel timers
  logic ccd_short_ready_next;
  logic wtr_short_ready_next;
  logic rtw_ready_next;
  logic rrd_short_ready_next;

  grebe_channel_timer #(.WIDTH(4)) u_ccd_short (
    .clk(clk),
    .rst_n(rst_n),
    .load(column_valid),
    .spacing(t_ccd_s),
    .ready_next(ccd_short_ready_next)
  );

  grebe_channel_timer #(.WIDTH(5)) u_wtr_short (
    .clk(clk),
    .rst_n(rst_n),
    .load(write_command),
    .spacing(t_wtr_s),
    .ready_next(wtr_short_ready_next)
  );

  grebe_channel_timer #(.WIDTH(5)) u_rtw (
    .clk(clk),
    .rst_n(rst_n),
    .load(read_command),
    .spacing(t_rtw),
    .ready_next(rtw_ready_next)
  );

  grebe_channel_timer #(.WIDTH(4)) u_rrd_short (
    .clk(clk),
    .rst_n(rst_n),
    .load(activate),
    .spacing(t_rrd_s),
    .ready_next(rrd_short_ready_next)
  );

  // four-activate window, one timer per ACT of the last four
  logic [1:0] faw_slot;
  logic [1:0] faw_slot_next;
  logic [3:0] faw_ready_next;

  assign faw_slot_next = activate ? faw_slot + 2'd1 : faw_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      faw_slot <= '0;
    end else begin
      faw_slot <= faw_slot_next;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_faw
    grebe_channel_timer #(.WIDTH(6)) u_faw (
      .clk(clk),
      .rst_n(rst_n),
      .load(activate && faw_slot == 2'(slot)),
      .spacing(t_faw),
      .ready_next(faw_ready_next[slot])
    );
  end

  // registered ready flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_bank_ready <= '1;
      activate_ready <= '1;
      precharge_ready <= '1;
      precharge_all_ready <= 1'b1;
      read_group_ready <= '1;
      write_group_ready <= '1;
    end else begin
      column_bank_ready <= rcd_ready_next;
      precharge_ready <= precharge_ready_next;
      precharge_all_ready <= &precharge_ready_next;
      for (int bank = 0; bank < 16; bank++) begin
        activate_ready[bank] <= cycle_ready_next[bank] && rrd_long_ready_next[bank / 4]
                                && rrd_short_ready_next && faw_ready_next[faw_slot_next];
      end
      for (int group = 0; group < 4; group++) begin
        read_group_ready[group] <= ccd_long_ready_next[group] && ccd_short_ready_next
                                   && wtr_long_ready_next[group] && wtr_short_ready_next;
        write_group_ready[group] <= ccd_long_ready_next[group] && ccd_short_ready_next
                                    && rtw_ready_next;
      end
    end
  end

endmodule
