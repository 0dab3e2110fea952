// Row picker: one ACT, PRE, PREab or REFab a cycle in slot 0.
// Refresh, recovery and precharge-all come first. Otherwise every entry whose
// bank is precharged may take an ACT, and every entry whose bank holds another
// row may take a PRE unless that row is held open. The highest-ranked of these
// candidates wins, eligible or not, with the current direction first. A bank
// that a timed-out entry of the current direction waits for gives its next ACT
// only to such an entry and keeps its row open only for started lines of that
// direction and, for a budget of lines after each ACT, its timed-out hits.
// While any bank waits so, the ACTs of the whole channel go only to eligible
// demand entries of the current direction.
module grebe_channel_row_picker
  import grebe_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [ENTRIES-1:0] entry_valid,
  input  logic [ENTRIES-1:0] entry_eligible,
  input  logic [ENTRIES-1:0] entry_hit,
  input  logic [ENTRIES-1:0] entry_write,
  input  logic [ENTRIES-1:0] entry_prefetch,
  input  logic [ENTRIES-1:0] entry_timed_out,
  input  logic [ENTRIES-1:0] entry_blocked,
  input  logic [3:0]         entry_bank [ENTRIES],
  input  logic [ENTRIES-1:0] ahead [ENTRIES],

  input  logic               write_mode,
  input  logic               hold,
  input  logic               demand_was_ready,

  // per-bank summaries of the window
  input  logic [15:0]        blocking_bank [2],
  input  logic [15:0]        timed_out_hit_bank,
  input  logic [15:0]        spent_bank,
  input  logic [15:0]        started_hit_bank,
  input  logic [15:0]        demand_hit_bank [2],
  input  logic [15:0]        prefetch_hit_bank,
  input  logic [15:0]        demand_bank [2],

  // registered bank flags
  input  logic [15:0]        bank_open,
  input  logic [15:0]        activate_ready,
  input  logic [15:0]        precharge_ready,
  input  logic [15:0]        recent_column,

  // registered grants of the previous cycle
  input  logic               activate_valid,
  input  logic               row_names_bank,
  input  logic               row_all_banks,
  input  logic [3:0]         row_bank,
  input  logic               column_valid,
  input  logic [3:0]         column_bank,

  // refresh sequence
  input  logic               refresh_issue,
  input  logic [1:0]         refresh_issue_command,

  output logic [ENTRIES-1:0] activate_grant,
  output logic [ENTRIES-1:0] precharge_grant,
  output logic               refresh_grant,
  output logic [1:0]         refresh_command
);

  // Only timed-out entries of the current direction claim a bank.
  logic [15:0] blocking;

  assign blocking = blocking_bank[write_mode];

  // The ACT spacings (tRRD_S, tRRD_L, tFAW) are shared by all banks, so a
  // blocked bank's ACT can lose every slot to older entries of other banks
  // that reopen as fast as tRC allows. While any bank is blocked, only eligible
  // demand entries of the current direction take an ACT.
  logic starving;

  assign starving = |blocking;

  // bank flags
  logic [15:0] activate_possible;
  logic [15:0] precharge_possible;

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      logic exempt_hit;
      logic held_open;

      activate_possible[bank] = !bank_open[bank] && activate_ready[bank];

      // Hits that may issue hold a row: eligible demand hits and started lines
      // of the current direction, and in read mode prefetch hits while no
      // demand entry was ready. A recent column command holds it too, across
      // the ordering gap between two lines of one ID. In a bank that a
      // timed-out entry waits for, only the hits exempt from blocking hold it.
      exempt_hit = started_hit_bank[bank] || (timed_out_hit_bank[bank] && !spent_bank[bank]);
      held_open = blocking[bank]
                  ? exempt_hit
                  : demand_hit_bank[write_mode][bank] || started_hit_bank[bank]
                    || recent_column[bank]
                    || (!write_mode && prefetch_hit_bank[bank] && !demand_was_ready);
      precharge_possible[bank] = bank_open[bank] && precharge_ready[bank] && !held_open;
    end
  end

  // The summaries of the current direction still describe the old one in
  // the first cycle of a new mode, so that cycle takes no row command.
  logic previous_mode;
  logic turned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_mode <= 1'b0;
    end else begin
      previous_mode <= write_mode;
    end
  end

  assign turned = previous_mode != write_mode;

  // candidates
  logic [ENTRIES-1:0] wanted;
  logic [ENTRIES-1:0] current;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] wants_activate;
  logic               current_waiting;

  logic [ENTRIES-1:0] issuable;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_candidate
    logic [3:0] bank;
    logic       masked;
    logic       activate;

    assign bank = entry_bank[index];
    assign issuable[index] = entry_eligible[index] && !entry_prefetch[index]
                             && entry_write[index] == write_mode;
    assign wants_activate[index] = !bank_open[bank];

    // The lag masks are compared in each entry, beside the selection of its
    // bank's flags, to keep the grant decode out of the selection.
    assign masked = (row_names_bank && bank == row_bank) || row_all_banks
                    || (column_valid && bank == column_bank) || hold || turned;

    // A bank that the current direction needs takes its ACT from that
    // direction, so that a row opened for the other one is not closed again
    // at once. A prefetch counts as a read.
    assign activate = activate_possible[bank]
                      && (entry_blocked[index]
                          ? entry_timed_out[index] && entry_write[index] == write_mode
                          : entry_write[index] == write_mode || !demand_bank[write_mode][bank])
                      && (!starving || issuable[index]);
    assign wanted[index] = entry_valid[index] && !entry_hit[index]
                           && (activate || precharge_possible[bank]);
    assign current[index] = entry_write[index] == write_mode;
    assign candidate[index] = wanted[index] && !masked
                              && !(wants_activate[index] && activate_valid)
                              && (current[index] || !current_waiting);
  end

  // The current direction takes the slot first, so that its rows open ahead
  // of older entries of the other direction after a refresh or a turn. The
  // flag is registered, to keep its reduction out of the grant path, and it
  // leaves out the lag masks, which last one cycle. A stale flag only costs a
  // row slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_waiting <= 1'b0;
    end else begin
      current_waiting <= |(wanted & current);
    end
  end

  // highest-ranked candidate
  logic [ENTRIES-1:0] grant_next;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_grant
    logic [ENTRIES-1:0] ranked_ahead;

    for (genvar other = 0; other < ENTRIES; other++) begin : g_other
      assign ranked_ahead[other] = ahead[other][index];
    end

    assign grant_next[index] = candidate[index] && !(|(candidate & ranked_ahead));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activate_grant <= '0;
      precharge_grant <= '0;
      refresh_grant <= 1'b0;
      refresh_command <= ROW_PREAB;
    end else begin
      activate_grant <= refresh_issue ? '0 : grant_next & wants_activate;
      precharge_grant <= refresh_issue ? '0 : grant_next & ~wants_activate;
      refresh_grant <= refresh_issue;
      refresh_command <= refresh_issue_command;
    end
  end

endmodule
