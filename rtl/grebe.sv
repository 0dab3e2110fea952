// Grebe-MSC: four-channel GDDR7 command scheduler
module grebe
  import grebe_pkg::*;
(
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  // AXI4 read and write address channels
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [39:0]  s_axi_araddr,
  input  logic [9:0]   s_axi_arid,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [39:0]  s_axi_awaddr,
  input  logic [9:0]   s_axi_awid,

  // completions
  output logic [3:0]   cpl_valid,
  output logic [3:0]   cpl_write,
  output logic [3:0]   cpl_prefetch,
  output logic [3:0]   cpl_last,
  output logic [7:0]   cpl_beat,
  output logic [39:0]  cpl_id,
  output logic [131:0] cpl_line,

  // PHY
  output logic [3:0]   phy_row_valid,
  output logic [7:0]   phy_row_cmd,
  output logic [15:0]  phy_row_bank,
  output logic [63:0]  phy_row_addr,
  output logic [3:0]   phy_col_valid,
  output logic [3:0]   phy_col_write,
  output logic [15:0]  phy_col_bank,
  output logic [23:0]  phy_col_addr,

  // APB4
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic         apb_pready,
  output logic [31:0]  apb_prdata,
  output logic         apb_pslverr,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  localparam int REQUEST_BITS = 1 + CHANNEL_LINE_BITS + ID_BITS + BUCKET_BITS + SEQUENCE_BITS;

  // resets
  logic       core_reset_sync_n;
  logic       apb_reset_n;
  logic       config_reset_n;
  logic       core_reset_centre_n;
  logic       core_reset_pipe;
  logic [7:0] core_reset_copy;
  logic       read_intake_reset_n;
  logic       read_ordering_reset_n;
  logic       write_intake_reset_n;
  logic       write_ordering_reset_n;
  logic       stream_reset_n;
  logic       prefetch_reset_n;
  logic       register_reset_n;
  logic       access_reset_n;

  grebe_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_sync_n)
  );

  grebe_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_in_n(presetn),
    .test_mode(test_mode),
    .reset_out_n(apb_reset_n)
  );

  grebe_reset_sync u_config_reset_sync (
    .clk(clk),
    .reset_in_n(presetn),
    .test_mode(test_mode),
    .reset_out_n(config_reset_n)
  );

  // Core reset pipeline. The centre stage feeds a stage next to each partition, behind which
  // the partition has its own input stage and the top's registers beside the partition have
  // a copy of it. The top's centre units take their reset at the same depth, each from its
  // own copy of the last stage, so the whole core domain enters and leaves reset in one
  // cycle and no single stage drives the reset of the whole die.
  always_ff @(posedge clk) begin
    core_reset_centre_n <= core_reset_sync_n;
    core_reset_pipe <= core_reset_centre_n;
    core_reset_copy <= {8{core_reset_pipe}};
  end

  // test mode holds the core reset inactive so that scan controls every flop
  assign read_intake_reset_n = core_reset_copy[0] || test_mode;
  assign read_ordering_reset_n = core_reset_copy[1] || test_mode;
  assign write_intake_reset_n = core_reset_copy[2] || test_mode;
  assign write_ordering_reset_n = core_reset_copy[3] || test_mode;
  assign stream_reset_n = core_reset_copy[4] || test_mode;
  assign prefetch_reset_n = core_reset_copy[5] || test_mode;
  assign register_reset_n = core_reset_copy[6] || test_mode;
  assign access_reset_n = core_reset_copy[7] || test_mode;

  // APB bridge and registers
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic [3:0]  access_strobe;
  logic [31:0] access_rdata;
  logic        access_error;

  grebe_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .apb_reset_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .config_reset_n(config_reset_n),
    .core_reset_n(access_reset_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_word(access_word),
    .access_wdata(access_wdata),
    .access_strobe(access_strobe),
    .access_rdata(access_rdata),
    .access_error(access_error)
  );

  logic        enable;
  logic        refresh_enable;
  logic [1:0]  refresh_burst;
  logic        refresh_request;
  logic        precharge_request;
  logic        prefetch_enable;
  logic        working_map;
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
  logic [2:0]  prefetch_confidence;
  logic [2:0]  prefetch_depth;

  // captured column-command reports, next to each partition
  logic [CHANNELS-1:0]                        report_valid;
  logic [CHANNELS-1:0]                        report_write;
  logic [CHANNELS-1:0]                        report_prefetch;
  logic [CHANNELS-1:0]                        report_last;
  logic [CHANNELS-1:0][1:0]                   report_beat;
  logic [CHANNELS-1:0][ID_BITS-1:0]           report_id;
  logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0] report_line;
  logic [CHANNELS-1:0][BUCKET_BITS-1:0]       report_bucket;
  logic [CHANNELS-1:0][SEQUENCE_BITS-1:0]     report_sequence;
  logic [CHANNELS-1:0]                        report_retire_read;
  logic [CHANNELS-1:0]                        report_retire_write;
  logic [CHANNELS-1:0]                        report_retire;

  logic [CHANNELS-1:0] status_idle;
  logic [CHANNELS-1:0] status_write_mode;
  logic [CHANNELS-1:0] status_refresh;
  logic [CHANNELS-1:0] status_recovery;
  logic [CHANNELS-1:0] refresh_event;
  logic [CHANNELS-1:0] channel_prefetch_drop;
  logic                queue_prefetch_drop;

  grebe_registers u_registers (
    .clk(clk),
    .config_reset_n(config_reset_n),
    .core_reset_n(register_reset_n),
    .access_reset_n(access_reset_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_word(access_word),
    .access_wdata(access_wdata),
    .access_strobe(access_strobe),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .channel_idle(status_idle),
    .channel_write_mode(status_write_mode),
    .channel_refresh(status_refresh),
    .channel_recovery(status_recovery),
    .column_event(report_valid),
    .refresh_event(refresh_event),
    .channel_prefetch_drop(channel_prefetch_drop),
    .queue_prefetch_drop(queue_prefetch_drop),
    .enable(enable),
    .refresh_enable(refresh_enable),
    .refresh_burst(refresh_burst),
    .refresh_request(refresh_request),
    .precharge_request(precharge_request),
    .prefetch_enable(prefetch_enable),
    .working_map(working_map),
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
    .read_age(read_age),
    .prefetch_confidence(prefetch_confidence),
    .prefetch_depth(prefetch_depth)
  );

  // Configuration as one vector for the register stage next to each partition. The same
  // order unpacks it below.
  logic [163:0] configuration;

  assign configuration = {
    enable, refresh_enable, refresh_burst, refresh_request, precharge_request,
    t_ccd_s, t_ccd_l, t_rrd_s, t_rrd_l, t_rtp, t_faw, t_rcd, t_rp, t_ras, t_rc,
    t_wtr_s, t_wtr_l, t_rtw, t_wr, t_rfcab, t_refi,
    write_high, write_low, write_batch, read_batch, starve_age, write_age, read_age
  };

  logic [CHANNELS-1:0]       channel_rst_n;
  logic [CHANNELS-1:0][163:0] channel_configuration;
  logic [CHANNELS-1:0]       cfg_enable;
  logic [CHANNELS-1:0]       cfg_refresh_enable;
  logic [CHANNELS-1:0][1:0]  cfg_refresh_burst;
  logic [CHANNELS-1:0]       cfg_refresh_request;
  logic [CHANNELS-1:0]       cfg_precharge_request;
  logic [CHANNELS-1:0][3:0]  cfg_t_ccd_s;
  logic [CHANNELS-1:0][3:0]  cfg_t_ccd_l;
  logic [CHANNELS-1:0][3:0]  cfg_t_rrd_s;
  logic [CHANNELS-1:0][3:0]  cfg_t_rrd_l;
  logic [CHANNELS-1:0][3:0]  cfg_t_rtp;
  logic [CHANNELS-1:0][5:0]  cfg_t_faw;
  logic [CHANNELS-1:0][5:0]  cfg_t_rcd;
  logic [CHANNELS-1:0][5:0]  cfg_t_rp;
  logic [CHANNELS-1:0][6:0]  cfg_t_ras;
  logic [CHANNELS-1:0][6:0]  cfg_t_rc;
  logic [CHANNELS-1:0][4:0]  cfg_t_wtr_s;
  logic [CHANNELS-1:0][4:0]  cfg_t_wtr_l;
  logic [CHANNELS-1:0][4:0]  cfg_t_rtw;
  logic [CHANNELS-1:0][5:0]  cfg_t_wr;
  logic [CHANNELS-1:0][8:0]  cfg_t_rfcab;
  logic [CHANNELS-1:0][15:0] cfg_t_refi;
  logic [CHANNELS-1:0][7:0]  cfg_write_high;
  logic [CHANNELS-1:0][7:0]  cfg_write_low;
  logic [CHANNELS-1:0][9:0]  cfg_write_batch;
  logic [CHANNELS-1:0][9:0]  cfg_read_batch;
  logic [CHANNELS-1:0][7:0]  cfg_starve_age;
  logic [CHANNELS-1:0][7:0]  cfg_write_age;
  logic [CHANNELS-1:0][7:0]  cfg_read_age;

  // partition-side signals
  logic [CHANNELS-1:0]                        req_valid;
  logic [CHANNELS-1:0][1:0]                   req_kind;
  logic [CHANNELS-1:0]                        req_map;
  logic [CHANNELS-1:0][1:0]                   req_bank_group;
  logic [CHANNELS-1:0][1:0]                   req_bank;
  logic [CHANNELS-1:0][ROW_BITS-1:0]          req_row;
  logic [CHANNELS-1:0][COLUMN_BITS-1:0]       req_column;
  logic [CHANNELS-1:0][HIGH_BITS-1:0]         req_high;
  logic [CHANNELS-1:0][ID_BITS-1:0]           req_id;
  logic [CHANNELS-1:0][BUCKET_BITS-1:0]       req_bucket;
  logic [CHANNELS-1:0][SEQUENCE_BITS-1:0]     req_sequence;
  logic [CHANNELS-1:0]                        crd_read;
  logic [CHANNELS-1:0]                        crd_write;
  logic [CHANNELS-1:0]                        crd_prefetch;
  logic [CHANNELS-1:0]                        credit_read;
  logic [CHANNELS-1:0]                        credit_write;
  logic [CHANNELS-1:0]                        credit_prefetch;
  logic [CHANNELS-1:0][CHANNELS-1:0]          ord_valid;
  logic [CHANNELS-1:0][CHANNELS-1:0]          ord_write;
  logic [CHANNELS-1:0][BUCKET_BITS*CHANNELS-1:0]   ord_bucket;
  logic [CHANNELS-1:0][SEQUENCE_BITS*CHANNELS-1:0] ord_sequence;
  logic [CHANNELS-1:0]                        channel_cpl_valid;
  logic [CHANNELS-1:0]                        channel_cpl_write;
  logic [CHANNELS-1:0]                        channel_cpl_prefetch;
  logic [CHANNELS-1:0]                        channel_cpl_last;
  logic [CHANNELS-1:0][1:0]                   channel_cpl_beat;
  logic [CHANNELS-1:0][ID_BITS-1:0]           channel_cpl_id;
  logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0] channel_cpl_line;
  logic [CHANNELS-1:0][BUCKET_BITS-1:0]       channel_cpl_bucket;
  logic [CHANNELS-1:0][SEQUENCE_BITS-1:0]     channel_cpl_sequence;
  logic [CHANNELS-1:0]                        sts_idle;
  logic [CHANNELS-1:0]                        sts_write_mode;
  logic [CHANNELS-1:0]                        sts_refresh;
  logic [CHANNELS-1:0]                        sts_recovery;
  logic [CHANNELS-1:0]                        sts_prefetch_drop;

  // AXI intake
  logic                         read_bucket_full_or_filling;
  logic                         read_head_retiring;
  logic                         read_head_valid;
  logic                         read_head_map;
  logic [LINE_BITS-1:0]         read_head_line;
  logic [ID_BITS-1:0]           read_head_id;
  logic [BUCKET_BITS-1:0]       read_head_bucket;
  logic [(1<<BUCKET_BITS)-1:0]  read_head_select;
  logic                         read_blocked;
  logic [SEQUENCE_BITS-1:0]     read_sequence;
  logic                         read_pop;
  logic                         write_bucket_full_or_filling;
  logic                         write_head_retiring;
  logic                         write_head_valid;
  logic                         write_head_map;
  logic [LINE_BITS-1:0]         write_head_line;
  logic [ID_BITS-1:0]           write_head_id;
  logic [BUCKET_BITS-1:0]       write_head_bucket;
  logic [(1<<BUCKET_BITS)-1:0]  write_head_select;
  logic                         write_blocked;
  logic [SEQUENCE_BITS-1:0]     write_sequence;
  logic                         write_pop;
  logic [CHANNELS-1:0]          read_room;
  logic [CHANNELS-1:0]          write_room;
  logic                         sweep_active;
  logic                         read_accept;
  logic                         write_accept;

  assign read_accept = enable && !(|status_recovery) && !sweep_active && (&read_room);
  assign write_accept = enable && !(|status_recovery) && !sweep_active && (&write_room);

  grebe_axi_intake u_read_intake (
    .clk(clk),
    .rst_n(read_intake_reset_n),
    .axi_valid(s_axi_arvalid),
    .axi_ready(s_axi_arready),
    .axi_addr(s_axi_araddr),
    .axi_id(s_axi_arid),
    .map_select(working_map),
    .accept_enable(read_accept),
    .bucket_full_or_filling(read_bucket_full_or_filling),
    .head_retiring(read_head_retiring),
    .head_valid(read_head_valid),
    .head_map(read_head_map),
    .head_line(read_head_line),
    .head_id(read_head_id),
    .head_bucket(read_head_bucket),
    .head_select(read_head_select),
    .head_pop(read_pop)
  );

  grebe_axi_intake u_write_intake (
    .clk(clk),
    .rst_n(write_intake_reset_n),
    .axi_valid(s_axi_awvalid),
    .axi_ready(s_axi_awready),
    .axi_addr(s_axi_awaddr),
    .axi_id(s_axi_awid),
    .map_select(working_map),
    .accept_enable(write_accept),
    .bucket_full_or_filling(write_bucket_full_or_filling),
    .head_retiring(write_head_retiring),
    .head_valid(write_head_valid),
    .head_map(write_head_map),
    .head_line(write_head_line),
    .head_id(write_head_id),
    .head_bucket(write_head_bucket),
    .head_select(write_head_select),
    .head_pop(write_pop)
  );

  // ordering
  grebe_ordering u_read_ordering (
    .clk(clk),
    .rst_n(read_ordering_reset_n),
    .scan_en(scan_en),
    .head_bucket(read_head_bucket),
    .head_select(read_head_select),
    .blocked(read_blocked),
    .sequence_number(read_sequence),
    .pop(read_pop),
    .bucket_full_or_filling(read_bucket_full_or_filling),
    .head_retiring(read_head_retiring),
    .retire_valid(report_retire_read),
    .retire_bucket(report_bucket),
    .retire_sequence(report_sequence)
  );

  grebe_ordering u_write_ordering (
    .clk(clk),
    .rst_n(write_ordering_reset_n),
    .scan_en(scan_en),
    .head_bucket(write_head_bucket),
    .head_select(write_head_select),
    .blocked(write_blocked),
    .sequence_number(write_sequence),
    .pop(write_pop),
    .bucket_full_or_filling(write_bucket_full_or_filling),
    .head_retiring(write_head_retiring),
    .retire_valid(report_retire_write),
    .retire_bucket(report_bucket),
    .retire_sequence(report_sequence)
  );

  assign read_pop = read_head_valid && !read_blocked;
  assign write_pop = write_head_valid && !write_blocked;

  // requests as the dispatch queues hold them
  logic [REQUEST_BITS-1:0] read_request;
  logic [REQUEST_BITS-1:0] write_request;

  assign read_request = {read_head_map, read_head_line[LINE_BITS-1:2], read_head_id, read_head_bucket, read_sequence};
  assign write_request = {write_head_map, write_head_line[LINE_BITS-1:2], write_head_id, write_head_bucket, write_sequence};

  // stream table and prefetch queue
  logic                 way_read_enable;
  logic [6:0]           way_read_address;
  logic [63:0]          way0_read_data;
  logic [63:0]          way1_read_data;
  logic                 way0_write_enable;
  logic                 way1_write_enable;
  logic [6:0]           way_write_address;
  logic [63:0]          way_write_data;
  logic                 candidate_valid;
  logic [LINE_BITS-1:0] candidate_line;
  logic                 queue_read_enable;
  logic [6:0]           queue_read_address;
  logic [63:0]          queue_read_data;
  logic                 queue_write_enable;
  logic [6:0]           queue_write_address;
  logic [63:0]          queue_write_data;
  logic                 prefetch_head_valid;
  logic [LINE_BITS-1:0] prefetch_head_line;
  logic [CHANNELS-1:0]  prefetch_grant;

  grebe_stream_table u_stream_table (
    .clk(clk),
    .rst_n(stream_reset_n),
    .enable(prefetch_enable),
    .confidence_threshold(prefetch_confidence),
    .depth(prefetch_depth),
    .lookup_valid(read_pop),
    .lookup_line(read_head_line),
    .sweep_active(sweep_active),
    .way_read_enable(way_read_enable),
    .way_read_address(way_read_address),
    .way0_read_data(way0_read_data),
    .way1_read_data(way1_read_data),
    .way0_write_enable(way0_write_enable),
    .way1_write_enable(way1_write_enable),
    .way_write_address(way_write_address),
    .way_write_data(way_write_data),
    .candidate_valid(candidate_valid),
    .candidate_line(candidate_line)
  );

  grebe_sram_128x64 u_stream_way0 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(way_read_enable),
    .read_address(way_read_address),
    .read_data(way0_read_data),
    .write_enable(way0_write_enable),
    .write_address(way_write_address),
    .write_data(way_write_data)
  );

  grebe_sram_128x64 u_stream_way1 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(way_read_enable),
    .read_address(way_read_address),
    .read_data(way1_read_data),
    .write_enable(way1_write_enable),
    .write_address(way_write_address),
    .write_data(way_write_data)
  );

  grebe_prefetch_queue u_prefetch (
    .clk(clk),
    .rst_n(prefetch_reset_n),
    .enable(prefetch_enable),
    .push_valid(candidate_valid),
    .push_line(candidate_line),
    .drop(queue_prefetch_drop),
    .read_enable(queue_read_enable),
    .read_address(queue_read_address),
    .read_data(queue_read_data),
    .write_enable(queue_write_enable),
    .write_address(queue_write_address),
    .write_data(queue_write_data),
    .head_valid(prefetch_head_valid),
    .head_line(prefetch_head_line),
    .head_pop(|prefetch_grant)
  );

  grebe_sram_128x64 u_prefetch_queue (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(queue_read_enable),
    .read_address(queue_read_address),
    .read_data(queue_read_data),
    .write_enable(queue_write_enable),
    .write_address(queue_write_address),
    .write_data(queue_write_data)
  );

  // dispatch and the registers next to each partition
  logic [CHANNELS-1:0] dispatch_reset_n;
  logic [CHANNELS-1:0] read_valid;
  logic [CHANNELS-1:0] write_valid;
  logic [CHANNELS-1:0] prefetch_open;
  logic [CHANNELS-1:0] read_credit_left;
  logic [CHANNELS-1:0] write_credit_left;

  assign report_retire = report_retire_read | report_retire_write;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    assign read_valid[channel] = read_pop && read_head_line[1:0] == 2'(channel);
    assign write_valid[channel] = write_pop && write_head_line[1:0] == 2'(channel);

    // The prefetch grant is formed here from the dispatch unit's flags and the demand
    // requests leaving the intake, so that the pop of the prefetch queue does not wait for
    // a round trip to the dispatch units at the partitions.
    assign prefetch_grant[channel] = prefetch_head_valid && prefetch_head_line[1:0] == 2'(channel)
                                   && prefetch_open[channel]
                                   && !(read_valid[channel] && read_credit_left[channel])
                                   && !(write_valid[channel] && write_credit_left[channel]);

    grebe_dispatch u_dispatch (
      .clk(clk),
      .rst_n(dispatch_reset_n[channel]),
      .scan_en(scan_en),
      .read_valid(read_valid[channel]),
      .read_request(read_request),
      .write_valid(write_valid[channel]),
      .write_request(write_request),
      .read_room(read_room[channel]),
      .write_room(write_room[channel]),
      .prefetch_open(prefetch_open[channel]),
      .read_credit_left(read_credit_left[channel]),
      .write_credit_left(write_credit_left[channel]),
      .prefetch_grant(prefetch_grant[channel]),
      .prefetch_line(prefetch_head_line[LINE_BITS-1:2]),
      .prefetch_map(working_map),
      .credit_read(credit_read[channel]),
      .credit_write(credit_write[channel]),
      .credit_prefetch(credit_prefetch[channel]),
      .req_valid(req_valid[channel]),
      .req_kind(req_kind[channel]),
      .req_map(req_map[channel]),
      .req_bank_group(req_bank_group[channel]),
      .req_bank(req_bank[channel]),
      .req_row(req_row[channel]),
      .req_column(req_column[channel]),
      .req_high(req_high[channel]),
      .req_id(req_id[channel]),
      .req_bucket(req_bucket[channel]),
      .req_sequence(req_sequence[channel])
    );

    grebe_partition_port #(
      .CONFIG_BITS($bits(configuration))
    ) u_partition_port (
      .clk(clk),
      .test_mode(test_mode),
      .core_reset_centre_n(core_reset_centre_n),
      .channel_rst_n(channel_rst_n[channel]),
      .dispatch_reset_n(dispatch_reset_n[channel]),
      .configuration(configuration),
      .channel_configuration(channel_configuration[channel]),
      .crd_read(crd_read[channel]),
      .crd_write(crd_write[channel]),
      .crd_prefetch(crd_prefetch[channel]),
      .sts_idle(sts_idle[channel]),
      .sts_write_mode(sts_write_mode[channel]),
      .sts_refresh(sts_refresh[channel]),
      .sts_recovery(sts_recovery[channel]),
      .sts_prefetch_drop(sts_prefetch_drop[channel]),
      .phy_row_valid(phy_row_valid[channel]),
      .phy_row_cmd(phy_row_cmd[2*channel +: 2]),
      .credit_read(credit_read[channel]),
      .credit_write(credit_write[channel]),
      .credit_prefetch(credit_prefetch[channel]),
      .status_idle(status_idle[channel]),
      .status_write_mode(status_write_mode[channel]),
      .status_refresh(status_refresh[channel]),
      .status_recovery(status_recovery[channel]),
      .prefetch_drop(channel_prefetch_drop[channel]),
      .refresh_event(refresh_event[channel]),
      .cpl_valid(channel_cpl_valid[channel]),
      .cpl_write(channel_cpl_write[channel]),
      .cpl_prefetch(channel_cpl_prefetch[channel]),
      .cpl_last(channel_cpl_last[channel]),
      .cpl_beat(channel_cpl_beat[channel]),
      .cpl_id(channel_cpl_id[channel]),
      .cpl_line(channel_cpl_line[channel]),
      .cpl_bucket(channel_cpl_bucket[channel]),
      .cpl_sequence(channel_cpl_sequence[channel]),
      .report_valid(report_valid[channel]),
      .report_write(report_write[channel]),
      .report_prefetch(report_prefetch[channel]),
      .report_last(report_last[channel]),
      .report_beat(report_beat[channel]),
      .report_id(report_id[channel]),
      .report_line(report_line[channel]),
      .report_bucket(report_bucket[channel]),
      .report_sequence(report_sequence[channel]),
      .report_retire_read(report_retire_read[channel]),
      .report_retire_write(report_retire_write[channel]),
      .slot_retire(report_retire),
      .slot_write(report_write),
      .slot_bucket(report_bucket),
      .slot_sequence(report_sequence),
      .ord_valid(ord_valid[channel]),
      .ord_write(ord_write[channel]),
      .ord_bucket(ord_bucket[channel]),
      .ord_sequence(ord_sequence[channel])
    );

    assign {
      cfg_enable[channel], cfg_refresh_enable[channel], cfg_refresh_burst[channel],
      cfg_refresh_request[channel], cfg_precharge_request[channel],
      cfg_t_ccd_s[channel], cfg_t_ccd_l[channel], cfg_t_rrd_s[channel], cfg_t_rrd_l[channel],
      cfg_t_rtp[channel], cfg_t_faw[channel], cfg_t_rcd[channel], cfg_t_rp[channel],
      cfg_t_ras[channel], cfg_t_rc[channel],
      cfg_t_wtr_s[channel], cfg_t_wtr_l[channel], cfg_t_rtw[channel], cfg_t_wr[channel],
      cfg_t_rfcab[channel], cfg_t_refi[channel],
      cfg_write_high[channel], cfg_write_low[channel], cfg_write_batch[channel],
      cfg_read_batch[channel], cfg_starve_age[channel], cfg_write_age[channel],
      cfg_read_age[channel]
    } = channel_configuration[channel];

    // completion port, with the channel as addr[8:7]
    assign cpl_valid[channel] = report_valid[channel];
    assign cpl_write[channel] = report_write[channel];
    assign cpl_prefetch[channel] = report_prefetch[channel];
    assign cpl_last[channel] = report_last[channel];
    assign cpl_beat[2*channel +: 2] = report_beat[channel];
    assign cpl_id[ID_BITS*channel +: ID_BITS] = report_id[channel];
    assign cpl_line[LINE_BITS*channel +: LINE_BITS] = {report_line[channel],
                                                       report_valid[channel] ? 2'(channel) : 2'd0};
  end

  // Scan outputs
  // Every scan output reads 0 while scan_en is low, so the chain tails never reach the test pins in
  // functional use. The chains, the top's own included, are stitched in the layout, so here the tails
  // of the top's chains are 0 and those of the partitions' chains are their scan outputs.
  logic [36:0] scan_tail;

  assign scan_tail[36:32] = '0;
  assign scan_out = scan_tail & {37{scan_en}};

  // channel partitions, with the PHY ports straight from their outputs
  grebe_channel u_channel0 (
    .clk(clk),
    .rst_n(channel_rst_n[0]),
    .req_valid(req_valid[0]),
    .req_kind(req_kind[0]),
    .req_map(req_map[0]),
    .req_bank_group(req_bank_group[0]),
    .req_bank(req_bank[0]),
    .req_row(req_row[0]),
    .req_column(req_column[0]),
    .req_high(req_high[0]),
    .req_id(req_id[0]),
    .req_bucket(req_bucket[0]),
    .req_sequence(req_sequence[0]),
    .crd_read(crd_read[0]),
    .crd_write(crd_write[0]),
    .crd_prefetch(crd_prefetch[0]),
    .ord_valid(ord_valid[0]),
    .ord_write(ord_write[0]),
    .ord_bucket(ord_bucket[0]),
    .ord_sequence(ord_sequence[0]),
    .cpl_valid(channel_cpl_valid[0]),
    .cpl_write(channel_cpl_write[0]),
    .cpl_prefetch(channel_cpl_prefetch[0]),
    .cpl_last(channel_cpl_last[0]),
    .cpl_beat(channel_cpl_beat[0]),
    .cpl_id(channel_cpl_id[0]),
    .cpl_line(channel_cpl_line[0]),
    .cpl_bucket(channel_cpl_bucket[0]),
    .cpl_sequence(channel_cpl_sequence[0]),
    .cfg_enable(cfg_enable[0]),
    .cfg_refresh_enable(cfg_refresh_enable[0]),
    .cfg_refresh_burst(cfg_refresh_burst[0]),
    .cfg_refresh_request(cfg_refresh_request[0]),
    .cfg_precharge_request(cfg_precharge_request[0]),
    .cfg_t_ccd_s(cfg_t_ccd_s[0]),
    .cfg_t_ccd_l(cfg_t_ccd_l[0]),
    .cfg_t_rrd_s(cfg_t_rrd_s[0]),
    .cfg_t_rrd_l(cfg_t_rrd_l[0]),
    .cfg_t_rtp(cfg_t_rtp[0]),
    .cfg_t_faw(cfg_t_faw[0]),
    .cfg_t_rcd(cfg_t_rcd[0]),
    .cfg_t_rp(cfg_t_rp[0]),
    .cfg_t_ras(cfg_t_ras[0]),
    .cfg_t_rc(cfg_t_rc[0]),
    .cfg_t_wtr_s(cfg_t_wtr_s[0]),
    .cfg_t_wtr_l(cfg_t_wtr_l[0]),
    .cfg_t_rtw(cfg_t_rtw[0]),
    .cfg_t_wr(cfg_t_wr[0]),
    .cfg_t_rfcab(cfg_t_rfcab[0]),
    .cfg_t_refi(cfg_t_refi[0]),
    .cfg_write_high(cfg_write_high[0]),
    .cfg_write_low(cfg_write_low[0]),
    .cfg_write_batch(cfg_write_batch[0]),
    .cfg_read_batch(cfg_read_batch[0]),
    .cfg_starve_age(cfg_starve_age[0]),
    .cfg_write_age(cfg_write_age[0]),
    .cfg_read_age(cfg_read_age[0]),
    .sts_idle(sts_idle[0]),
    .sts_write_mode(sts_write_mode[0]),
    .sts_refresh(sts_refresh[0]),
    .sts_recovery(sts_recovery[0]),
    .sts_prefetch_drop(sts_prefetch_drop[0]),
    .phy_row_valid(phy_row_valid[0]),
    .phy_row_cmd(phy_row_cmd[1:0]),
    .phy_row_bank(phy_row_bank[3:0]),
    .phy_row_addr(phy_row_addr[15:0]),
    .phy_col_valid(phy_col_valid[0]),
    .phy_col_write(phy_col_write[0]),
    .phy_col_bank(phy_col_bank[3:0]),
    .phy_col_addr(phy_col_addr[5:0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_tail[7:0])
  );

  grebe_channel u_channel1 (
    .clk(clk),
    .rst_n(channel_rst_n[1]),
    .req_valid(req_valid[1]),
    .req_kind(req_kind[1]),
    .req_map(req_map[1]),
    .req_bank_group(req_bank_group[1]),
    .req_bank(req_bank[1]),
    .req_row(req_row[1]),
    .req_column(req_column[1]),
    .req_high(req_high[1]),
    .req_id(req_id[1]),
    .req_bucket(req_bucket[1]),
    .req_sequence(req_sequence[1]),
    .crd_read(crd_read[1]),
    .crd_write(crd_write[1]),
    .crd_prefetch(crd_prefetch[1]),
    .ord_valid(ord_valid[1]),
    .ord_write(ord_write[1]),
    .ord_bucket(ord_bucket[1]),
    .ord_sequence(ord_sequence[1]),
    .cpl_valid(channel_cpl_valid[1]),
    .cpl_write(channel_cpl_write[1]),
    .cpl_prefetch(channel_cpl_prefetch[1]),
    .cpl_last(channel_cpl_last[1]),
    .cpl_beat(channel_cpl_beat[1]),
    .cpl_id(channel_cpl_id[1]),
    .cpl_line(channel_cpl_line[1]),
    .cpl_bucket(channel_cpl_bucket[1]),
    .cpl_sequence(channel_cpl_sequence[1]),
    .cfg_enable(cfg_enable[1]),
    .cfg_refresh_enable(cfg_refresh_enable[1]),
    .cfg_refresh_burst(cfg_refresh_burst[1]),
    .cfg_refresh_request(cfg_refresh_request[1]),
    .cfg_precharge_request(cfg_precharge_request[1]),
    .cfg_t_ccd_s(cfg_t_ccd_s[1]),
    .cfg_t_ccd_l(cfg_t_ccd_l[1]),
    .cfg_t_rrd_s(cfg_t_rrd_s[1]),
    .cfg_t_rrd_l(cfg_t_rrd_l[1]),
    .cfg_t_rtp(cfg_t_rtp[1]),
    .cfg_t_faw(cfg_t_faw[1]),
    .cfg_t_rcd(cfg_t_rcd[1]),
    .cfg_t_rp(cfg_t_rp[1]),
    .cfg_t_ras(cfg_t_ras[1]),
    .cfg_t_rc(cfg_t_rc[1]),
    .cfg_t_wtr_s(cfg_t_wtr_s[1]),
    .cfg_t_wtr_l(cfg_t_wtr_l[1]),
    .cfg_t_rtw(cfg_t_rtw[1]),
    .cfg_t_wr(cfg_t_wr[1]),
    .cfg_t_rfcab(cfg_t_rfcab[1]),
    .cfg_t_refi(cfg_t_refi[1]),
    .cfg_write_high(cfg_write_high[1]),
    .cfg_write_low(cfg_write_low[1]),
    .cfg_write_batch(cfg_write_batch[1]),
    .cfg_read_batch(cfg_read_batch[1]),
    .cfg_starve_age(cfg_starve_age[1]),
    .cfg_write_age(cfg_write_age[1]),
    .cfg_read_age(cfg_read_age[1]),
    .sts_idle(sts_idle[1]),
    .sts_write_mode(sts_write_mode[1]),
    .sts_refresh(sts_refresh[1]),
    .sts_recovery(sts_recovery[1]),
    .sts_prefetch_drop(sts_prefetch_drop[1]),
    .phy_row_valid(phy_row_valid[1]),
    .phy_row_cmd(phy_row_cmd[3:2]),
    .phy_row_bank(phy_row_bank[7:4]),
    .phy_row_addr(phy_row_addr[31:16]),
    .phy_col_valid(phy_col_valid[1]),
    .phy_col_write(phy_col_write[1]),
    .phy_col_bank(phy_col_bank[7:4]),
    .phy_col_addr(phy_col_addr[11:6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_tail[15:8])
  );

  grebe_channel u_channel2 (
    .clk(clk),
    .rst_n(channel_rst_n[2]),
    .req_valid(req_valid[2]),
    .req_kind(req_kind[2]),
    .req_map(req_map[2]),
    .req_bank_group(req_bank_group[2]),
    .req_bank(req_bank[2]),
    .req_row(req_row[2]),
    .req_column(req_column[2]),
    .req_high(req_high[2]),
    .req_id(req_id[2]),
    .req_bucket(req_bucket[2]),
    .req_sequence(req_sequence[2]),
    .crd_read(crd_read[2]),
    .crd_write(crd_write[2]),
    .crd_prefetch(crd_prefetch[2]),
    .ord_valid(ord_valid[2]),
    .ord_write(ord_write[2]),
    .ord_bucket(ord_bucket[2]),
    .ord_sequence(ord_sequence[2]),
    .cpl_valid(channel_cpl_valid[2]),
    .cpl_write(channel_cpl_write[2]),
    .cpl_prefetch(channel_cpl_prefetch[2]),
    .cpl_last(channel_cpl_last[2]),
    .cpl_beat(channel_cpl_beat[2]),
    .cpl_id(channel_cpl_id[2]),
    .cpl_line(channel_cpl_line[2]),
    .cpl_bucket(channel_cpl_bucket[2]),
    .cpl_sequence(channel_cpl_sequence[2]),
    .cfg_enable(cfg_enable[2]),
    .cfg_refresh_enable(cfg_refresh_enable[2]),
    .cfg_refresh_burst(cfg_refresh_burst[2]),
    .cfg_refresh_request(cfg_refresh_request[2]),
    .cfg_precharge_request(cfg_precharge_request[2]),
    .cfg_t_ccd_s(cfg_t_ccd_s[2]),
    .cfg_t_ccd_l(cfg_t_ccd_l[2]),
    .cfg_t_rrd_s(cfg_t_rrd_s[2]),
    .cfg_t_rrd_l(cfg_t_rrd_l[2]),
    .cfg_t_rtp(cfg_t_rtp[2]),
    .cfg_t_faw(cfg_t_faw[2]),
    .cfg_t_rcd(cfg_t_rcd[2]),
    .cfg_t_rp(cfg_t_rp[2]),
    .cfg_t_ras(cfg_t_ras[2]),
    .cfg_t_rc(cfg_t_rc[2]),
    .cfg_t_wtr_s(cfg_t_wtr_s[2]),
    .cfg_t_wtr_l(cfg_t_wtr_l[2]),
    .cfg_t_rtw(cfg_t_rtw[2]),
    .cfg_t_wr(cfg_t_wr[2]),
    .cfg_t_rfcab(cfg_t_rfcab[2]),
    .cfg_t_refi(cfg_t_refi[2]),
    .cfg_write_high(cfg_write_high[2]),
    .cfg_write_low(cfg_write_low[2]),
    .cfg_write_batch(cfg_write_batch[2]),
    .cfg_read_batch(cfg_read_batch[2]),
    .cfg_starve_age(cfg_starve_age[2]),
    .cfg_write_age(cfg_write_age[2]),
    .cfg_read_age(cfg_read_age[2]),
    .sts_idle(sts_idle[2]),
    .sts_write_mode(sts_write_mode[2]),
    .sts_refresh(sts_refresh[2]),
    .sts_recovery(sts_recovery[2]),
    .sts_prefetch_drop(sts_prefetch_drop[2]),
    .phy_row_valid(phy_row_valid[2]),
    .phy_row_cmd(phy_row_cmd[5:4]),
    .phy_row_bank(phy_row_bank[11:8]),
    .phy_row_addr(phy_row_addr[47:32]),
    .phy_col_valid(phy_col_valid[2]),
    .phy_col_write(phy_col_write[2]),
    .phy_col_bank(phy_col_bank[11:8]),
    .phy_col_addr(phy_col_addr[17:12]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_tail[23:16])
  );

  grebe_channel u_channel3 (
    .clk(clk),
    .rst_n(channel_rst_n[3]),
    .req_valid(req_valid[3]),
    .req_kind(req_kind[3]),
    .req_map(req_map[3]),
    .req_bank_group(req_bank_group[3]),
    .req_bank(req_bank[3]),
    .req_row(req_row[3]),
    .req_column(req_column[3]),
    .req_high(req_high[3]),
    .req_id(req_id[3]),
    .req_bucket(req_bucket[3]),
    .req_sequence(req_sequence[3]),
    .crd_read(crd_read[3]),
    .crd_write(crd_write[3]),
    .crd_prefetch(crd_prefetch[3]),
    .ord_valid(ord_valid[3]),
    .ord_write(ord_write[3]),
    .ord_bucket(ord_bucket[3]),
    .ord_sequence(ord_sequence[3]),
    .cpl_valid(channel_cpl_valid[3]),
    .cpl_write(channel_cpl_write[3]),
    .cpl_prefetch(channel_cpl_prefetch[3]),
    .cpl_last(channel_cpl_last[3]),
    .cpl_beat(channel_cpl_beat[3]),
    .cpl_id(channel_cpl_id[3]),
    .cpl_line(channel_cpl_line[3]),
    .cpl_bucket(channel_cpl_bucket[3]),
    .cpl_sequence(channel_cpl_sequence[3]),
    .cfg_enable(cfg_enable[3]),
    .cfg_refresh_enable(cfg_refresh_enable[3]),
    .cfg_refresh_burst(cfg_refresh_burst[3]),
    .cfg_refresh_request(cfg_refresh_request[3]),
    .cfg_precharge_request(cfg_precharge_request[3]),
    .cfg_t_ccd_s(cfg_t_ccd_s[3]),
    .cfg_t_ccd_l(cfg_t_ccd_l[3]),
    .cfg_t_rrd_s(cfg_t_rrd_s[3]),
    .cfg_t_rrd_l(cfg_t_rrd_l[3]),
    .cfg_t_rtp(cfg_t_rtp[3]),
    .cfg_t_faw(cfg_t_faw[3]),
    .cfg_t_rcd(cfg_t_rcd[3]),
    .cfg_t_rp(cfg_t_rp[3]),
    .cfg_t_ras(cfg_t_ras[3]),
    .cfg_t_rc(cfg_t_rc[3]),
    .cfg_t_wtr_s(cfg_t_wtr_s[3]),
    .cfg_t_wtr_l(cfg_t_wtr_l[3]),
    .cfg_t_rtw(cfg_t_rtw[3]),
    .cfg_t_wr(cfg_t_wr[3]),
    .cfg_t_rfcab(cfg_t_rfcab[3]),
    .cfg_t_refi(cfg_t_refi[3]),
    .cfg_write_high(cfg_write_high[3]),
    .cfg_write_low(cfg_write_low[3]),
    .cfg_write_batch(cfg_write_batch[3]),
    .cfg_read_batch(cfg_read_batch[3]),
    .cfg_starve_age(cfg_starve_age[3]),
    .cfg_write_age(cfg_write_age[3]),
    .cfg_read_age(cfg_read_age[3]),
    .sts_idle(sts_idle[3]),
    .sts_write_mode(sts_write_mode[3]),
    .sts_refresh(sts_refresh[3]),
    .sts_recovery(sts_recovery[3]),
    .sts_prefetch_drop(sts_prefetch_drop[3]),
    .phy_row_valid(phy_row_valid[3]),
    .phy_row_cmd(phy_row_cmd[7:6]),
    .phy_row_bank(phy_row_bank[15:12]),
    .phy_row_addr(phy_row_addr[63:48]),
    .phy_col_valid(phy_col_valid[3]),
    .phy_col_write(phy_col_write[3]),
    .phy_col_bank(phy_col_bank[15:12]),
    .phy_col_addr(phy_col_addr[23:18]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_tail[31:24])
  );

endmodule
