// Scheduling window: the line entries, their priority matrix and the per-bank
// summaries that the pickers read. Each cycle it takes at most one new entry,
// into the lowest free slot, and applies the registered grants of the previous
// cycle (beat count and release for a column grant, row-hit bits for ACT and
// PRE). The per-bank summaries are registered from the next state of the
// entries, so in each cycle they describe the entries as the pickers see them.
// Those of the current direction alone take the mode of the cycle before.
module grebe_channel_window
  import grebe_pkg::*;
#(
  parameter int ENTRIES = 64,
  parameter int COPIES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     age_tick,

  // insertion port
  input  logic                     insert,
  input  logic                     insert_write,
  input  logic                     insert_prefetch,
  input  logic                     insert_map,
  input  logic [1:0]               insert_bank_group,
  input  logic [1:0]               insert_bank,
  input  logic [ROW_BITS-1:0]      insert_row,
  input  logic [COLUMN_BITS-1:0]   insert_column,
  input  logic [HIGH_BITS-1:0]     insert_high,
  input  logic [ID_BITS-1:0]       insert_id,
  input  logic [BUCKET_BITS-1:0]   insert_bucket,
  input  logic [SEQUENCE_BITS-1:0] insert_predecessor,
  input  logic                     insert_eligible,

  // registered retirement broadcast, one copy for each part of the window
  input  logic [3:0]               retire_valid [COPIES],
  input  logic [3:0]               retire_write [COPIES],
  input  logic [BUCKET_BITS-1:0]   retire_bucket [COPIES][4],
  input  logic [SEQUENCE_BITS-1:0] retire_sequence [COPIES][4],

  // open rows, for the row-hit bit of a new entry
  input  logic [15:0]              bank_open,
  input  logic [ROW_BITS-1:0]      open_row [16],

  // registered grants
  input  logic [ENTRIES-1:0]       column_grant,
  input  logic [ENTRIES-1:0]       activate_grant,
  input  logic [ENTRIES-1:0]       precharge_grant,
  input  logic                     refresh_grant,
  input  logic [1:0]               refresh_command,

  input  logic                     write_mode,
  input  logic                     batch_start,
  input  logic [7:0]               starve_age,
  input  logic [7:0]               write_age,
  input  logic [7:0]               read_age,

  // entries
  output logic [ENTRIES-1:0]       entry_valid,
  output logic [ENTRIES-1:0]       entry_eligible,
  output logic [ENTRIES-1:0]       entry_hit,
  output logic [ENTRIES-1:0]       entry_write,
  output logic [ENTRIES-1:0]       entry_prefetch,
  output logic [ENTRIES-1:0]       entry_timed_out,
  output logic [ENTRIES-1:0]       entry_started,
  output logic [ENTRIES-1:0]       entry_spent,
  output logic [ENTRIES-1:0]       entry_blocked,
  output logic [3:0]               entry_bank [ENTRIES],
  output logic [ENTRIES-1:0]       ahead [ENTRIES],

  // per-bank summaries, index 0 for reads and 1 for writes, or of the
  // current direction alone
  output logic [15:0]              blocking_bank [2],
  output logic [15:0]              timed_out_hit_bank,
  output logic [15:0]              spent_bank,
  output logic [15:0]              started_hit_bank,
  output logic [15:0]              demand_hit_bank [2],
  output logic [15:0]              prefetch_hit_bank,
  output logic [15:0]              demand_bank [2],

  // batch conditions
  output logic                     eligible_read,
  output logic                     eligible_write,
  output logic                     prefetch_held,
  output logic                     read_aged,
  output logic                     write_aged,
  output logic                     oldest_served,
  output logic [1:0]               started_lines,

  // column grant, selected from its entry
  output logic                     column_valid,
  output logic                     column_write,
  output logic                     column_prefetch,
  output logic [1:0]               column_beat,
  output logic                     column_last,
  output logic [1:0]               column_bank_group,
  output logic [1:0]               column_bank,
  output logic [ROW_BITS-1:0]      column_row,
  output logic [COLUMN_BITS-1:0]   column_line,
  output logic [HIGH_BITS-1:0]     column_high,
  output logic                     column_map,
  output logic [ID_BITS-1:0]       column_id,
  output logic [BUCKET_BITS-1:0]   column_bucket,
  output logic [SEQUENCE_BITS-1:0] column_sequence,

  // row grant, selected from its entry
  output logic                     row_valid,
  output logic [1:0]               row_command,
  output logic [3:0]               row_bank,
  output logic [ROW_BITS-1:0]      row_address
);

  // payload
  logic                     entry_map [ENTRIES];
  logic [ROW_BITS-1:0]      entry_row [ENTRIES];
  logic [COLUMN_BITS-1:0]   entry_line [ENTRIES];
  logic [HIGH_BITS-1:0]     entry_high [ENTRIES];
  logic [ID_BITS-1:0]       entry_id [ENTRIES];
  logic [BUCKET_BITS-1:0]   entry_bucket [ENTRIES];
  logic [SEQUENCE_BITS-1:0] entry_predecessor [ENTRIES];

  // state
  logic [1:0]               entry_beat [ENTRIES];
  logic [7:0]               entry_age [ENTRIES];
  logic [ENTRIES-1:0]       entry_aged;
  logic [ENTRIES-1:0]       entry_served;

  // lowest free entry
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] insert_here;

  assign free = ~entry_valid;
  assign insert_here = insert ? free & ~(free - ENTRIES'(1)) : '0;

  // registered row grant
  logic activate_valid;
  logic precharge_valid;
  logic precharge_all;

  assign activate_valid = |activate_grant;
  assign precharge_valid = |precharge_grant;
  assign precharge_all = refresh_grant && refresh_command == ROW_PREAB;

  always_comb begin
    row_bank = '0;
    row_address = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (activate_grant[index] || precharge_grant[index]) begin
        row_bank = row_bank | entry_bank[index];
      end
      if (activate_grant[index]) begin
        row_address = row_address | entry_row[index];
      end
    end
  end

  assign row_valid = activate_valid || precharge_valid || refresh_grant;

  always_comb begin
    row_command = ROW_ACT;
    if (precharge_valid) begin
      row_command = ROW_PRE;
    end
    if (refresh_grant) begin
      row_command = refresh_command;
    end
  end

  // new entry, whose row-hit bit takes in the row grant of this cycle
  logic [3:0] new_bank;
  logic       new_hit;
  logic       new_demand;
  logic       new_timed_out;

  assign new_bank = {insert_bank_group, insert_bank};
  assign new_hit = (activate_valid && row_bank == new_bank && row_address == insert_row)
                   || (bank_open[new_bank] && open_row[new_bank] == insert_row
                       && !(precharge_valid && row_bank == new_bank) && !precharge_all);
  assign new_demand = !insert_prefetch;
  assign new_timed_out = insert_eligible && new_demand && starve_age == '0;

  // entries
  logic [ENTRIES-1:0] kept_valid;
  logic [ENTRIES-1:0] kept_hit;
  logic [ENTRIES-1:0] kept_eligible;
  logic [ENTRIES-1:0] kept_timed_out;
  logic [ENTRIES-1:0] kept_started;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic       inserted;
    logic       retired_predecessor;
    logic       activated;
    logic       precharged;
    logic       leaving;
    logic [1:0] beat_next;
    logic [7:0] kept_age;
    logic [7:0] direction_age;
    logic       entry_clk;

    assign inserted = insert_here[index];

    // payload, written only at insertion
    grebe_clock_gate u_gate (
      .clk(clk),
      .enable(inserted),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic                     stored_write;
    logic                     stored_prefetch;
    logic                     stored_map;
    logic [3:0]               stored_bank;
    logic [ROW_BITS-1:0]      stored_row;
    logic [COLUMN_BITS-1:0]   stored_line;
    logic [HIGH_BITS-1:0]     stored_high;
    logic [ID_BITS-1:0]       stored_id;
    logic [BUCKET_BITS-1:0]   stored_bucket;
    logic [SEQUENCE_BITS-1:0] stored_predecessor;

    // An entry keeps the sequence of its predecessor rather than its own,
    // because the broadcast carries retired sequences, so its comparison needs
    // no adder. The completion adds one again.
    always_ff @(posedge entry_clk) begin
      stored_write <= insert_write;
      stored_prefetch <= insert_prefetch;
      stored_map <= insert_map;
      stored_bank <= new_bank;
      stored_row <= insert_row;
      stored_line <= insert_column;
      stored_high <= insert_high;
      stored_id <= insert_id;
      stored_bucket <= insert_bucket;
      stored_predecessor <= insert_predecessor;
    end

    assign entry_write[index] = stored_write;
    assign entry_prefetch[index] = stored_prefetch;
    assign entry_map[index] = stored_map;
    assign entry_bank[index] = stored_bank;
    assign entry_row[index] = stored_row;
    assign entry_line[index] = stored_line;
    assign entry_high[index] = stored_high;
    assign entry_id[index] = stored_id;
    assign entry_bucket[index] = stored_bucket;
    assign entry_predecessor[index] = stored_predecessor;

    // retirement of the predecessor in the broadcast
    localparam int COPY = index * COPIES / ENTRIES;

    always_comb begin
      retired_predecessor = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        if (retire_valid[COPY][slot] && retire_write[COPY][slot] == stored_write
            && retire_bucket[COPY][slot] == stored_bucket
            && retire_sequence[COPY][slot] == stored_predecessor) begin
          retired_predecessor = 1'b1;
        end
      end
    end

    // registered grants
    assign activated = activate_valid && row_bank == stored_bank && row_address == stored_row;
    assign precharged = (precharge_valid && row_bank == stored_bank) || precharge_all;
    assign leaving = column_grant[index] && entry_beat[index] == 2'd3;
    assign beat_next = column_grant[index] ? entry_beat[index] + 2'd1 : entry_beat[index];

    // next state of an entry already held
    always_comb begin
      kept_age = entry_age[index];
      if (age_tick && entry_age[index] != 8'd255) begin
        kept_age = entry_age[index] + 8'd1;
      end
    end

    assign kept_valid[index] = entry_valid[index] && !leaving;
    assign kept_hit[index] = activated || (entry_hit[index] && !precharged);
    assign kept_eligible[index] = entry_eligible[index] || retired_predecessor;
    assign kept_started[index] = kept_valid[index] && beat_next != 2'd0;

    // An entry times out on its starvation age only while it is eligible,
    // and a prefetch never does.
    assign kept_timed_out[index] = kept_valid[index] && kept_eligible[index] && !stored_prefetch
                                   && kept_age >= starve_age;

    // Only a timed-out entry of the current direction blocks its bank, because
    // one of the other direction cannot issue before the mode changes.
    assign entry_blocked[index] = blocking_bank[write_mode][stored_bank];
    assign entry_spent[index] = spent_bank[stored_bank];
    assign direction_age = stored_write ? write_age : read_age;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[index] <= 1'b0;
        entry_timed_out[index] <= 1'b0;
        entry_aged[index] <= 1'b0;
        entry_started[index] <= 1'b0;
      end else if (inserted) begin
        entry_valid[index] <= 1'b1;
        entry_timed_out[index] <= new_timed_out;
        entry_aged[index] <= insert_eligible && new_demand
                             && (insert_write ? write_age : read_age) == '0;
        entry_started[index] <= 1'b0;
      end else begin
        entry_valid[index] <= kept_valid[index];
        entry_timed_out[index] <= kept_timed_out[index];
        entry_aged[index] <= kept_valid[index] && kept_eligible[index] && !stored_prefetch
                             && kept_age >= direction_age;
        entry_started[index] <= kept_started[index];
      end
    end

    always_ff @(posedge clk) begin
      if (inserted) begin
        entry_eligible[index] <= insert_eligible || insert_prefetch;
        entry_hit[index] <= new_hit;
        entry_beat[index] <= '0;
        entry_age[index] <= '0;
        entry_served[index] <= 1'b0;
      end else begin
        entry_eligible[index] <= kept_eligible[index];
        entry_hit[index] <= kept_hit[index];
        entry_beat[index] <= beat_next;
        entry_age[index] <= kept_age;
        // A grant made in the other mode is the last of the previous batch.
        entry_served[index] <= !batch_start
                               && (entry_served[index]
                                   || (column_grant[index] && stored_write == write_mode));
      end
    end
  end

  grebe_channel_age_matrix #(.ENTRIES(ENTRIES)) u_age (
    .clk(clk),
    .scan_en(scan_en),
    .insert(insert_here),
    .insert_prefetch(insert_prefetch),
    .prefetch(entry_prefetch),
    .ahead(ahead)
  );

  // Oldest eligible demand entry of the current direction, registered, for
  // the batch conditions that wait until it has issued in the batch.
  logic [ENTRIES-1:0] current_eligible;
  logic [ENTRIES-1:0] oldest_next;
  logic [ENTRIES-1:0] oldest_current;

  assign current_eligible = entry_valid & entry_eligible & ~entry_prefetch
                            & (write_mode ? entry_write : ~entry_write);

  for (genvar index = 0; index < ENTRIES; index++) begin : g_oldest
    logic [ENTRIES-1:0] ranked_ahead;

    for (genvar other = 0; other < ENTRIES; other++) begin : g_other
      assign ranked_ahead[other] = ahead[other][index];
    end

    assign oldest_next[index] = current_eligible[index]
                                && !(|(current_eligible & ranked_ahead));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_current <= '0;
    end else begin
      oldest_current <= oldest_next;
    end
  end

  assign oldest_served = |(oldest_current & entry_served);

  // per-bank summaries, from the entries kept and the new one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocking_bank[0] <= '0;
      blocking_bank[1] <= '0;
      timed_out_hit_bank <= '0;
      started_hit_bank <= '0;
      demand_hit_bank[0] <= '0;
      demand_hit_bank[1] <= '0;
      prefetch_hit_bank <= '0;
      demand_bank[0] <= '0;
      demand_bank[1] <= '0;
    end else begin
      for (int bank = 0; bank < 16; bank++) begin
        logic read_blocking;
        logic write_blocking;
        logic timed_out_hit;
        logic started_hit;
        logic read_hit;
        logic write_hit;
        logic prefetch_hit;
        logic read_demand;
        logic write_demand;
        logic new_here;
        new_here = insert && new_bank == 4'(bank);
        read_blocking = new_here && new_timed_out && !new_hit && !insert_write;
        write_blocking = new_here && new_timed_out && !new_hit && insert_write;
        timed_out_hit = new_here && new_timed_out && new_hit && insert_write == write_mode;
        started_hit = 1'b0;
        read_hit = new_here && new_hit && new_demand && insert_eligible && !insert_write;
        write_hit = new_here && new_hit && insert_eligible && insert_write;
        prefetch_hit = new_here && new_hit && insert_prefetch;
        read_demand = new_here && new_demand && !insert_write;
        write_demand = new_here && insert_write;
        for (int index = 0; index < ENTRIES; index++) begin
          if (kept_valid[index] && entry_bank[index] == 4'(bank)) begin
            read_blocking = read_blocking
                            || (kept_timed_out[index] && !kept_hit[index] && !entry_write[index]);
            write_blocking = write_blocking
                             || (kept_timed_out[index] && !kept_hit[index] && entry_write[index]);
            timed_out_hit = timed_out_hit
                            || (kept_timed_out[index] && kept_hit[index]
                                && entry_write[index] == write_mode);
            started_hit = started_hit
                          || (kept_started[index] && kept_hit[index] && !entry_prefetch[index]
                              && entry_write[index] == write_mode);
            read_hit = read_hit || (kept_hit[index] && kept_eligible[index]
                                    && !entry_prefetch[index] && !entry_write[index]);
            write_hit = write_hit || (kept_hit[index] && kept_eligible[index] && entry_write[index]);
            prefetch_hit = prefetch_hit || (kept_hit[index] && entry_prefetch[index]);
            read_demand = read_demand || (!entry_prefetch[index] && !entry_write[index]);
            write_demand = write_demand || entry_write[index];
          end
        end
        blocking_bank[0][bank] <= read_blocking;
        blocking_bank[1][bank] <= write_blocking;
        timed_out_hit_bank[bank] <= timed_out_hit;
        started_hit_bank[bank] <= started_hit;
        demand_hit_bank[0][bank] <= read_hit;
        demand_hit_bank[1][bank] <= write_hit;
        prefetch_hit_bank[bank] <= prefetch_hit;
        demand_bank[0][bank] <= read_demand;
        demand_bank[1][bank] <= write_demand;
      end
    end
  end

  // Line budget of each blocked bank. A same-ID chain of timed-out hits to
  // the open row would otherwise hold it for as long as the chain lasts,
  // because each line becomes eligible before the PRE timing after the one
  // before allows a PRE. The budget belongs to the direction in whose mode
  // the bank's last ACT was granted, and the count runs on across turns until
  // the bank is blocked for neither direction. A batch of the other direction
  // that reopens the chain's row therefore leaves the chain no lines. The
  // spent flags are registered for the next mode, to keep the mode out of
  // the column grant path.
  localparam int BLOCKED_LINES = 16;

  logic       activate_write;
  logic       next_write_mode;
  logic [4:0] blocked_lines [16];
  logic [1:0] budget_owner [16];

  assign next_write_mode = write_mode ^ batch_start;

  // mode of the registered row grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activate_write <= 1'b0;
    end else begin
      activate_write <= write_mode;
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_budget
    logic [4:0] next_lines;
    logic [1:0] next_owner;

    always_comb begin
      next_lines = blocked_lines[bank];
      next_owner = budget_owner[bank];
      if (!(blocking_bank[0][bank] || blocking_bank[1][bank])) begin
        next_lines = '0;
        next_owner = 2'b11;
      end else if (activate_valid && row_bank == 4'(bank)) begin
        next_lines = '0;
        next_owner = activate_write ? 2'b10 : 2'b01;
      end else if (column_valid && column_last && {column_bank_group, column_bank} == 4'(bank)
                   && blocked_lines[bank] != 5'(BLOCKED_LINES)) begin
        next_lines = blocked_lines[bank] + 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        blocked_lines[bank] <= '0;
        budget_owner[bank] <= 2'b11;
        spent_bank[bank] <= 1'b0;
      end else begin
        blocked_lines[bank] <= next_lines;
        budget_owner[bank] <= next_owner;
        spent_bank[bank] <= next_lines == 5'(BLOCKED_LINES) || !next_owner[next_write_mode];
      end
    end
  end

  // batch conditions
  assign eligible_read = |(entry_valid & entry_eligible & ~entry_write & ~entry_prefetch);
  assign eligible_write = |(entry_valid & entry_eligible & entry_write);
  assign prefetch_held = |(entry_valid & entry_prefetch);
  assign started_lines[0] = |(entry_started & ~entry_write & ~entry_prefetch);
  assign started_lines[1] = |(entry_started & entry_write);
  assign read_aged = |(entry_aged & ~entry_write);
  assign write_aged = |(entry_aged & entry_write);

  // registered column grant
  logic [SEQUENCE_BITS-1:0] column_predecessor;

  always_comb begin
    column_write = 1'b0;
    column_prefetch = 1'b0;
    column_beat = '0;
    column_bank_group = '0;
    column_bank = '0;
    column_row = '0;
    column_line = '0;
    column_high = '0;
    column_map = 1'b0;
    column_id = '0;
    column_bucket = '0;
    column_predecessor = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (column_grant[index]) begin
        column_write = column_write | entry_write[index];
        column_prefetch = column_prefetch | entry_prefetch[index];
        column_beat = column_beat | entry_beat[index];
        column_bank_group = column_bank_group | entry_bank[index][3:2];
        column_bank = column_bank | entry_bank[index][1:0];
        column_row = column_row | entry_row[index];
        column_line = column_line | entry_line[index];
        column_high = column_high | entry_high[index];
        column_map = column_map | entry_map[index];
        column_id = column_id | entry_id[index];
        column_bucket = column_bucket | entry_bucket[index];
        column_predecessor = column_predecessor | entry_predecessor[index];
      end
    end
  end

  assign column_valid = |column_grant;
  assign column_last = column_beat == 2'd3;
  assign column_sequence = column_predecessor + SEQUENCE_BITS'(1);

endmodule
