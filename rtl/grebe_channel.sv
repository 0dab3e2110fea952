// Channel partition: intake, backlogs, window, bank state, refresh, pickers
// and the PHY and completion stages of one GDDR7 channel. Requests enter the
// window by the backlog or the bypass, the pickers grant one column command and
// one row command a cycle from registered state, and the registered grants go
// to the PHY port and, one cycle later, to the completion port.
module grebe_channel
  import grebe_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // requests
  input  logic                         req_valid,
  input  logic [1:0]                   req_kind,
  input  logic                         req_map,
  input  logic [1:0]                   req_bank_group,
  input  logic [1:0]                   req_bank,
  input  logic [ROW_BITS-1:0]          req_row,
  input  logic [COLUMN_BITS-1:0]       req_column,
  input  logic [HIGH_BITS-1:0]         req_high,
  input  logic [ID_BITS-1:0]           req_id,
  input  logic [BUCKET_BITS-1:0]       req_bucket,
  input  logic [SEQUENCE_BITS-1:0]     req_sequence,

  // credits
  output logic                         crd_read,
  output logic                         crd_write,
  output logic                         crd_prefetch,

  // retirement broadcast
  input  logic [3:0]                   ord_valid,
  input  logic [3:0]                   ord_write,
  input  logic [4*BUCKET_BITS-1:0]     ord_bucket,
  input  logic [4*SEQUENCE_BITS-1:0]   ord_sequence,

  // column-command reports
  output logic                         cpl_valid,
  output logic                         cpl_write,
  output logic                         cpl_prefetch,
  output logic                         cpl_last,
  output logic [1:0]                   cpl_beat,
  output logic [ID_BITS-1:0]           cpl_id,
  output logic [CHANNEL_LINE_BITS-1:0] cpl_line,
  output logic [BUCKET_BITS-1:0]       cpl_bucket,
  output logic [SEQUENCE_BITS-1:0]     cpl_sequence,

  // configuration
  input  logic                         cfg_enable,
  input  logic                         cfg_refresh_enable,
  input  logic [1:0]                   cfg_refresh_burst,
  input  logic                         cfg_refresh_request,
  input  logic                         cfg_precharge_request,
  input  logic [3:0]                   cfg_t_ccd_s,
  input  logic [3:0]                   cfg_t_ccd_l,
  input  logic [3:0]                   cfg_t_rrd_s,
  input  logic [3:0]                   cfg_t_rrd_l,
  input  logic [3:0]                   cfg_t_rtp,
  input  logic [5:0]                   cfg_t_faw,
  input  logic [5:0]                   cfg_t_rcd,
  input  logic [5:0]                   cfg_t_rp,
  input  logic [6:0]                   cfg_t_ras,
  input  logic [6:0]                   cfg_t_rc,
  input  logic [4:0]                   cfg_t_wtr_s,
  input  logic [4:0]                   cfg_t_wtr_l,
  input  logic [4:0]                   cfg_t_rtw,
  input  logic [5:0]                   cfg_t_wr,
  input  logic [8:0]                   cfg_t_rfcab,
  input  logic [15:0]                  cfg_t_refi,
  input  logic [7:0]                   cfg_write_high,
  input  logic [7:0]                   cfg_write_low,
  input  logic [9:0]                   cfg_write_batch,
  input  logic [9:0]                   cfg_read_batch,
  input  logic [7:0]                   cfg_starve_age,
  input  logic [7:0]                   cfg_write_age,
  input  logic [7:0]                   cfg_read_age,

  // status
  output logic                         sts_idle,
  output logic                         sts_write_mode,
  output logic                         sts_refresh,
  output logic                         sts_recovery,
  output logic                         sts_prefetch_drop,

  // PHY
  output logic                         phy_row_valid,
  output logic [1:0]                   phy_row_cmd,
  output logic [3:0]                   phy_row_bank,
  output logic [ROW_BITS-1:0]          phy_row_addr,
  output logic                         phy_col_valid,
  output logic                         phy_col_write,
  output logic [3:0]                   phy_col_bank,
  output logic [5:0]                   phy_col_addr,

  // test
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [7:0]                   scan_in,
  output logic [7:0]                   scan_out
);

  localparam int ENTRIES = WINDOW_ENTRIES;

  // reset input stage
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The chains are stitched in the layout, so the scan ports only reach their
  // pins here. The top holds the reset inactive in test mode.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] test_inputs_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign test_inputs_unused = {test_mode, scan_in};

  // configuration
  logic        enable;
  logic        refresh_enable;
  logic [1:0]  refresh_burst;
  logic        refresh_request;
  logic        precharge_request;
  logic [3:0]  t_ccd_s;
  logic [3:0]  t_ccd_l;
  logic [3:0]  t_rrd_s;
  logic [3:0]  t_rrd_l;
  logic [3:0]  t_rtp;
  logic [5:0]  t_faw;
  logic [5:0]  t_rcd;
  logic [5:0]  t_rp;
  logic [6:0]  t_ras;
  logic [6:0]  t_rc;
  logic [4:0]  t_wtr_s;
  logic [4:0]  t_wtr_l;
  logic [4:0]  t_rtw;
  logic [5:0]  t_wr;
  logic [8:0]  t_rfcab;
  logic [15:0] t_refi;
  logic [7:0]  write_high;
  logic [7:0]  write_low;
  logic [9:0]  write_batch;
  logic [9:0]  read_batch;
  logic [7:0]  starve_age;
  logic [7:0]  write_age;
  logic [7:0]  read_age;

  grebe_channel_config u_config (
    .clk(clk),
    .rst_n(reset_n),
    .cfg_enable(cfg_enable),
    .cfg_refresh_enable(cfg_refresh_enable),
    .cfg_refresh_burst(cfg_refresh_burst),
    .cfg_refresh_request(cfg_refresh_request),
    .cfg_precharge_request(cfg_precharge_request),
    .cfg_t_ccd_s(cfg_t_ccd_s),
    .cfg_t_ccd_l(cfg_t_ccd_l),
    .cfg_t_rrd_s(cfg_t_rrd_s),
    .cfg_t_rrd_l(cfg_t_rrd_l),
    .cfg_t_rtp(cfg_t_rtp),
    .cfg_t_faw(cfg_t_faw),
    .cfg_t_rcd(cfg_t_rcd),
    .cfg_t_rp(cfg_t_rp),
    .cfg_t_ras(cfg_t_ras),
    .cfg_t_rc(cfg_t_rc),
    .cfg_t_wtr_s(cfg_t_wtr_s),
    .cfg_t_wtr_l(cfg_t_wtr_l),
    .cfg_t_rtw(cfg_t_rtw),
    .cfg_t_wr(cfg_t_wr),
    .cfg_t_rfcab(cfg_t_rfcab),
    .cfg_t_refi(cfg_t_refi),
    .cfg_write_high(cfg_write_high),
    .cfg_write_low(cfg_write_low),
    .cfg_write_batch(cfg_write_batch),
    .cfg_read_batch(cfg_read_batch),
    .cfg_starve_age(cfg_starve_age),
    .cfg_write_age(cfg_write_age),
    .cfg_read_age(cfg_read_age),
    .enable(enable),
    .refresh_enable(refresh_enable),
    .refresh_burst(refresh_burst),
    .refresh_request(refresh_request),
    .precharge_request(precharge_request),
    .t_ccd_s(t_ccd_s),
    .t_ccd_l(t_ccd_l),
    .t_rrd_s(t_rrd_s),
    .t_rrd_l(t_rrd_l),
    .t_rtp(t_rtp),
    .t_faw(t_faw),
    .t_rcd(t_rcd),
    .t_rp(t_rp),
    .t_ras(t_ras),
    .t_rc(t_rc),
    .t_wtr_s(t_wtr_s),
    .t_wtr_l(t_wtr_l),
    .t_rtw(t_rtw),
    .t_wr(t_wr),
    .t_rfcab(t_rfcab),
    .t_refi(t_refi),
    .write_high(write_high),
    .write_low(write_low),
    .write_batch(write_batch),
    .read_batch(read_batch),
    .starve_age(starve_age),
    .write_age(write_age),
    .read_age(read_age)
  );

  // intake and backlogs
  logic                     read_push;
  logic                     write_push;
  logic [53:0]              push_data;
  logic                     read_pop;
  logic                     write_pop;
  logic [53:0]              read_pop_data;
  logic [53:0]              write_pop_data;
  logic [7:0]               read_backlog_count;
  logic [7:0]               write_backlog_count;
  logic                     age_tick;
  logic                     insert;
  logic                     insert_write;
  logic                     insert_prefetch;
  logic                     insert_map;
  logic [1:0]               insert_bank_group;
  logic [1:0]               insert_bank;
  logic [ROW_BITS-1:0]      insert_row;
  logic [COLUMN_BITS-1:0]   insert_column;
  logic [HIGH_BITS-1:0]     insert_high;
  logic [ID_BITS-1:0]       insert_id;
  logic [BUCKET_BITS-1:0]   insert_bucket;
  logic [SEQUENCE_BITS-1:0] insert_predecessor;
  logic [7:0]               queued_writes;
  logic                     intake_empty;
  logic                     write_mode;

  // column grant, selected from its entry
  logic                     column_valid;
  logic                     column_write;
  logic                     column_prefetch;
  logic [1:0]               column_beat;
  logic                     column_last;
  logic [1:0]               column_bank_group;
  logic [1:0]               column_bank;
  logic [ROW_BITS-1:0]      column_row;
  logic [COLUMN_BITS-1:0]   column_line;
  logic [HIGH_BITS-1:0]     column_high;
  logic                     column_map;
  logic [ID_BITS-1:0]       column_id;
  logic [BUCKET_BITS-1:0]   column_bucket;
  logic [SEQUENCE_BITS-1:0] column_sequence;

  grebe_channel_intake #(.WINDOW_ENTRIES(ENTRIES)) u_intake (
    .clk(clk),
    .rst_n(reset_n),
    .req_valid(req_valid),
    .req_kind(req_kind),
    .req_map(req_map),
    .req_bank_group(req_bank_group),
    .req_bank(req_bank),
    .req_row(req_row),
    .req_column(req_column),
    .req_high(req_high),
    .req_id(req_id),
    .req_bucket(req_bucket),
    .req_sequence(req_sequence),
    .read_push(read_push),
    .write_push(write_push),
    .push_data(push_data),
    .read_pop(read_pop),
    .write_pop(write_pop),
    .read_pop_data(read_pop_data),
    .write_pop_data(write_pop_data),
    .read_backlog_count(read_backlog_count),
    .write_backlog_count(write_backlog_count),
    .leave_valid(column_valid && column_last),
    .leave_write(column_write),
    .leave_prefetch(column_prefetch),
    .age_tick(age_tick),
    .write_mode(write_mode),
    .insert(insert),
    .insert_write(insert_write),
    .insert_prefetch(insert_prefetch),
    .insert_map(insert_map),
    .insert_bank_group(insert_bank_group),
    .insert_bank(insert_bank),
    .insert_row(insert_row),
    .insert_column(insert_column),
    .insert_high(insert_high),
    .insert_id(insert_id),
    .insert_bucket(insert_bucket),
    .insert_predecessor(insert_predecessor),
    .crd_read(crd_read),
    .crd_write(crd_write),
    .crd_prefetch(crd_prefetch),
    .prefetch_drop(sts_prefetch_drop),
    .queued_writes(queued_writes),
    .empty(intake_empty)
  );

  grebe_channel_backlog #(.WIDTH(54)) u_read_backlog (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(read_push),
    .push_data(push_data),
    .pop(read_pop),
    .pop_data(read_pop_data),
    .count(read_backlog_count)
  );

  grebe_channel_backlog #(.WIDTH(54)) u_write_backlog (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(write_push),
    .push_data(push_data),
    .pop(write_pop),
    .pop_data(write_pop_data),
    .count(write_backlog_count)
  );

  // retired-sequence table
  logic [3:0]               retire_valid [4];
  logic [3:0]               retire_write [4];
  logic [BUCKET_BITS-1:0]   retire_bucket [4][4];
  logic [SEQUENCE_BITS-1:0] retire_sequence [4][4];
  logic                     insert_eligible;

  grebe_channel_retired_table #(.COPIES(4)) u_retired (
    .clk(clk),
    .rst_n(reset_n),
    .ord_valid(ord_valid),
    .ord_write(ord_write),
    .ord_bucket(ord_bucket),
    .ord_sequence(ord_sequence),
    .retire_valid(retire_valid),
    .retire_write(retire_write),
    .retire_bucket(retire_bucket),
    .retire_sequence(retire_sequence),
    .lookup_write(insert_write),
    .lookup_bucket(insert_bucket),
    .lookup_predecessor(insert_predecessor),
    .lookup_eligible(insert_eligible)
  );

  // window
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_eligible;
  logic [ENTRIES-1:0] entry_hit;
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_prefetch;
  logic [ENTRIES-1:0] entry_timed_out;
  logic [ENTRIES-1:0] entry_started;
  logic [ENTRIES-1:0] entry_spent;
  logic [ENTRIES-1:0] entry_blocked;
  logic [3:0]         entry_bank [ENTRIES];
  logic [ENTRIES-1:0] ahead [ENTRIES];
  logic [15:0]        blocking_bank [2];
  logic [15:0]        timed_out_hit_bank;
  logic [15:0]        spent_bank;
  logic [15:0]        started_hit_bank;
  logic [15:0]        demand_hit_bank [2];
  logic [15:0]        prefetch_hit_bank;
  logic [15:0]        demand_bank [2];
  logic               eligible_read;
  logic               eligible_write;
  logic               prefetch_held;
  logic               read_aged;
  logic               write_aged;
  logic               oldest_served;
  logic [1:0]         started_lines;
  logic               draining;
  logic               read_hit_ready;
  logic               write_hit_ready;

  // registered grants
  logic [ENTRIES-1:0] column_grant;
  logic [ENTRIES-1:0] activate_grant;
  logic [ENTRIES-1:0] precharge_grant;
  logic               refresh_grant;
  logic [1:0]         refresh_command;
  logic               row_valid;
  logic [1:0]         row_command;
  logic [3:0]         row_bank;
  logic [ROW_BITS-1:0] row_address;

  // bank state, refresh and mode
  logic [15:0]         bank_open;
  logic [ROW_BITS-1:0] open_row [16];
  logic [15:0]         column_bank_ready;
  logic [15:0]         activate_ready;
  logic [15:0]         precharge_ready;
  logic                precharge_all_ready;
  logic [15:0]         recent_column;
  logic [3:0]          read_group_ready;
  logic [3:0]          write_group_ready;
  logic                batch_start;
  logic                hold;
  logic                refresh_issue;
  logic [1:0]          refresh_issue_command;

  grebe_channel_window #(.ENTRIES(ENTRIES), .COPIES(4)) u_window (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .age_tick(age_tick),
    .insert(insert),
    .insert_write(insert_write),
    .insert_prefetch(insert_prefetch),
    .insert_map(insert_map),
    .insert_bank_group(insert_bank_group),
    .insert_bank(insert_bank),
    .insert_row(insert_row),
    .insert_column(insert_column),
    .insert_high(insert_high),
    .insert_id(insert_id),
    .insert_bucket(insert_bucket),
    .insert_predecessor(insert_predecessor),
    .insert_eligible(insert_eligible),
    .retire_valid(retire_valid),
    .retire_write(retire_write),
    .retire_bucket(retire_bucket),
    .retire_sequence(retire_sequence),
    .bank_open(bank_open),
    .open_row(open_row),
    .column_grant(column_grant),
    .activate_grant(activate_grant),
    .precharge_grant(precharge_grant),
    .refresh_grant(refresh_grant),
    .refresh_command(refresh_command),
    .write_mode(write_mode),
    .batch_start(batch_start),
    .starve_age(starve_age),
    .write_age(write_age),
    .read_age(read_age),
    .entry_valid(entry_valid),
    .entry_eligible(entry_eligible),
    .entry_hit(entry_hit),
    .entry_write(entry_write),
    .entry_prefetch(entry_prefetch),
    .entry_timed_out(entry_timed_out),
    .entry_started(entry_started),
    .entry_spent(entry_spent),
    .entry_blocked(entry_blocked),
    .entry_bank(entry_bank),
    .ahead(ahead),
    .blocking_bank(blocking_bank),
    .timed_out_hit_bank(timed_out_hit_bank),
    .spent_bank(spent_bank),
    .started_hit_bank(started_hit_bank),
    .demand_hit_bank(demand_hit_bank),
    .prefetch_hit_bank(prefetch_hit_bank),
    .demand_bank(demand_bank),
    .eligible_read(eligible_read),
    .eligible_write(eligible_write),
    .prefetch_held(prefetch_held),
    .read_aged(read_aged),
    .write_aged(write_aged),
    .oldest_served(oldest_served),
    .started_lines(started_lines),
    .column_valid(column_valid),
    .column_write(column_write),
    .column_prefetch(column_prefetch),
    .column_beat(column_beat),
    .column_last(column_last),
    .column_bank_group(column_bank_group),
    .column_bank(column_bank),
    .column_row(column_row),
    .column_line(column_line),
    .column_high(column_high),
    .column_map(column_map),
    .column_id(column_id),
    .column_bucket(column_bucket),
    .column_sequence(column_sequence),
    .row_valid(row_valid),
    .row_command(row_command),
    .row_bank(row_bank),
    .row_address(row_address)
  );

  grebe_channel_bank_state u_bank_state (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .column_valid(column_valid),
    .column_write(column_write),
    .column_bank({column_bank_group, column_bank}),
    .row_valid(row_valid),
    .row_command(row_command),
    .row_bank(row_bank),
    .row_address(row_address),
    .t_ccd_s(t_ccd_s),
    .t_ccd_l(t_ccd_l),
    .t_rrd_s(t_rrd_s),
    .t_rrd_l(t_rrd_l),
    .t_rtp(t_rtp),
    .t_faw(t_faw),
    .t_rcd(t_rcd),
    .t_rp(t_rp),
    .t_ras(t_ras),
    .t_rc(t_rc),
    .t_wtr_s(t_wtr_s),
    .t_wtr_l(t_wtr_l),
    .t_rtw(t_rtw),
    .t_wr(t_wr),
    .bank_open(bank_open),
    .open_row(open_row),
    .column_bank_ready(column_bank_ready),
    .activate_ready(activate_ready),
    .precharge_ready(precharge_ready),
    .precharge_all_ready(precharge_all_ready),
    .recent_column(recent_column),
    .read_group_ready(read_group_ready),
    .write_group_ready(write_group_ready)
  );

  logic refresh_running;
  logic recovery;

  grebe_channel_refresh u_refresh (
    .clk(clk),
    .rst_n(reset_n),
    .enable(enable),
    .refresh_enable(refresh_enable),
    .refresh_burst(refresh_burst),
    .refresh_request(refresh_request),
    .precharge_request(precharge_request),
    .t_refi(t_refi),
    .t_rfcab(t_rfcab),
    .t_rp(t_rp),
    .precharge_all_ready(precharge_all_ready),
    .grant_pending(column_valid || row_valid),
    .issue(refresh_issue),
    .issue_command(refresh_issue_command),
    .hold(hold),
    .refresh_running(refresh_running),
    .recovery(recovery)
  );

  grebe_channel_write_mode u_write_mode (
    .clk(clk),
    .rst_n(reset_n),
    .eligible_read(eligible_read),
    .eligible_write(eligible_write),
    .prefetch_held(prefetch_held),
    .read_hit_ready(read_hit_ready),
    .write_hit_ready(write_hit_ready),
    .read_aged(read_aged),
    .write_aged(write_aged),
    .oldest_served(oldest_served),
    .started_lines(started_lines),
    .queued_writes(queued_writes),
    .column_valid(column_valid),
    .column_write(column_write),
    .column_last(column_last),
    .hold(hold),
    .write_high(write_high),
    .write_low(write_low),
    .write_batch(write_batch),
    .read_batch(read_batch),
    .write_mode(write_mode),
    .draining(draining),
    .batch_start(batch_start)
  );

  // pickers
  logic row_names_bank;
  logic row_all_banks;
  logic demand_was_ready;

  assign row_names_bank = row_valid && (row_command == ROW_ACT || row_command == ROW_PRE);
  assign row_all_banks = refresh_grant;

  grebe_channel_column_picker #(.ENTRIES(ENTRIES)) u_column_picker (
    .clk(clk),
    .rst_n(reset_n),
    .entry_valid(entry_valid),
    .entry_eligible(entry_eligible),
    .entry_hit(entry_hit),
    .entry_write(entry_write),
    .entry_prefetch(entry_prefetch),
    .entry_timed_out(entry_timed_out),
    .entry_started(entry_started),
    .entry_spent(entry_spent),
    .entry_blocked(entry_blocked),
    .entry_bank(entry_bank),
    .ahead(ahead),
    .write_mode(write_mode),
    .draining(draining),
    .hold(hold),
    .column_bank_ready(column_bank_ready),
    .read_group_ready(read_group_ready),
    .write_group_ready(write_group_ready),
    .column_valid(column_valid),
    .column_write(column_write),
    .column_bank_group(column_bank_group),
    .row_names_bank(row_names_bank),
    .row_all_banks(row_all_banks),
    .row_bank(row_bank),
    .t_ccd_s(t_ccd_s),
    .t_wtr_s(t_wtr_s),
    .t_rtw(t_rtw),
    .grant(column_grant),
    .demand_was_ready(demand_was_ready),
    .read_hit_ready(read_hit_ready),
    .write_hit_ready(write_hit_ready)
  );

  grebe_channel_row_picker #(.ENTRIES(ENTRIES)) u_row_picker (
    .clk(clk),
    .rst_n(reset_n),
    .entry_valid(entry_valid),
    .entry_eligible(entry_eligible),
    .entry_hit(entry_hit),
    .entry_write(entry_write),
    .entry_prefetch(entry_prefetch),
    .entry_timed_out(entry_timed_out),
    .entry_blocked(entry_blocked),
    .entry_bank(entry_bank),
    .ahead(ahead),
    .write_mode(write_mode),
    .hold(hold),
    .demand_was_ready(demand_was_ready),
    .blocking_bank(blocking_bank),
    .timed_out_hit_bank(timed_out_hit_bank),
    .spent_bank(spent_bank),
    .started_hit_bank(started_hit_bank),
    .demand_hit_bank(demand_hit_bank),
    .prefetch_hit_bank(prefetch_hit_bank),
    .demand_bank(demand_bank),
    .bank_open(bank_open),
    .activate_ready(activate_ready),
    .precharge_ready(precharge_ready),
    .recent_column(recent_column),
    .activate_valid(row_valid && row_command == ROW_ACT),
    .row_names_bank(row_names_bank),
    .row_all_banks(row_all_banks),
    .row_bank(row_bank),
    .column_valid(column_valid),
    .column_bank({column_bank_group, column_bank}),
    .refresh_issue(refresh_issue),
    .refresh_issue_command(refresh_issue_command),
    .activate_grant(activate_grant),
    .precharge_grant(precharge_grant),
    .refresh_grant(refresh_grant),
    .refresh_command(refresh_command)
  );

  // PHY and completion
  grebe_channel_phy_stage u_phy (
    .clk(clk),
    .rst_n(reset_n),
    .row_valid(row_valid),
    .row_command(row_command),
    .row_bank(row_bank),
    .row_address(row_address),
    .column_valid(column_valid),
    .column_write(column_write),
    .column_bank({column_bank_group, column_bank}),
    .column_line(column_line),
    .column_beat(column_beat),
    .phy_row_valid(phy_row_valid),
    .phy_row_cmd(phy_row_cmd),
    .phy_row_bank(phy_row_bank),
    .phy_row_addr(phy_row_addr),
    .phy_col_valid(phy_col_valid),
    .phy_col_write(phy_col_write),
    .phy_col_bank(phy_col_bank),
    .phy_col_addr(phy_col_addr)
  );

  grebe_channel_completion u_completion (
    .clk(clk),
    .rst_n(reset_n),
    .column_valid(column_valid),
    .column_write(column_write),
    .column_prefetch(column_prefetch),
    .column_beat(column_beat),
    .column_map(column_map),
    .column_bank_group(column_bank_group),
    .column_bank(column_bank),
    .column_row(column_row),
    .column_line(column_line),
    .column_high(column_high),
    .column_id(column_id),
    .column_bucket(column_bucket),
    .column_sequence(column_sequence),
    .cpl_valid(cpl_valid),
    .cpl_write(cpl_write),
    .cpl_prefetch(cpl_prefetch),
    .cpl_last(cpl_last),
    .cpl_beat(cpl_beat),
    .cpl_id(cpl_id),
    .cpl_line(cpl_line),
    .cpl_bucket(cpl_bucket),
    .cpl_sequence(cpl_sequence)
  );

  // Status, from output flops of their own, because the mode and recovery
  // flops also drive the whole window.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_idle <= 1'b0;
      sts_write_mode <= 1'b0;
      sts_refresh <= 1'b0;
      sts_recovery <= 1'b1;
    end else begin
      sts_idle <= intake_empty && !refresh_running && !recovery;
      sts_write_mode <= write_mode;
      sts_refresh <= refresh_running;
      sts_recovery <= recovery;
    end
  end

endmodule
