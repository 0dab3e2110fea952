// Column picker: one RD or WR a cycle, to the highest-ranked ready entry.
// Every term of the ready vector comes from a flop: entry state, the
// registered bank flags and the registered grants of the previous cycle,
// whose bank and bank group are masked because the bank state has not yet
// seen them. The ready vector then goes to every row of the priority matrix,
// and the one-hot grant is registered.
module grebe_channel_column_picker #(
  parameter int ENTRIES = 64
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [ENTRIES-1:0] entry_valid,
  input  logic [ENTRIES-1:0] entry_eligible,
  input  logic [ENTRIES-1:0] entry_hit,
  input  logic [ENTRIES-1:0] entry_write,
  input  logic [ENTRIES-1:0] entry_prefetch,
  input  logic [ENTRIES-1:0] entry_started,
  input  logic [ENTRIES-1:0] entry_timed_out,
  input  logic [ENTRIES-1:0] entry_spent,
  input  logic [ENTRIES-1:0] entry_blocked,
  input  logic [3:0]         entry_bank [ENTRIES],
  input  logic [ENTRIES-1:0] ahead [ENTRIES],

  input  logic               write_mode,
  input  logic               draining,
  input  logic               hold,

  // registered bank flags
  input  logic [15:0]        column_bank_ready,
  input  logic [3:0]         read_group_ready,
  input  logic [3:0]         write_group_ready,

  // registered grants of the previous cycle
  input  logic               column_valid,
  input  logic               column_write,
  input  logic [1:0]         column_bank_group,
  input  logic               row_names_bank,
  input  logic               row_all_banks,
  input  logic [3:0]         row_bank,

  input  logic [3:0]         t_ccd_s,
  input  logic [4:0]         t_wtr_s,
  input  logic [4:0]         t_rtw,

  output logic [ENTRIES-1:0] grant,
  output logic               demand_was_ready,

  // eligible demand hits that are not blocked, for the batches
  output logic               read_hit_ready,
  output logic               write_hit_ready
);

  // The channel-wide spacings start one cycle late too, and no mask covers
  // them, so the cycle after a column grant is closed to the commands they
  // govern when they are longer than one cycle.
  logic lag_any;
  logic lag_read;
  logic lag_write;

  assign lag_any = column_valid && t_ccd_s > 4'd1;
  assign lag_read = column_valid && column_write && t_wtr_s > 5'd1;
  assign lag_write = column_valid && !column_write && t_rtw > 5'd1;

  // bank flags
  logic [3:0]  group_ready;
  logic [15:0] bank_ready;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_ready[group] = write_mode ? write_group_ready[group] && !lag_write
                                      : read_group_ready[group] && !lag_read;
    end
    for (int bank = 0; bank < 16; bank++) begin
      bank_ready[bank] = column_bank_ready[bank] && group_ready[bank / 4];
    end
  end

  // ready vector
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] hit_ready;
  logic               demand_ready;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_ready
    logic exempt;
    logic masked;

    // A bank that a timed-out entry needs for another row takes no new hits,
    // except those of a started demand line and, until the bank has finished
    // its budget of lines, of a timed-out entry of the current direction.
    // These are the hits that hold the row in the row picker, so a blocked
    // bank never gets PRE and a column command in one cycle. A started
    // prefetch waits for the row to open again.
    assign exempt = (entry_started[index] && !entry_prefetch[index])
                    || (entry_timed_out[index] && !entry_spent[index]
                        && entry_write[index] == write_mode);
    assign hit_ready[index] = entry_valid[index] && entry_eligible[index] && entry_hit[index]
                              && (!entry_blocked[index] || exempt);

    // The lag masks are compared in each entry, beside the selection of its
    // bank's flags, to keep the grant decode out of the selection.
    assign masked = (column_valid && entry_bank[index][3:2] == column_bank_group)
                    || (row_names_bank && entry_bank[index] == row_bank) || row_all_banks;

    // A batch that is due to end starts no new line.
    assign ready[index] = hit_ready[index] && entry_write[index] == write_mode
                          && bank_ready[entry_bank[index]] && !masked && !lag_any && !hold
                          && !(entry_prefetch[index] && demand_was_ready)
                          && (!draining || entry_started[index]);
  end

  assign read_hit_ready = |(hit_ready & ~entry_write & ~entry_prefetch);
  assign write_hit_ready = |(hit_ready & entry_write);

  // highest-ranked ready entry
  logic [ENTRIES-1:0] grant_next;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_grant
    logic [ENTRIES-1:0] ranked_ahead;

    for (genvar other = 0; other < ENTRIES; other++) begin : g_other
      assign ranked_ahead[other] = ahead[other][index];
    end

    assign grant_next[index] = ready[index] && !(|(ready & ranked_ahead));
  end

  // A prefetch waits one cycle after the last ready demand entry, so that the
  // row picker, which sees demand readiness one cycle late, never closes the
  // row of a prefetch that is granted.
  assign demand_ready = |(ready & ~entry_prefetch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      demand_was_ready <= 1'b0;
    end else begin
      grant <= grant_next;
      demand_was_ready <= demand_ready;
    end
  end

endmodule
