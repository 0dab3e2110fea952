// Self-checking top-level testbench of grebe
module grebe_tb;
  import grebe_ref_pkg::*;

  // run selection
  string  test_name;
  string  inject;
  real    period_ns;
  int     seed;
  longint watchdog_cycles;

  // clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  longint cycle;

  // AXI4 address channels
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [39:0] s_axi_araddr;
  logic [9:0]  s_axi_arid;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [39:0] s_axi_awaddr;
  logic [9:0]  s_axi_awid;

  // completions
  logic [3:0]   cpl_valid;
  logic [3:0]   cpl_write;
  logic [3:0]   cpl_prefetch;
  logic [3:0]   cpl_last;
  logic [7:0]   cpl_beat;
  logic [39:0]  cpl_id;
  logic [131:0] cpl_line;

  // PHY commands
  logic [3:0]  phy_row_valid;
  logic [7:0]  phy_row_cmd;
  logic [15:0] phy_row_bank;
  logic [63:0] phy_row_addr;
  logic [3:0]  phy_col_valid;
  logic [3:0]  phy_col_write;
  logic [15:0] phy_col_bank;
  logic [23:0] phy_col_addr;

  // APB4
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic        apb_pready;
  logic [31:0] apb_prdata;
  logic        apb_pslverr;

  // test
  logic        scan_en;
  logic        test_mode;
  logic [36:0] scan_in;
  logic [36:0] scan_out;

  grebe dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arid(s_axi_arid),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awid(s_axi_awid),
    .cpl_valid(cpl_valid),
    .cpl_write(cpl_write),
    .cpl_prefetch(cpl_prefetch),
    .cpl_last(cpl_last),
    .cpl_beat(cpl_beat),
    .cpl_id(cpl_id),
    .cpl_line(cpl_line),
    .phy_row_valid(phy_row_valid),
    .phy_row_cmd(phy_row_cmd),
    .phy_row_bank(phy_row_bank),
    .phy_row_addr(phy_row_addr),
    .phy_col_valid(phy_col_valid),
    .phy_col_write(phy_col_write),
    .phy_col_bank(phy_col_bank),
    .phy_col_addr(phy_col_addr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    clk = 1'b0;
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  // The APB clock starts 3 ns late, so that its edges drift against the core's.
  localparam real APB_PERIOD_NS = 10.0;

  initial begin
    pclk = 1'b0;
    #(APB_PERIOD_NS * 0.3ns);
    forever #(APB_PERIOD_NS * 0.5ns) pclk = ~pclk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // reset tracking as the checkers see it

  int     reset_low_samples;
  logic   rst_n_sampled;
  logic   core_quiet;
  logic   core_reset_taken;
  logic   core_release;
  logic   reset_window;
  logic   rst_n_was_high;

  initial begin
    reset_low_samples = 0;
    rst_n_sampled = 1'b0;
  end

  always @(posedge clk) begin
    rst_n_sampled <= rst_n;
    reset_low_samples <= rst_n ? 0 : reset_low_samples + 1;
  end

  assign core_quiet = reset_low_samples >= RESET_SETTLE_CYCLES;
  assign core_reset_taken = reset_low_samples == RESET_SETTLE_CYCLES;
  assign core_release = rst_n_sampled && !rst_n_was_high;
  assign reset_window = !rst_n_sampled;

  initial rst_n_was_high = 1'b0;
  always @(posedge clk) rst_n_was_high <= rst_n_sampled;

  // Nothing is judged before the first core reset has acted, because a netlist starts
  // from random or all-ones state. A scan shift scrambles the state again, so the
  // checkers stand down from its first cycle until the next core reset has acted. That
  // reset counts only with scan_en and test_mode low, since test mode holds the
  // design's resets off.
  logic scan_active;
  logic reset_acted;
  logic powered_up;
  logic armed;
  logic armed_after_reset;
  logic scan_scrambled;

  assign scan_active = scan_en !== 1'b0 || test_mode !== 1'b0;
  assign reset_acted = core_reset_taken && !scan_active;

  initial begin
    armed_after_reset = 1'b0;
    scan_scrambled = 1'b0;
  end

  always @(posedge clk) begin
    if (reset_acted) armed_after_reset <= 1'b1;
    if (scan_active) scan_scrambled <= 1'b1;
    else if (reset_acted) scan_scrambled <= 1'b0;
  end

  assign powered_up = armed_after_reset || reset_acted;
  assign armed = (armed_after_reset && !scan_scrambled) || reset_acted;

  // ------------------------------------------------------------------
  // register shadow, working map and the settings the checkers follow

  logic [31:0] shadow [16];
  logic        working_map;
  logic        prefetch_allowed;
  logic        apb_busy;
  longint      config_changed;
  timing_t     timing;
  logic        ctrl_enable;
  logic        ctrl_refresh_enable;
  logic [1:0]  ctrl_refresh_burst;
  logic        ctrl_prefetch_enable;
  logic        config_settled;
  logic        refresh_checked;
  logic        refresh_checked_before;
  logic        refresh_restart;
  logic        latency_checking;

  function automatic void reset_shadow();
    for (int r = 0; r < 16; r++) begin
      shadow[r] = reset_value(12'(4 * r));
    end
    config_changed = cycle;
  endfunction

  initial begin
    reset_shadow();
    config_changed = 0;
    working_map = 1'b0;
    prefetch_allowed = 1'b0;
    apb_busy = 1'b0;
    refresh_checked_before = 1'b0;
  end

  // A change reaches the core before apb_pready returns; 64 cycles covers both crossings.
  localparam int CONFIG_SETTLE_CYCLES = 64;

  // Tasks read the shadow through this, since a continuous assignment settles only once
  // the task waits.
  function automatic timing_t current_timing();
    return decode_timing(shadow[REG_TIMING0 >> 2], shadow[REG_TIMING1 >> 2],
                         shadow[REG_TIMING2 >> 2], shadow[REG_TIMING3 >> 2]);
  endfunction

  always_comb begin
    timing = decode_timing(shadow[REG_TIMING0 >> 2], shadow[REG_TIMING1 >> 2],
                           shadow[REG_TIMING2 >> 2], shadow[REG_TIMING3 >> 2]);
    if (inject == "refresh") timing.t_refi = timing.t_refi / 2;
  end

  // The checkers take a timing change 16 cycles late. A write lands before the shadow
  // changes, and only while no command is in flight, but presetn clears the registers
  // a few cycles after it falls, and commands granted before that keep the old values.
  localparam int TIMING_LAG_CYCLES = 16;
  timing_t checked_timing;
  timing_t timing_target;
  longint  timing_target_cycle;

  initial begin
    checked_timing = default_timing();
    timing_target = default_timing();
    timing_target_cycle = 0;
  end

  always @(posedge clk) begin
    if (timing !== timing_target) begin
      timing_target <= timing;
      timing_target_cycle <= cycle;
    end else if (cycle - timing_target_cycle >= TIMING_LAG_CYCLES) begin
      checked_timing <= timing_target;
    end
  end

  assign ctrl_enable = shadow[REG_CTRL >> 2][CTRL_ENABLE];
  assign ctrl_refresh_enable = shadow[REG_CTRL >> 2][CTRL_REFRESH_ENABLE];
  assign ctrl_refresh_burst = shadow[REG_CTRL >> 2][CTRL_BURST_LOW +: 2];
  assign ctrl_prefetch_enable = shadow[REG_CTRL >> 2][CTRL_PREFETCH_ENABLE];
  assign config_settled = !apb_busy && cycle - config_changed > CONFIG_SETTLE_CYCLES;
  assign refresh_checked = config_settled && ctrl_enable && ctrl_refresh_enable && rst_n_sampled
                           && !core_quiet;
  assign latency_checking = config_settled && ctrl_enable && rst_n_sampled && !core_quiet;

  always @(posedge clk) refresh_checked_before <= refresh_checked;
  assign refresh_restart = refresh_checked && !refresh_checked_before;

  always @(posedge clk) begin
    if (core_reset_taken && !ctrl_prefetch_enable) prefetch_allowed <= 1'b0;
  end

  // ------------------------------------------------------------------
  // checkers

  logic [3:0] recovery_done;
  longint     column_count [CHANNELS];
  longint     refresh_count [CHANNELS];
  longint     regular_bursts [CHANNELS];
  longint     last_command_cycle [CHANNELS];
  longint     last_refresh_cycle [CHANNELS];
  longint     preab_count [CHANNELS];

  // Faults for the checkers' own tests: +inject=timing shows every ACT of channel 0 to
  // the timing monitor again in the next cycle, and +inject=completion shows the
  // scoreboard one beat 1 as beat 2.
  logic [3:0]  monitor_row_valid;
  logic [7:0]  monitor_row_cmd;
  logic [15:0] monitor_row_bank;
  logic [63:0] monitor_row_addr;
  logic        repeated_act;
  logic [7:0]  cpl_beat_seen;
  logic        beat_injected;
  logic [3:0]  previous_row_bank;
  logic [15:0] previous_row_addr;

  initial begin
    repeated_act = 1'b0;
    beat_injected = 1'b0;
    previous_row_bank = '0;
    previous_row_addr = '0;
  end

  always @(posedge clk) begin
    repeated_act <= inject == "timing" && phy_row_valid[0] && phy_row_cmd[1:0] == CMD_ACT;
  end

  always_comb begin
    monitor_row_valid = phy_row_valid;
    monitor_row_cmd = phy_row_cmd;
    monitor_row_bank = phy_row_bank;
    monitor_row_addr = phy_row_addr;
    if (repeated_act && !phy_row_valid[0]) begin
      monitor_row_valid[0] = 1'b1;
      monitor_row_cmd[1:0] = CMD_ACT;
      monitor_row_bank[3:0] = previous_row_bank;
      monitor_row_addr[15:0] = previous_row_addr;
    end
    cpl_beat_seen = cpl_beat;
    if (inject == "completion" && cpl_valid[0] && !cpl_prefetch[0] && cpl_beat[1:0] == 2'd1
        && !beat_injected) begin
      cpl_beat_seen[1:0] = 2'd2;
    end
  end

  always @(posedge clk) begin
    previous_row_bank <= phy_row_bank[3:0];
    previous_row_addr <= phy_row_addr[15:0];
    if (cpl_beat_seen != cpl_beat) beat_injected <= 1'b1;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_monitor
    grebe_timing_monitor u_monitor (
      .clk(clk),
      .cycle(cycle),
      .armed(armed),
      .channel(c),
      .core_quiet(core_quiet),
      .core_reset_taken(core_reset_taken),
      .core_release(core_release),
      .timing(checked_timing),
      .refresh_checked(refresh_checked),
      .refresh_burst(ctrl_refresh_burst),
      .refresh_restart(refresh_restart),
      .row_valid(monitor_row_valid[c]),
      .row_cmd(monitor_row_cmd[2*c +: 2]),
      .row_bank(monitor_row_bank[4*c +: 4]),
      .row_addr(monitor_row_addr[16*c +: 16]),
      .col_valid(phy_col_valid[c]),
      .col_write(phy_col_write[c]),
      .col_bank(phy_col_bank[4*c +: 4]),
      .col_addr(phy_col_addr[6*c +: 6]),
      .recovery_done(recovery_done[c]),
      .column_count(column_count[c]),
      .refresh_count(refresh_count[c]),
      .regular_bursts(regular_bursts[c]),
      .preab_count(preab_count[c]),
      .last_command_cycle(last_command_cycle[c]),
      .last_refresh_cycle(last_refresh_cycle[c])
    );
  end

  int     outstanding;
  longint accepted_lines;
  longint completed_lines;
  longint prefetch_lines;
  int     bucket_peak;
  longint read_latency_max;
  longint write_latency_max;
  int     bucket_limit;

  assign bucket_limit = inject == "bucket" ? 40 : BUCKET_LIMIT;

  grebe_scoreboard u_scoreboard (
    .clk(clk),
    .cycle(cycle),
    .armed(armed),
    .reset_window(reset_window),
    .core_reset_taken(core_reset_taken),
    .working_map(working_map),
    .prefetch_allowed(prefetch_allowed),
    .bucket_limit(bucket_limit),
    .prefetch_training(ctrl_prefetch_enable),
    .prefetch_depth(shadow[REG_PREFETCH >> 2][6:4]),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arid(s_axi_arid),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awid(s_axi_awid),
    .cpl_valid(cpl_valid),
    .cpl_write(cpl_write),
    .cpl_prefetch(cpl_prefetch),
    .cpl_last(cpl_last),
    .cpl_beat(cpl_beat_seen),
    .cpl_id(cpl_id),
    .cpl_line(cpl_line),
    .phy_row_valid(phy_row_valid),
    .phy_row_cmd(phy_row_cmd),
    .phy_row_bank(phy_row_bank),
    .phy_row_addr(phy_row_addr),
    .phy_col_valid(phy_col_valid),
    .phy_col_write(phy_col_write),
    .phy_col_bank(phy_col_bank),
    .phy_col_addr(phy_col_addr),
    .outstanding(outstanding),
    .accepted_lines(accepted_lines),
    .completed_lines(completed_lines),
    .prefetch_lines(prefetch_lines),
    .bucket_peak(bucket_peak),
    .read_latency_max(read_latency_max),
    .write_latency_max(write_latency_max)
  );

  longint demand_reads_checked;
  longint buffer_hits;
  longint writes_inside;
  longint writes_after;

  grebe_data_model u_data_model (
    .clk(clk),
    .cycle(cycle),
    .armed(armed),
    .stale_rule(inject == "stale"),
    .cpl_valid(cpl_valid),
    .cpl_write(cpl_write),
    .cpl_prefetch(cpl_prefetch),
    .cpl_beat(cpl_beat),
    .cpl_line(cpl_line),
    .demand_reads_checked(demand_reads_checked),
    .buffer_hits(buffer_hits),
    .writes_inside(writes_inside),
    .writes_after(writes_after)
  );

  // The latency test of the checker itself delays every command it sees by eight cycles.
  localparam int LATENCY_TAPS = 9;
  logic [3:0]  delayed_row_valid [LATENCY_TAPS];
  logic [7:0]  delayed_row_cmd [LATENCY_TAPS];
  logic [15:0] delayed_row_bank [LATENCY_TAPS];
  logic [3:0]  delayed_col_valid [LATENCY_TAPS];
  logic [15:0] delayed_col_bank [LATENCY_TAPS];
  logic        latency_delayed;
  logic [3:0]  latency_row_valid;
  logic [7:0]  latency_row_cmd;
  logic [15:0] latency_row_bank;
  logic [3:0]  latency_col_valid;
  logic [15:0] latency_col_bank;

  initial begin
    for (int s = 0; s < LATENCY_TAPS; s++) begin
      delayed_row_valid[s] = '0;
      delayed_row_cmd[s] = '0;
      delayed_row_bank[s] = '0;
      delayed_col_valid[s] = '0;
      delayed_col_bank[s] = '0;
    end
  end

  always @(posedge clk) begin
    delayed_row_valid[1] <= phy_row_valid;
    delayed_row_cmd[1] <= phy_row_cmd;
    delayed_row_bank[1] <= phy_row_bank;
    delayed_col_valid[1] <= phy_col_valid;
    delayed_col_bank[1] <= phy_col_bank;
    for (int s = 2; s < LATENCY_TAPS; s++) begin
      delayed_row_valid[s] <= delayed_row_valid[s-1];
      delayed_row_cmd[s] <= delayed_row_cmd[s-1];
      delayed_row_bank[s] <= delayed_row_bank[s-1];
      delayed_col_valid[s] <= delayed_col_valid[s-1];
      delayed_col_bank[s] <= delayed_col_bank[s-1];
    end
  end

  assign latency_delayed = inject == "latency";
  assign latency_row_valid = latency_delayed ? delayed_row_valid[LATENCY_TAPS-1] : phy_row_valid;
  assign latency_row_cmd = latency_delayed ? delayed_row_cmd[LATENCY_TAPS-1] : phy_row_cmd;
  assign latency_row_bank = latency_delayed ? delayed_row_bank[LATENCY_TAPS-1] : phy_row_bank;
  assign latency_col_valid = latency_delayed ? delayed_col_valid[LATENCY_TAPS-1] : phy_col_valid;
  assign latency_col_bank = latency_delayed ? delayed_col_bank[LATENCY_TAPS-1] : phy_col_bank;

  longint latency_measured;
  longint latency_excused;
  longint latency_max;

  grebe_latency_monitor u_latency_monitor (
    .clk(clk),
    .cycle(cycle),
    .armed(armed),
    .core_reset_taken(core_reset_taken),
    .checking(latency_checking),
    .working_map(working_map),
    .timing(checked_timing),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arid(s_axi_arid),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awid(s_axi_awid),
    .cpl_valid(cpl_valid),
    .cpl_prefetch(cpl_prefetch),
    .cpl_write(cpl_write),
    .cpl_last(cpl_last),
    .cpl_id(cpl_id),
    .phy_row_valid(latency_row_valid),
    .phy_row_cmd(latency_row_cmd),
    .phy_row_bank(latency_row_bank),
    .phy_col_valid(latency_col_valid),
    .phy_col_bank(latency_col_bank),
    .measured(latency_measured),
    .excused(latency_excused),
    .latency_max(latency_max)
  );

  logic core_x_checked;
  logic apb_x_checked;
  logic x_arready;

  // The unknown-output check of the checker itself sees arready unknown for one cycle.
  assign x_arready = (inject == "unknown" && cycle == 1000) ? 1'bx : s_axi_arready;

  assign core_x_checked = armed && (core_quiet || (rst_n_sampled && cycle > 2 * RESET_SETTLE_CYCLES));

  grebe_x_monitor u_x_monitor (
    .clk(clk),
    .pclk(pclk),
    .cycle(cycle),
    .core_checked(core_x_checked),
    .apb_checked(apb_x_checked),
    .s_axi_arready(x_arready),
    .s_axi_awready(s_axi_awready),
    .cpl_valid(cpl_valid),
    .phy_row_valid(phy_row_valid),
    .phy_col_valid(phy_col_valid),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable)
  );

  // The APB side counts as reset once presetn has been low for two of its clocks, and a
  // scan shift scrambles it until then.
  int apb_low_samples;
  initial begin
    apb_low_samples = 0;
    apb_x_checked = 1'b0;
  end
  always @(posedge pclk) begin
    apb_low_samples <= presetn ? 0 : apb_low_samples + 1;
    if (scan_active) apb_x_checked <= 1'b0;
    else if (apb_low_samples >= 2) apb_x_checked <= 1'b1;
  end

  longint scan_out_core_checks;
  longint scan_out_apb_checks;
  longint scan_out_misses;
  logic [36:0] scan_out_seen;

  // The scan-output check of the checker itself sees bit 32 high in cycle 1000.
  always_comb begin
    scan_out_seen = scan_out;
    if (inject == "scan_out" && cycle == 1000) scan_out_seen[32] = 1'b1;
  end

  grebe_scan_monitor u_scan_monitor (
    .clk(clk),
    .pclk(pclk),
    .cycle(cycle),
    .checking(powered_up),
    .scan_en(scan_en),
    .scan_out(scan_out_seen),
    .core_checks(scan_out_core_checks),
    .apb_checks(scan_out_apb_checks),
    .misses(scan_out_misses)
  );

  // +trace prints every command, handshake and completion, for debugging a failed run
  logic trace;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (phy_row_valid[c]) begin
          $display("%0d ch%0d row cmd %0d bank %0d row 0x%h", cycle, c, phy_row_cmd[2*c +: 2],
                   phy_row_bank[4*c +: 4], phy_row_addr[16*c +: 16]);
        end
        if (phy_col_valid[c]) begin
          $display("%0d ch%0d %s bank %0d column %0d", cycle, c, phy_col_write[c] ? "WR" : "RD",
                   phy_col_bank[4*c +: 4], phy_col_addr[6*c +: 6]);
        end
        if (cpl_valid[c]) begin
          $display("%0d ch%0d completion %s prefetch %0b id 0x%h line 0x%h beat %0d", cycle, c,
                   cpl_write[c] ? "WR" : "RD", cpl_prefetch[c],
                   cpl_id[10*c +: 10], cpl_line[33*c +: 33], cpl_beat[2*c +: 2]);
        end
      end
      if (s_axi_arvalid && s_axi_arready) $display("%0d AR 0x%h id 0x%h", cycle, s_axi_araddr, s_axi_arid);
      if (s_axi_awvalid && s_axi_awready) $display("%0d AW 0x%h id 0x%h", cycle, s_axi_awaddr, s_axi_awid);
    end
  end

  // ------------------------------------------------------------------
  // port rules that follow the configuration

  function automatic void fail(string check, string message);
    report_failure(check, cycle, message);
  endfunction

  always @(posedge clk) begin
    if (armed) check_port_rules();
  end

  task automatic check_port_rules();
    if ((s_axi_arready || s_axi_awready) && core_quiet) begin
      fail("reset", "AXI ready while the core is in reset");
    end
    if ((s_axi_arready || s_axi_awready) && recovery_done != 4'hF && !core_quiet
        && rst_n_sampled) begin
      fail("recovery", $sformatf("AXI ready before every channel finished its recovery (done %b)",
                                 recovery_done));
    end
    if ((s_axi_arready || s_axi_awready) && config_settled && !ctrl_enable) begin
      fail("configuration", "AXI ready while the scheduler is disabled");
    end
    if ((phy_row_valid != 4'd0 || phy_col_valid != 4'd0) && config_settled && !ctrl_enable) begin
      fail("configuration", "command on the PHY port while the scheduler is disabled");
    end
    if (cpl_valid != 4'd0 && core_quiet) begin
      fail("reset", "completion while the core is in reset");
    end
  endtask

  // ------------------------------------------------------------------
  // AXI request drivers

  typedef struct {
    logic [39:0] address;
    logic [9:0]  id;
  } axi_request_t;

  axi_request_t read_queue [$];
  axi_request_t write_queue [$];

  initial begin
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arid = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awid = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  always @(posedge clk) begin
    if (s_axi_arvalid && s_axi_arready && read_queue.size() > 0) begin
      void'(read_queue.pop_front());
    end
    if (rst_n && read_queue.size() > 0) begin
      s_axi_arvalid <= 1'b1;
      s_axi_araddr <= read_queue[0].address;
      s_axi_arid <= read_queue[0].id;
    end else begin
      s_axi_arvalid <= 1'b0;
      s_axi_araddr <= '0;
      s_axi_arid <= '0;
    end
  end

  always @(posedge clk) begin
    if (s_axi_awvalid && s_axi_awready && write_queue.size() > 0) begin
      void'(write_queue.pop_front());
    end
    if (rst_n && write_queue.size() > 0) begin
      s_axi_awvalid <= 1'b1;
      s_axi_awaddr <= write_queue[0].address;
      s_axi_awid <= write_queue[0].id;
    end else begin
      s_axi_awvalid <= 1'b0;
      s_axi_awaddr <= '0;
      s_axi_awid <= '0;
    end
  end

  task automatic send_read(logic [39:0] address, logic [9:0] id);
    read_queue.push_back('{address, id});
  endtask

  task automatic send_write(logic [39:0] address, logic [9:0] id);
    write_queue.push_back('{address, id});
  endtask

  function automatic logic [39:0] address_of(int channel, int bank_group, int bank, int row,
                                             int column);
    return compose(channel, bank_group, bank, row, column, working_map);
  endfunction

  // ------------------------------------------------------------------
  // APB4 master

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
  end

  localparam int APB_TIMEOUT_CYCLES = 200;

  // One access. It returns early with aborted set if presetn falls before apb_pready.
  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, input logic [3:0] strobe,
                            output logic [31:0] read_data, output logic error,
                            output logic aborted);
    int waited;
    apb_busy = 1'b1;
    aborted = 1'b0;
    read_data = '0;
    error = 1'b0;
    if (write && strobe[0] && address[11:2] == REG_CTRL[11:2] && data[CTRL_ENABLE]
        && !shadow[REG_CTRL >> 2][CTRL_ENABLE] && rst_n && !core_quiet) begin
      working_map = data[CTRL_MAP_SELECT];
    end
    if (write && strobe[0] && address[11:2] == REG_CTRL[11:2] && data[CTRL_PREFETCH_ENABLE]) begin
      prefetch_allowed = 1'b1;
    end
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 32'(0);
    apb_pstrb <= write ? strobe : 4'(0);
    apb_pprot <= 3'($urandom_range(0, 7));
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) break;
      waited++;
      if (waited > APB_TIMEOUT_CYCLES) begin
        fail("APB", $sformatf("no apb_pready %0d cycles after the access to 0x%h", waited, address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= '0;
    apb_pwdata <= '0;
    apb_pstrb <= '0;
    if (!aborted && write && !error && is_read_write(address)) begin
      shadow[address[5:2]] = (shadow[address[5:2]] & ~strobe_mask(strobe))
                             | (data & strobe_mask(strobe) & stored_mask(address));
    end
    config_changed = cycle;
    apb_busy = 1'b0;
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    logic aborted;
    apb_access(1'b1, address, data, 4'hF, ignored, error, aborted);
    if (error || aborted) begin
      fail("APB", $sformatf("write of 0x%h to 0x%h ended with pslverr %0b, aborted %0b", data,
                            address, error, aborted));
    end
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    logic aborted;
    apb_access(1'b0, address, 32'd0, 4'h0, data, error, aborted);
    if (error || aborted) begin
      fail("APB", $sformatf("read of 0x%h ended with pslverr %0b, aborted %0b", address, error,
                            aborted));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string when);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) begin
      fail("register", $sformatf("0x%h reads 0x%h %s, 0x%h expected", address, data, when,
                                 expected));
    end
  endtask

  // ------------------------------------------------------------------
  // common steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Only the registers that change are written, since each access takes about 50 cycles.
  task automatic program_timing(timing_t set);
    logic [31:0] words [4];
    words[0] = timing0_word(set);
    words[1] = timing1_word(set);
    words[2] = timing2_word(set);
    words[3] = timing3_word(set);
    for (int r = 0; r < 4; r++) begin
      if (shadow[(REG_TIMING0 >> 2) + r] !== words[r]) begin
        register_write(REG_TIMING0 + 12'(4 * r), words[r]);
      end
    end
  endtask

  function automatic logic [31:0] ctrl_word(logic enable, logic refresh, int burst,
                                            logic map_select, logic prefetch);
    logic [31:0] word;
    word = '0;
    word[CTRL_ENABLE] = enable;
    word[CTRL_REFRESH_ENABLE] = refresh;
    word[CTRL_BURST_LOW +: 2] = 2'(burst);
    word[CTRL_MAP_SELECT] = map_select;
    word[CTRL_PREFETCH_ENABLE] = prefetch;
    return word;
  endfunction

  // Both ready signals high means that recovery is over and the scheduler takes requests.
  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!(s_axi_arready && s_axi_awready && recovery_done == 4'hF)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("recovery", $sformatf("AXI ready still low %0d cycles after the scheduler was enabled",
                                   limit));
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (read_queue.size() > 0 || write_queue.size() > 0 || outstanding > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("drain", $sformatf("%0d requests unfinished and %0d not yet accepted after %0d cycles",
                                outstanding, read_queue.size() + write_queue.size(), limit));
        return;
      end
    end
  endtask

  // Power-up: both resets low, APB out of reset first, then the core.
  // The first access waits until the core has left reset and the APB side may
  // take accesses again, up to 6 pclk cycles later.
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(37ns);
    presetn = 1'b1;
    #(23.3ns);
    rst_n = 1'b1;
    wait_cycles(7);
    repeat (9) @(posedge pclk);
  endtask

  // Configure and enable, then wait for recovery to end.
  task automatic start_scheduler(timing_t set, logic refresh, int burst, logic map_select,
                                 logic prefetch);
    program_timing(set);
    register_write(REG_CTRL, ctrl_word(1'b1, refresh, burst, map_select, prefetch));
    wait_ready(int'(set.t_rfcab) * 10 + int'(set.t_rp) + 400);
  endtask

  // Wait until no channel has had a command for longer than any spacing rule reaches,
  // tRFCab included, so that a refresh burst has ended too.
  task automatic wait_quiet();
    longint quiet;
    quiet = longint'(settle_cycles(current_timing()));
    if (longint'(current_timing().t_rfcab) + 2 > quiet) quiet = longint'(current_timing().t_rfcab) + 2;
    forever begin
      logic settled;
      settled = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (cycle - last_command_cycle[c] <= quiet) settled = 1'b0;
      end
      if (settled) break;
      @(posedge clk);
    end
  endtask

  // Drain, stop refresh and let every spacing rule lapse before the timing set changes.
  task automatic stop_scheduler();
    wait_drained(20000);
    register_write(REG_CTRL, ctrl_word(1'b0, 1'b0, 0, working_map, 1'b0));
    wait_quiet();
  endtask

  // The default set with a short tRFCab, so that the recovery after power-up takes about
  // 130 cycles, for runs where refresh is not the subject.
  function automatic timing_t quick_recovery_timing();
    timing_t set;
    set = default_timing();
    set.t_rfcab = 10;
    return set;
  endfunction

  // a timing set with short refresh, for runs where refresh is not the subject
  function automatic timing_t short_refresh_timing();
    timing_t set;
    set = default_timing();
    set.t_rfcab = 40;
    set.t_refi = 600;
    return set;
  endfunction

  // ------------------------------------------------------------------
  // traffic

  // Random requests over a few rows of the selected channels, so that hits, conflicts,
  // turnarounds and same-ID chains all occur.
  task automatic random_traffic(int requests, logic [3:0] channels, int rows, int write_percent,
                                int ids, int gap_max);
    int channel;
    logic [39:0] address;
    logic [9:0] id;
    for (int r = 0; r < requests; r++) begin
      do channel = $urandom_range(0, 3); while (!channels[channel]);
      address = address_of(channel, $urandom_range(0, 3), $urandom_range(0, 3),
                           $urandom_range(0, rows - 1), $urandom_range(0, 15));
      id = 10'($urandom_range(0, ids - 1) * 37);
      if ($urandom_range(1, 100) <= write_percent) send_write(address, id);
      else send_read(address, id);
      if (gap_max > 0) wait_cycles($urandom_range(0, gap_max));
      else if (read_queue.size() > 8 || write_queue.size() > 8) @(posedge clk);
    end
  endtask

  // ------------------------------------------------------------------
  // streams: each walks consecutive lines from its own base over 16 IDs of its own

  localparam int STREAMS = 4;
  localparam int STREAM_STALL_LIMIT = 2000;

  logic        stream_active [STREAMS];
  logic        stream_write [STREAMS];
  logic [39:0] stream_base [STREAMS];
  logic [9:0]  stream_id_base [STREAMS];
  int          stream_ids [STREAMS];
  longint      stream_sent [STREAMS];
  longint      stream_completed [STREAMS];
  longint      stream_progress [STREAMS];

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_active[s] = 1'b0;
      stream_write[s] = 1'b0;
      stream_base[s] = '0;
      stream_id_base[s] = '0;
      stream_ids[s] = 16;
      stream_sent[s] = 0;
      stream_completed[s] = 0;
      stream_progress[s] = 0;
    end
  end

  task automatic start_stream(int stream, logic write, logic [39:0] base, logic [9:0] id_base,
                              int ids = 16);
    stream_ids[stream] = ids;
    stream_write[stream] = write;
    stream_base[stream] = base;
    stream_id_base[stream] = id_base;
    stream_sent[stream] = 0;
    stream_completed[stream] = 0;
    stream_progress[stream] = cycle;
    stream_active[stream] = 1'b1;
  endtask

  task automatic stop_streams();
    for (int s = 0; s < STREAMS; s++) stream_active[s] = 1'b0;
  endtask

  function automatic logic [39:0] stream_address(int stream, longint index);
    return stream_base[stream] + 40'(index) * 40'd128;
  endfunction

  function automatic logic [9:0] stream_id(int stream, longint index);
    return stream_id_base[stream] + 10'(index % longint'(stream_ids[stream]));
  endfunction

  // Read streams share AR in turn, write streams share AW, so both ports never go idle.
  int read_turn;
  int write_turn;
  initial begin
    read_turn = 0;
    write_turn = 0;
  end

  always @(posedge clk) begin
    int s;
    if (read_queue.size() < 2) begin
      for (int k = 0; k < STREAMS; k++) begin
        s = (read_turn + k) % STREAMS;
        if (stream_active[s] && !stream_write[s]) begin
          read_queue.push_back('{stream_address(s, stream_sent[s]), stream_id(s, stream_sent[s])});
          stream_sent[s]++;
          read_turn = s + 1;
          break;
        end
      end
    end
    if (write_queue.size() < 2) begin
      for (int k = 0; k < STREAMS; k++) begin
        s = (write_turn + k) % STREAMS;
        if (stream_active[s] && stream_write[s]) begin
          write_queue.push_back('{stream_address(s, stream_sent[s]), stream_id(s, stream_sent[s])});
          stream_sent[s]++;
          write_turn = s + 1;
          break;
        end
      end
    end
  end

  // stream progress, counted in lines
  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (armed && cpl_valid[c] && cpl_last[c] && !cpl_prefetch[c]) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (stream_write[s] == cpl_write[c] && cpl_id[10*c +: 10] >= stream_id_base[s]
              && cpl_id[10*c +: 10] < stream_id_base[s] + 10'(stream_ids[s])) begin
            stream_completed[s]++;
            stream_progress[s] = cycle;
          end
        end
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_active[s] && cycle - stream_progress[s] > STREAM_STALL_LIMIT) begin
        fail("stream progress", $sformatf("%s stream %0d has had no completion for %0d cycles",
                                          direction(stream_write[s]), s,
                                          STREAM_STALL_LIMIT));
        stream_progress[s] = cycle;
      end
    end
  end

  // Back-to-back row hits in bank groups 1 to 3, 32 IDs in turn, on channel 0 or on
  // every channel in turn, so that the current batch always has an eligible entry. Bank
  // group 0 is left to the probes.
  int     flood;
  int     flood_channels;
  longint flood_index;
  localparam int FLOOD_READS = 1;
  localparam int FLOOD_WRITES = 2;

  initial begin
    flood = 0;
    flood_channels = 1;
    flood_index = 0;
  end

  function automatic logic [39:0] flood_address(longint index);
    longint slot;
    slot = index / flood_channels;
    return address_of(int'(index % flood_channels), 1 + int'(slot % 3), int'((slot / 3) % 4), 190,
                      int'((slot / 12) % 16));
  endfunction

  always @(posedge clk) begin
    if (flood == FLOOD_READS && read_queue.size() < 2) begin
      read_queue.push_back('{flood_address(flood_index), 10'(10'h240 + flood_index % 32)});
      flood_index++;
    end
    if (flood == FLOOD_WRITES && write_queue.size() < 2) begin
      write_queue.push_back('{flood_address(flood_index), 10'(10'h240 + flood_index % 32)});
      flood_index++;
    end
  end

  // demand column commands of each channel, counted at their completions
  longint demand_columns [CHANNELS];
  initial for (int c = 0; c < CHANNELS; c++) demand_columns[c] = 0;
  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (armed && cpl_valid[c] && !cpl_prefetch[c]) demand_columns[c] <= demand_columns[c] + 1;
    end
  end

  // ------------------------------------------------------------------
  // end of a run

  task automatic finish_run();
    wait_drained(20000);
    wait_cycles(16);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE scan_out_gating_cycles %0d", scan_out_core_checks);
    $display("FIGURE scan_out_gating_pclk_cycles %0d", scan_out_apb_checks);
    $display("FIGURE scan_out_gating_misses %0d", scan_out_misses);
    $display("run %s: %0d lines accepted, %0d completed, %0d prefetch lines, %0d demand beats checked",
             test_name, accepted_lines, completed_lines, prefetch_lines, demand_reads_checked);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failed checks", failures);
    $finish;
  endtask

  initial begin
    watchdog_cycles = 100000;
    wait (cycle > 0);
    wait (cycle >= watchdog_cycles);
    fail("watchdog", $sformatf("run %s still going after %0d cycles", test_name, watchdog_cycles));
    $finish;
  end


  // ------------------------------------------------------------------
  // completions by ID, for runs that wait for one request

  longint last_line_done [2][1024];
  longint lines_done [2][1024];
  longint last_prefetch_done [CHANNELS];
  longint pclk_cycle;

  initial begin
    pclk_cycle = 0;
    for (int c = 0; c < CHANNELS; c++) last_prefetch_done[c] = -1;
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 1024; i++) begin
        last_line_done[d][i] = -1;
        lines_done[d][i] = 0;
      end
    end
  end

  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (armed && cpl_valid[c] && cpl_last[c] && !cpl_prefetch[c]) begin
        last_line_done[cpl_write[c]][cpl_id[10*c +: 10]] = cycle;
        lines_done[cpl_write[c]][cpl_id[10*c +: 10]]++;
      end
      if (armed && cpl_valid[c] && cpl_last[c] && cpl_prefetch[c]) last_prefetch_done[c] = cycle;
    end
  end

  task automatic wait_line_done(logic write, logic [9:0] id, longint after, int limit,
                                string what);
    while (last_line_done[write][id] <= after) begin
      @(posedge clk);
      if (cycle - after > limit) begin
        fail("progress", $sformatf("%s, ID 0x%h, not finished %0d cycles after cycle %0d", what,
                                   id, limit, after));
        return;
      end
    end
  endtask

  task automatic wait_lines_done(logic write, logic [9:0] id, longint target, int limit,
                                 string what);
    longint start;
    start = cycle;
    while (lines_done[write][id] < target) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("progress", $sformatf("%s, ID 0x%h, not finished %0d cycles after cycle %0d", what,
                                   id, limit, start));
        return;
      end
    end
  endtask

  // A PRE to the watched bank of channel 0 fails the run.
  logic  hold_watch;
  int    hold_bank;
  string hold_what;

  initial begin
    hold_watch = 1'b0;
    hold_bank = 0;
    hold_what = "";
  end

  always @(posedge clk) begin
    if (hold_watch && phy_row_valid[0] && phy_row_cmd[1:0] == CMD_PRE
        && int'(phy_row_bank[3:0]) == hold_bank) begin
      fail("row hold", $sformatf("PRE to bank %0d of channel 0 %s", hold_bank, hold_what));
    end
  end

  // ------------------------------------------------------------------
  // workload: three read streams and one write stream at the default timing set

  localparam int WARM_UP_CYCLES = 2000;
  localparam int MEASURED_CYCLES = 21370;
  localparam real ISSUE_TARGET_PERCENT = 80.0;

  task automatic run_workload();
    longint first [CHANNELS];
    longint refreshes [CHANNELS];
    real    percent;
    real    lowest;
    real    window_start_ns;
    watchdog_cycles = 60000;
    start_scheduler(default_timing(), 1'b1, 0, 1'b0, 1'b1);

    // stream s from s x 0x08008000 (bank s, row 1024 x s), IDs 16s to 16s + 15
    for (int stream = 0; stream < STREAMS; stream++) begin
      start_stream(stream, stream == 3, 40'(stream) * 40'h0_0800_8000, 10'(16 * stream));
    end
    wait_cycles(WARM_UP_CYCLES);
    for (int c = 0; c < CHANNELS; c++) begin
      first[c] = demand_columns[c];
      refreshes[c] = refresh_count[c];
    end
    window_start_ns = $realtime / 1.0ns;
    wait_cycles(MEASURED_CYCLES);
    lowest = 100.0;
    for (int c = 0; c < CHANNELS; c++) begin
      percent = 100.0 * real'(demand_columns[c] - first[c]) / real'(MEASURED_CYCLES);
      if (percent < lowest) lowest = percent;
      $display("channel %0d: %0d demand column commands in %0d cycles (%0.2f%%), %0d REFab", c,
               demand_columns[c] - first[c], MEASURED_CYCLES, percent,
               refresh_count[c] - refreshes[c]);
    end
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime / 1.0ns);
    $display("FIGURE channel_issue_pct %0.2f", lowest);
    if (lowest < ISSUE_TARGET_PERCENT) begin
      fail("throughput", $sformatf("the lowest channel issued column commands on %0.2f%% of cycles, at least %0.0f%% required",
                                   lowest, ISSUE_TARGET_PERCENT));
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      $display("stream %0d: %0d lines sent, %0d completed", stream, stream_sent[stream],
               stream_completed[stream]);
    end
    stop_streams();
  endtask

  // ------------------------------------------------------------------
  // timing_directed: row conflicts, ACT spacing, PRE after RD and WR, refresh with reads

  task automatic directed_row_conflicts();
    // a second ACT to one bank, behind the first
    send_read(address_of(0, 0, 1, 10, 0), 10'h001);
    send_read(address_of(0, 0, 1, 11, 0), 10'h002);
    send_read(address_of(0, 0, 1, 10, 1), 10'h003);
    send_write(address_of(0, 0, 1, 12, 2), 10'h004);
    wait_drained(3000);

    // every bank of one channel at once
    for (int g = 0; g < BANK_GROUPS; g++) begin
      for (int b = 0; b < 4; b++) send_read(address_of(1, g, b, 20 + b, 0), 10'(16 * g + b));
    end
    wait_drained(3000);

    // banks of one group in turn, then the same rows again as hits
    for (int b = 0; b < 4; b++) send_read(address_of(2, 1, b, 30, b), 10'(64 + b));
    for (int b = 0; b < 4; b++) send_write(address_of(2, 1, b, 30, b + 4), 10'(64 + b));
    wait_drained(3000);

    // two requests for one closed row a few cycles apart, so that the ACT can fall in the
    // second one's insertion cycle
    for (int gap = 0; gap < 8; gap++) begin
      send_read(address_of(3, 2, gap % 4, 40 + gap, 0), 10'h020);
      wait_cycles(gap);
      send_read(address_of(3, 2, gap % 4, 40 + gap, 1), 10'h021);
      wait_drained(3000);
    end
  endtask

  task automatic directed_precharge_spacing();
    for (int c = 0; c < CHANNELS; c++) begin
      // RD then a row miss: PRE after tRTP + 1
      send_read(address_of(c, 0, 2, 50, 0), 10'(100 + c));
      send_read(address_of(c, 0, 2, 51, 0), 10'(104 + c));
      // WR then a row miss: PRE after tWR + 1
      send_write(address_of(c, 1, 2, 52, 0), 10'(100 + c));
      send_write(address_of(c, 1, 2, 53, 0), 10'(104 + c));
      // RD and WR mixed on one bank
      send_read(address_of(c, 2, 3, 54, 0), 10'(108 + c));
      send_write(address_of(c, 2, 3, 55, 1), 10'(108 + c));
      send_write(address_of(c, 3, 3, 56, 2), 10'(112 + c));
      send_read(address_of(c, 3, 3, 57, 3), 10'(112 + c));
    end
    wait_drained(5000);
  endtask

  task automatic directed_turnarounds();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 8; k++) begin
        if (k % 2 == 0) send_read(address_of(c, k % 4, 0, 60, k), 10'(200 + k));
        else send_write(address_of(c, (k / 2) % 4, 0, 60, k), 10'(200 + k));
      end
    end
    wait_drained(5000);
  endtask

  function automatic timing_t tight_timing();
    timing_t set;
    set = default_timing();
    set.t_rcd = 4;
    set.t_ras = 6;
    set.t_rc = 12;
    set.t_rp = 5;
    set.t_rtp = 7;
    set.t_wr = 24;
    set.t_rfcab = 40;
    set.t_refi = 500;
    return set;
  endfunction

  function automatic timing_t spread_timing();
    timing_t set;
    set.t_ccd_s = 2;
    set.t_ccd_l = 4;
    set.t_rrd_s = 3;
    set.t_rrd_l = 5;
    set.t_rtp = 3;
    set.t_faw = 20;
    set.t_rcd = 10;
    set.t_rp = 12;
    set.t_ras = 24;
    set.t_rc = 36;
    set.t_wtr_s = 4;
    set.t_wtr_l = 8;
    set.t_rtw = 7;
    set.t_wr = 14;
    set.t_rfcab = 45;
    set.t_refi = 400;
    return set;
  endfunction

  task automatic run_timing_directed();
    timing_t set;
    watchdog_cycles = 40000;
    start_scheduler(quick_recovery_timing(), 1'b0, 0, 1'b0, 1'b0);
    directed_row_conflicts();
    directed_precharge_spacing();
    directed_turnarounds();
    stop_scheduler();

    // PRE bound by tRTP and tWR rather than tRAS
    start_scheduler(tight_timing(), 1'b0, 0, 1'b0, 1'b0);
    directed_precharge_spacing();
    directed_turnarounds();
    stop_scheduler();

    // refresh falling due with reads pending, and a precharge of all banks
    set = short_refresh_timing();
    set.t_refi = 150;
    set.t_rfcab = 30;
    start_scheduler(set, 1'b1, 0, 1'b0, 1'b0);
    fork
      random_traffic(500, 4'hF, 3, 30, 8, 2);
      begin
        wait_cycles(400);
        register_write(REG_CTRL, ctrl_word(1'b1, 1'b1, 0, 1'b0, 1'b0) | (32'd1 << CTRL_PRECHARGE_ALL));
      end
    join
    stop_scheduler();

    // another timing set, with every parameter changed
    start_scheduler(spread_timing(), 1'b1, 0, 1'b0, 1'b0);
    random_traffic(400, 4'hF, 4, 40, 6, 1);
  endtask

  // ------------------------------------------------------------------
  // ordering_directed: single-ID streams, a full bucket, the ineligible row hit

  function automatic logic [9:0] id_in_bucket(int bucket, int index);
    logic [3:0] high;
    high = 4'(index);
    return {high, 6'(bucket) ^ {2'b00, high}};
  endfunction

  task automatic ordering_single_id();
    for (int k = 0; k < 64; k++) send_read(40'h00_0100_0000 + 40'(k) * 40'd128, 10'h155);
    for (int k = 0; k < 64; k++) send_write(40'h00_0200_0000 + 40'(k) * 40'd128, 10'h2AA);
    wait_drained(10000);

    // one ID on one bank, rows alternating, and one line read twice
    for (int k = 0; k < 12; k++) send_read(address_of(1, 0, 0, 70 + k % 2, k), 10'h077);
    send_read(address_of(1, 0, 0, 70, 3), 10'h077);
    send_read(address_of(1, 0, 0, 70, 3), 10'h077);
    for (int k = 0; k < 12; k++) send_write(address_of(1, 0, 0, 72 + k % 2, k), 10'h077);
    wait_drained(10000);
  endtask

  // Buckets 9 and 36 fill at once, with 16 IDs each.
  task automatic ordering_bucket_full(logic write);
    int peak_before;
    for (int k = 0; k < 72; k++) begin
      if (write) begin
        send_write(40'h00_0300_0000 + 40'(k) * 40'd128, id_in_bucket(9, k % 16));
        send_write(40'h00_0380_0000 + 40'(k) * 40'd128, id_in_bucket(36, k % 16));
      end else begin
        send_read(40'h00_0300_0000 + 40'(k) * 40'd128, id_in_bucket(9, k % 16));
        send_read(40'h00_0380_0000 + 40'(k) * 40'd128, id_in_bucket(36, k % 16));
      end
    end
    wait_drained(20000);
    if (bucket_peak < BUCKET_LIMIT) begin
      fail("ordering", $sformatf("a bucket reached only %0d outstanding requests, the full-bucket case was not reached",
                                 bucket_peak));
    end
  endtask

  // Bank X has row 100 open. ID 5 reads row 200 and then row 100 of X: the second is a
  // hit that cannot issue before the first, so it must not keep row 100 open.
  task automatic ordering_ineligible_hit();
    send_read(address_of(2, 1, 2, 100, 0), 10'h007);
    wait_drained(2000);
    send_read(address_of(2, 1, 2, 200, 0), 10'h005);
    send_read(address_of(2, 1, 2, 100, 1), 10'h005);
    wait_drained(2000);
    send_write(address_of(2, 1, 2, 300, 0), 10'h005);
    send_write(address_of(2, 1, 2, 200, 1), 10'h005);
    wait_drained(2000);
  endtask

  // Two IDs across two channels: each channel holds an ineligible hit on its open row
  // whose predecessor is a row miss in the other channel's bank.
  task automatic cross_channel_case(logic write, logic [9:0] id_base, int row);
    longint start;
    send_read(address_of(0, 2, 1, row, 0), 10'h050);
    send_read(address_of(1, 2, 1, row + 1, 0), 10'h051);
    wait_drained(2000);
    start = cycle;
    if (write) begin
      send_write(address_of(1, 2, 1, row + 2, 0), id_base);
      send_write(address_of(0, 2, 1, row + 3, 0), id_base + 10'd1);
      send_write(address_of(0, 2, 1, row, 1), id_base);
      send_write(address_of(1, 2, 1, row + 1, 1), id_base + 10'd1);
    end else begin
      send_read(address_of(1, 2, 1, row + 2, 0), id_base);
      send_read(address_of(0, 2, 1, row + 3, 0), id_base + 10'd1);
      send_read(address_of(0, 2, 1, row, 1), id_base);
      send_read(address_of(1, 2, 1, row + 1, 1), id_base + 10'd1);
    end
    wait_drained(16 * int'(shadow[REG_SCHED2 >> 2][7:0]) + 250);
    $display("cross-channel %s case finished in %0d cycles", direction(write), cycle - start);
  endtask

  // ARID 0x000 and 0x041 share bucket 0, so they keep their order too.
  task automatic ordering_shared_bucket();
    for (int k = 0; k < 24; k++) begin
      send_read(40'h00_0500_0000 + 40'(k) * 40'd128, k % 2 == 0 ? 10'h000 : 10'h041);
      send_write(40'h00_0600_0000 + 40'(k) * 40'd128, k % 2 == 0 ? 10'h000 : 10'h041);
    end
    wait_drained(5000);
  endtask

  // Each bucket of both directions takes one request a phase, sent once the one before it
  // has retired, so that it enters through the retired-sequence table of its channel. The
  // channel of phase p is BUCKET_CHANNELS[p] plus the bucket, and that sequence holds
  // every ordered pair of channels at an even and at an odd position, so every row of
  // every channel's table is read after a report from each channel with sequence
  // numbers of both parities. The first phase also starts every row from its reset
  // value.
  localparam int BUCKET_PHASES = 33;
  localparam int BUCKET_CHANNELS [BUCKET_PHASES] = '{0, 2, 2, 3, 2, 2, 3, 3, 0, 3, 3, 1, 1, 0, 2, 0, 1,
                                                      3, 1, 2, 0, 1, 3, 0, 3, 2, 1, 1, 2, 1, 0, 0, 0};

  task automatic ordering_every_bucket();
    int channel;
    for (int phase = 0; phase < BUCKET_PHASES; phase++) begin
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        channel = (BUCKET_CHANNELS[phase] + bucket) % CHANNELS;
        send_read(address_of(channel, (bucket / 4) % 4, 0, 230 + phase, bucket / 16), 10'(bucket));
        send_write(address_of(channel, (bucket / 4) % 4, 1, 230 + phase, bucket / 16), 10'(bucket));
      end
      wait_drained(5000);
    end
  endtask

  // The next line of an ID becomes eligible 7 cycles after the last RD of its
  // predecessor, and the 8 cycles after a column command keep the row open across that
  // gap, although a row miss of another ID waits for the bank. Every bank of channel 0.
  task automatic ordering_row_gap();
    longint done;
    for (int bank = 0; bank < BANKS; bank++) begin
      send_read(address_of(0, bank / 4, bank % 4, 180, 0), 10'h0E0);
      wait_drained(1000);
      wait_cycles(20);
      done = lines_done[0][10'h0E1];
      hold_bank = bank;
      hold_what = "between the lines of a same-ID chain on its open row";
      hold_watch = 1'b1;
      for (int k = 1; k < 4; k++) send_read(address_of(0, bank / 4, bank % 4, 180, k), 10'h0E1);
      send_read(address_of(0, bank / 4, bank % 4, 181, 0), 10'h0E2);
      wait_lines_done(1'b0, 10'h0E1, done + 3, 1000, "same-ID chain on an open row");
      hold_watch = 1'b0;
      wait_drained(1000);
    end
  endtask

  task automatic run_ordering_directed();
    watchdog_cycles = 40000;
    start_scheduler(quick_recovery_timing(), 1'b0, 0, 1'b0, 1'b0);
    ordering_every_bucket();
    ordering_row_gap();
    ordering_single_id();
    ordering_shared_bucket();
    ordering_bucket_full(1'b0);
    ordering_bucket_full(1'b1);
    ordering_ineligible_hit();
    cross_channel_case(1'b0, 10'h00A, 110);
    cross_channel_case(1'b1, 10'h00C, 120);

    // a single-AWID write stream beside three read streams
    start_stream(0, 1'b0, 40'h00_3000_0000, 10'h000);
    start_stream(1, 1'b0, 40'h00_3800_8000, 10'h010);
    start_stream(2, 1'b0, 40'h00_4001_0000, 10'h020);
    start_stream(3, 1'b1, 40'h00_4801_8000, 10'h155, 1);
    wait_cycles(2500);
    stop_streams();
  endtask

  // ------------------------------------------------------------------
  // reset_core: core reset alone, in traffic, inside a refresh, with rows open, and a warm
  // reset of both domains

  // Assert rst_n off the clock edge, as an outside reset would be.
  task automatic pulse_core_reset(int length);
    @(posedge clk);
    #(period_ns * 0.3ns);
    rst_n = 1'b0;
    wait_cycles(length);
    #(period_ns * 0.4ns);
    rst_n = 1'b1;
  endtask

  // An APB write in the first pclk cycle after the core reset ends either lands or ends
  // with pslverr, and a read-back tells which.
  task automatic apb_after_core_reset(logic [31:0] value);
    logic [31:0] data;
    logic error;
    logic aborted;
    logic [31:0] previous;
    previous = shadow[REG_SCHED2 >> 2];
    wait (rst_n);
    apb_access(1'b1, REG_SCHED2, value, 4'hF, data, error, aborted);
    wait (cycle > 0 && !core_quiet && rst_n_sampled);
    wait_cycles(2 * RESET_SETTLE_CYCLES);
    // accesses up to 6 pclk cycles after the core reset may still be refused
    repeat (9) @(posedge pclk);
    register_read(REG_SCHED2, data);
    if (error && data !== (previous & stored_mask(REG_SCHED2))) begin
      fail("reset", $sformatf("a write ended with pslverr after the core reset, yet SCHED2 reads 0x%h", data));
    end
    if (!error && data !== (value & stored_mask(REG_SCHED2))) begin
      fail("reset", $sformatf("a write after the core reset ended without pslverr, yet SCHED2 reads 0x%h", data));
    end
    $display("APB write in the first cycle after the core reset: pslverr %0b", error);
  endtask

  // Two reads, the second one's setup phase in the cycle after the first one ends, as APB4
  // allows. No access of the bench's own master follows another this closely.
  task automatic apb_read_pair(logic [11:0] first, logic [11:0] second,
                               output logic [31:0] first_data, output logic first_error,
                               output logic [31:0] second_data, output logic second_error);
    int waited;
    apb_busy = 1'b1;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= first;
    apb_pwdata <= '0;
    apb_pstrb <= '0;
    for (int access = 0; access < 2; access++) begin
      @(posedge pclk);
      apb_penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready) break;
        waited++;
        if (waited > APB_TIMEOUT_CYCLES) begin
          fail("APB", $sformatf("no apb_pready %0d cycles into access %0d of a pair", waited, access));
          break;
        end
      end
      if (access == 0) begin
        first_data = apb_prdata;
        first_error = apb_pslverr;
        apb_penable <= 1'b0;
        apb_paddr <= second;
      end else begin
        second_data = apb_prdata;
        second_error = apb_pslverr;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= '0;
    config_changed = cycle;
    apb_busy = 1'b0;
  endtask

  // A read that a core reset of five cycles cuts off, with another read right behind it.
  // The core can still answer the first read after the APB side has ended it with
  // pslverr, and that late answer must not end the second read.
  task automatic apb_cut_off_case(real delay_ns);
    logic [31:0] first_data;
    logic        first_error;
    logic [31:0] second_data;
    logic        second_error;
    @(posedge pclk);
    fork
      apb_read_pair(REG_SCHED0, REG_ID, first_data, first_error, second_data, second_error);
      begin
        #(delay_ns * 1ns);
        rst_n = 1'b0;
        #(5.0 * period_ns * 1ns);
        rst_n = 1'b1;
      end
    join
    if (!first_error && first_data !== shadow[REG_SCHED0 >> 2]) begin
      fail("reset", $sformatf("SCHED0 read as 0x%h without pslverr around a core reset %0.1f ns into it",
                              first_data, delay_ns));
    end
    if (second_error ? second_data !== 32'd0 : second_data !== ID_VALUE) begin
      fail("reset", $sformatf("ID read as 0x%h with pslverr %0b right after a read cut off by a core reset %0.1f ns into it",
                              second_data, second_error, delay_ns));
    end
    wait_cycles(4 * RESET_SETTLE_CYCLES);
  endtask

  // Both resets off the clock edge, the APB side released first. The shadow and the
  // working map take their reset values at once.
  task automatic reset_both_domains();
    @(posedge clk);
    #(period_ns * 0.3ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_shadow();
    working_map = 1'b0;
    wait_cycles(40);
    presetn = 1'b1;
    wait_cycles(10);
    rst_n = 1'b1;
  endtask

  // Scan shift after traffic, then a reset of both domains, after which the block must
  // work again. Every scan_out bit must read 0 from the cycle in which scan_en falls.
  localparam int SCAN_SHIFT_CYCLES = 300;
  localparam int SCAN_CAPTURE_CYCLES = 8;

  task automatic scan_shift_case();
    longint shifted;
    longint ones;
    longint low_checked;
    longint start;
    longint completed_before;

    // traffic with scan_en low
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0));
    wait_ready(3000);
    random_traffic(40, 4'hF, 4, 30, 8, 1);
    wait_drained(10000);

    // Shift a random pattern and count the ones that reach scan_out. The scan controls
    // change off the clock edge, as the resets do, because in a zero-delay netlist a
    // change at the edge races the clock tree, and a monitor then sees scan_en low
    // before the gates have followed it.
    shifted = 0;
    ones = 0;
    @(posedge clk);
    #(period_ns * 0.3ns);
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = {5'($urandom), 32'($urandom)};
    for (int step = 1; step <= SCAN_SHIFT_CYCLES; step++) begin
      @(posedge clk);
      shifted++;
      #(period_ns * 0.3ns);
      if (step < SCAN_SHIFT_CYCLES) begin
        ones += longint'($countones(scan_out));
        scan_in = {5'($urandom), 32'($urandom)};
      end else begin
        scan_en = 1'b0;
        scan_in = '0;
      end
    end

    // scan_en low with test_mode still high
    low_checked = 0;
    repeat (SCAN_CAPTURE_CYCLES) begin
      #(period_ns * 0.1ns);
      if (scan_out !== '0) begin
        fail("scan output", $sformatf("scan_out 0x%h %0d cycles after scan_en fell", scan_out,
                                      low_checked));
      end
      low_checked++;
      @(posedge clk);
      #(period_ns * 0.3ns);
    end
    test_mode = 1'b0;
    wait_cycles(2);

    // reset, then the registers and a read and a write on every channel
    reset_both_domains();
    wait_cycles(100);
    check_register_defaults("after a scan shift and a reset of both domains");
    start_scheduler(short_refresh_timing(), 1'b0, 0, 1'b0, 1'b0);
    start = cycle;
    completed_before = completed_lines;
    for (int c = 0; c < CHANNELS; c++) begin
      send_read(address_of(c, 1, 2, 99, 7), 10'(10'h3F3 + c));
      send_write(address_of(c, 2, 1, 99, 3), 10'(10'h3F3 + c));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      wait_line_done(1'b0, 10'(10'h3F3 + c), start, 2000, "read after the scan shift");
      wait_line_done(1'b1, 10'(10'h3F3 + c), start, 2000, "write after the scan shift");
    end
    wait_drained(3000);

    $display("FIGURE scan_shift_cycles %0d", shifted);
    $display("FIGURE scan_out_low_after_shift %0d", low_checked);
    $display("FIGURE scan_out_ones_in_shift %0d", ones);
    $display("FIGURE scan_reset_lines_done %0d", completed_lines - completed_before);
  endtask

  task automatic run_reset_core();
    longint refreshes;
    logic [31:0] data;
    watchdog_cycles = 60000;
    start_scheduler(short_refresh_timing(), 1'b1, 0, 1'b0, 1'b0);

    // in traffic, with an AXI and an APB access in the first cycle after the reset
    fork
      random_traffic(400, 4'hF, 4, 30, 8, 1);
      begin
        wait_cycles(300);
        pulse_core_reset(20);
        send_read(address_of(1, 2, 3, 90, 5), 10'h3F0);
      end
      begin
        wait_cycles(301);
        apb_after_core_reset(32'h0030_2010);
      end
    join
    wait_ready(3000);
    wait_drained(10000);

    // in a flood of row hits on every channel, so that each channel has completions in
    // flight when the reset takes hold
    flood_channels = CHANNELS;
    flood = FLOOD_READS;
    wait_cycles(300);
    pulse_core_reset(10);
    flood = 0;
    flood_channels = 1;
    wait_ready(3000);
    wait_drained(10000);

    // inside a refresh at the default tRFCab: reset five cycles after a REFab
    stop_scheduler();
    start_scheduler(default_timing(), 1'b0, 0, 1'b0, 1'b0);
    random_traffic(40, 4'hF, 4, 30, 8, 1);
    refreshes = refresh_count[0];
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0) | (32'd1 << CTRL_REFRESH_NOW));
    wait (refresh_count[0] > refreshes);
    wait_cycles(5);
    pulse_core_reset(16);
    wait_ready(4000);
    random_traffic(60, 4'hF, 4, 30, 8, 1);
    wait_drained(10000);

    // with rows open in every channel
    stop_scheduler();
    start_scheduler(short_refresh_timing(), 1'b0, 0, 1'b0, 1'b0);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int g = 0; g < BANK_GROUPS; g++) send_read(address_of(c, g, g, 95 + c, 0), 10'(c * 4 + g));
    end
    wait_drained(3000);
    pulse_core_reset(30);
    send_read(address_of(0, 0, 0, 96, 0), 10'h3F1);
    wait_ready(3000);
    random_traffic(60, 4'hF, 4, 30, 8, 1);
    wait_drained(10000);

    // while the scheduler is disabled: recovery waits for the next enable
    for (int c = 0; c < CHANNELS; c++) send_write(address_of(c, 1, 1, 97, c), 10'(c));
    wait_drained(3000);
    register_write(REG_CTRL, 32'd0);
    pulse_core_reset(25);
    wait_cycles(600);
    register_read(REG_STATUS, data);
    if (data[15:12] !== 4'hF) begin
      fail("recovery", $sformatf("STATUS reads 0x%h after a core reset while disabled, recovery pending expected", data));
    end
    send_read(address_of(2, 0, 1, 98, 0), 10'h3F2);
    wait_cycles(200);
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0));
    wait_ready(3000);
    wait_drained(3000);

    // warm reset of both domains in traffic, which also clears the working map
    register_write(REG_CTRL, 32'd0);
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b1, 1'b0));
    fork
      random_traffic(100, 4'hF, 4, 30, 8, 0);
      begin
        wait_cycles(60);
        reset_both_domains();
      end
    join
    wait_cycles(100);
    check_register_defaults("after a reset of both domains");
    register_read(REG_STATUS, data);
    if (data[16] !== 1'b0) fail("reset", "working map not cleared by a reset of both domains");
    wait_cycles(200);
    start_scheduler(short_refresh_timing(), 1'b0, 0, 1'b0, 1'b0);
    wait_drained(10000);
    random_traffic(60, 4'hF, 4, 30, 8, 1);

    // APB reads cut off by a core reset at every phase of a pclk cycle, with the
    // scheduler disabled so that no recovery runs in between
    wait_drained(10000);
    register_write(REG_CTRL, 32'd0);
    for (int step = 0; step < 20; step++) apb_cut_off_case(0.5 * step);

    scan_shift_case();
  endtask

  task automatic check_register_defaults(string when);
    logic [11:0] address;
    for (int r = 0; r < 12; r++) begin
      address = 12'(4 * r);
      if (is_read_write(address) || address == REG_ID) begin
        expect_register(address, reset_value(address), when);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // reset_apb: presetn alone in every pclk cycle of an access

  localparam logic [31:0] TIMING3_PROBE = 32'h0234_013C;

  task automatic run_reset_apb();
    longint started;
    int length;
    watchdog_cycles = 40000;
    start_scheduler(quick_recovery_timing(), 1'b0, 0, 1'b1, 1'b0);

    // length of an undisturbed access, in pclk cycles from its setup phase
    started = pclk_cycle;
    register_write(REG_SCHED0, reset_value(REG_SCHED0));
    length = int'(pclk_cycle - started);
    $display("an APB write takes %0d pclk cycles", length);

    for (int offset = 0; offset <= length; offset++) apb_reset_case(offset, 1'b0, offset == length);
    apb_reset_case(length - 1, 1'b1, 1'b0);
    apb_reset_case(length, 1'b1, 1'b0);
  endtask

  // Requests queued under map 1, presetn at the given cycle of an access, then an access
  // in the first pclk cycle after presetn rises, then the queued requests under map 0.
  task automatic apb_reset_case(int offset, logic enable_write, logic every_register);
    logic [31:0] data;
    logic [31:0] probe_value;
    logic [11:0] probe_address;
    logic error;
    logic aborted;
    logic map_before;
    longint started;
    register_write(REG_CTRL, 32'd0);
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b1, 1'b0));

    // rows alternating in one bank of each channel, so that most requests are still
    // queued when presetn comes
    for (int k = 0; k < 24; k++) begin
      if (k % 3 == 2) send_write(address_of(k % 4, 0, 0, 120 + (k / 4) % 2, k / 4), 10'(300 + k));
      else send_read(address_of(k % 4, 0, 0, 120 + (k / 4) % 2, k / 4), 10'(300 + k));
    end
    wait (read_queue.size() == 0 && write_queue.size() == 0);

    // the disturbed access: a write of TIMING3, or an enable with the other map
    if (enable_write) begin
      register_write(REG_CTRL, 32'd0);
      probe_address = REG_CTRL;
      probe_value = ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0);
    end else begin
      probe_address = REG_TIMING3;
      probe_value = TIMING3_PROBE;
    end
    map_before = working_map;
    started = pclk_cycle;
    fork
      apb_access(1'b1, probe_address, probe_value, 4'hF, data, error, aborted);
      begin
        wait (pclk_cycle == started + 1 + offset);
        #(1.7ns);
        presetn = 1'b0;
        reset_shadow();
        repeat (3) @(posedge pclk);
        #(2.3ns);
        presetn = 1'b1;
      end
    join

    // the access in the first cycle after the reset
    apb_access(1'b0, probe_address, 32'd0, 4'h0, data, error, aborted);
    if (error || aborted) begin
      fail("APB reset", $sformatf("the read after presetn ended with pslverr %0b, aborted %0b", error,
                                  aborted));
    end
    if (!enable_write && data !== reset_value(REG_TIMING3) && data !== TIMING3_PROBE) begin
      fail("APB reset", $sformatf("TIMING3 reads 0x%h after presetn at cycle %0d of its write, neither the default nor the whole write",
                                  data, offset));
    end
    if (enable_write && data !== 32'd0) begin
      fail("APB reset", $sformatf("CTRL reads 0x%h after presetn, 0 expected", data));
    end

    // The working map survives presetn. An enable that crossed may have loaded map 0.
    register_read(REG_STATUS, data);
    if (!enable_write && data[16] !== map_before) begin
      fail("APB reset", $sformatf("working map %0b after presetn, %0b before", data[16], map_before));
    end
    working_map = data[16];
    if (every_register) check_register_defaults("after presetn");

    // queued requests wait while the scheduler is disabled, then finish under their own map
    if (outstanding == 0) begin
      fail("APB reset", "no request was left queued across presetn");
    end
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0));
    wait_drained(5000);
    wait_cycles(20);
    register_read(REG_STATUS, data);
    if ((data & 32'hFFFF_FF0F) !== 32'h0000_000F) begin
      fail("APB reset", $sformatf("STATUS reads 0x%h with every channel idle under map 0", data));
    end
  endtask

  // ------------------------------------------------------------------
  // latency_idle: requests for idle channels while channel 1 is saturated

  logic saturate;
  initial saturate = 1'b0;

  always @(posedge clk) begin
    if (saturate && read_queue.size() < 2) begin
      read_queue.push_back('{compose(1, $urandom_range(0, 3), $urandom_range(0, 3),
                                     $urandom_range(0, 7), $urandom_range(0, 15), working_map),
                             10'(10'h020 + $urandom_range(0, 31))});
    end
    if (saturate && write_queue.size() < 2) begin
      write_queue.push_back('{compose(1, $urandom_range(0, 3), $urandom_range(0, 3),
                                      $urandom_range(0, 7), $urandom_range(0, 15), working_map),
                              10'(10'h020 + $urandom_range(0, 31))});
    end
  end

  localparam int LATENCY_PROBES = 32;

  // wait until a channel is idle as the latency monitor defines it
  task automatic wait_channel_idle(int channel);
    longint settle;
    settle = longint'(settle_cycles(current_timing()));
    while (cycle - last_command_cycle[channel] <= settle
           || cycle - last_refresh_cycle[channel] <= longint'(current_timing().t_rfcab) + settle) begin
      @(posedge clk);
    end
  endtask

  // The probes share the AXI ports with channel 1, so a write can wait out a whole read
  // batch of channel 1 (about 800 cycles) before its handshake. A probe is therefore sent
  // only once the previous probe of its channel has finished and the channel is idle,
  // or it could arrive together with that probe and find the channel busy.
  task automatic run_latency_idle();
    int channel;
    int row;
    longint sent [LATENCY_PROBES];
    watchdog_cycles = 40000;
    start_scheduler(default_timing(), 1'b0, 0, 1'b0, 1'b0);
    saturate = 1'b1;
    wait_cycles(500);
    for (int probe = 0; probe < LATENCY_PROBES; probe++) begin
      channel = (probe % 3 == 0) ? 0 : (probe % 3 == 1 ? 2 : 3);
      // per channel: a closed bank, the open row again, then another row of that bank
      row = 140 + (probe / 3) / 3 * 2 + ((probe / 3) % 3 == 2 ? 1 : 0);
      if (probe >= 3) begin
        wait_line_done((probe - 3) % 2 == 1, 10'((probe - 3) % 16), sent[probe - 3], 5000,
                       "idle-latency probe");
      end
      wait_channel_idle(channel);
      sent[probe] = cycle;
      if (probe % 2 == 0) send_read(address_of(channel, 1, 2, row, probe % 16), 10'(probe % 16));
      else send_write(address_of(channel, 1, 2, row, probe % 16), 10'(probe % 16));
      wait_cycles(120);
    end
    saturate = 1'b0;
    wait_drained(20000);
    $display("FIGURE idle_latency_max %0d", latency_max);
    $display("idle latency: %0d requests measured, %0d excused, longest %0d cycles", latency_measured,
             latency_excused, latency_max);
    if (latency_measured < LATENCY_PROBES) begin
      fail("idle latency", $sformatf("only %0d of %0d requests met an idle channel", latency_measured,
                                     LATENCY_PROBES));
    end
  endtask

  // ------------------------------------------------------------------
  // apb_strobes: every register and byte lane, pslverr, access while the core is in reset

  localparam logic [11:0] UNMAPPED [6] = '{12'h00C, 12'h030, 12'h03C, 12'h064, 12'h100,
                                           12'hFFC};

  task automatic expect_access(logic write, logic [11:0] address, logic [31:0] value,
                               logic [3:0] strobe, logic error_expected, string what);
    logic [31:0] data;
    logic error;
    logic aborted;
    apb_access(write, address, value, strobe, data, error, aborted);
    if (error !== error_expected || aborted) begin
      fail("APB", $sformatf("%s: pslverr %b, %0b expected", what, error, error_expected));
    end
    if (!write && error_expected && data !== 32'd0) begin
      fail("APB", $sformatf("%s: read data 0x%h, 0 expected", what, data));
    end
  endtask

  task automatic check_shadow(string when);
    logic [11:0] address;
    for (int r = 0; r < 12; r++) begin
      address = 12'(4 * r);
      if (is_read_write(address)) expect_register(address, shadow[r], when);
    end
    expect_register(REG_ID, ID_VALUE, when);
  endtask

  // Two writes with alternate byte lanes, the second with paddr[1:0] set, then all ones.
  task automatic byte_lanes(logic [11:0] address);
    expect_access(1'b1, address, $urandom(), 4'b0101, 1'b0, "write of bytes 0 and 2");
    expect_register(address, shadow[address[5:2]], "after a write of bytes 0 and 2");
    expect_access(1'b1, address | 12'h3, $urandom(), 4'b1010, 1'b0, "write of bytes 1 and 3");
    expect_register(address, shadow[address[5:2]], "after a write of bytes 1 and 3");
    expect_access(1'b1, address, 32'hFFFF_FFFF, 4'hF, 1'b0, "write of all ones");
    expect_register(address, stored_mask(address), "after a write of all ones");
  endtask

  function automatic void refused_length(longint length, longint isolated, string what);
    if (length != isolated - 2) begin
      fail("APB", $sformatf("a %s while the core is in reset took %0d pclk cycles, an isolated access %0d",
                            what, length, isolated));
    end
  endfunction

  task automatic run_apb_strobes();
    logic [31:0] data;
    logic [11:0] address;
    longint columns [CHANNELS];
    longint refreshes [CHANNELS];
    longint started;
    longint isolated;
    watchdog_cycles = 60000;

    // power-up values, before anything is enabled
    check_register_defaults("after power-up");
    register_read(REG_STATUS, data);
    if (data[31:17] !== '0 || data[15:12] !== 4'hF) begin
      fail("register", $sformatf("STATUS reads 0x%h before the first enable, recovery pending expected", data));
    end

    // byte lanes of every read-write register but CTRL, with the scheduler disabled
    for (int r = 4; r < 12; r++) byte_lanes(12'(4 * r));
    expect_access(1'b1, REG_SCHED0, 32'h0, 4'h0, 1'b0, "write without strobes");
    expect_register(REG_SCHED0, shadow[REG_SCHED0 >> 2], "after a write without strobes");
    program_timing(quick_recovery_timing());
    register_write(REG_SCHED0, reset_value(REG_SCHED0));
    register_write(REG_SCHED1, reset_value(REG_SCHED1));
    register_write(REG_SCHED2, reset_value(REG_SCHED2));
    register_write(REG_PREFETCH, reset_value(REG_PREFETCH));

    // CTRL: enable, then every byte lane with enable kept set
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b1, 1'b0));
    wait_ready(3000);
    register_read(REG_STATUS, data);
    if (data[16] !== 1'b1) fail("register", "working map not loaded by the enable");
    for (int k = 0; k < 2; k++) begin
      data = ($urandom() & 32'hFFFF_FCFE) | 32'd1;
      expect_access(1'b1, REG_CTRL, data, 4'h1, 1'b0, "write of CTRL byte 0");
      expect_register(REG_CTRL, shadow[REG_CTRL >> 2], "after a write of CTRL byte 0");
    end
    expect_access(1'b1, REG_CTRL, 32'hFFFF_FCFF, 4'hE, 1'b0, "write of CTRL bytes 1 to 3");
    expect_register(REG_CTRL, shadow[REG_CTRL >> 2], "after a write of CTRL bytes 1 to 3");
    register_read(REG_STATUS, data);
    if (data[16] !== 1'b1) fail("register", "working map changed without an enable");
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0));
    wait_cycles(100);
    register_read(REG_STATUS, data);
    if (data[16] !== 1'b1) fail("register", "working map changed by a write that kept enable set");
    register_write(REG_CTRL, 32'd0);
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0));
    wait_cycles(100);
    register_read(REG_STATUS, data);
    if (data[16] !== 1'b0) fail("register", "working map not loaded by an enable from 0");
    expect_register(REG_CTRL, 32'h0000_0001, "after the map test");

    // unmapped addresses and read-only registers
    for (int u = 0; u < 6; u++) begin
      expect_access(1'b0, UNMAPPED[u], 32'd0, 4'h0, 1'b1, $sformatf("read of unmapped 0x%h", UNMAPPED[u]));
      expect_access(1'b1, UNMAPPED[u], 32'hFFFF_FFFF, 4'hF, 1'b1,
                    $sformatf("write of unmapped 0x%h", UNMAPPED[u]));
    end
    expect_access(1'b1, REG_ID, 32'h0, 4'hF, 1'b1, "write of ID");
    expect_access(1'b1, REG_STATUS, 32'hFFFF_FFFF, 4'hF, 1'b1, "write of STATUS");
    for (int c = 0; c < CHANNELS; c++) begin
      register_read(REG_COLUMNS + 12'(4 * c), data);
      expect_access(1'b1, REG_COLUMNS + 12'(4 * c), 32'h5555_5555, 4'hF, 1'b1, "write of COLUMNS");
      expect_register(REG_COLUMNS + 12'(4 * c), data, "after a write of a read-only counter");
      expect_access(1'b1, REG_REFRESHES + 12'(4 * c), 32'h5555_5555, 4'hF, 1'b1, "write of REFRESHES");
    end
    expect_access(1'b1, REG_PREFETCH_DROPS, 32'h5555_5555, 4'hF, 1'b1, "write of PREFETCH_DROPS");
    check_shadow("after the rejected accesses");

    // counters against the commands seen on the PHY port
    for (int c = 0; c < CHANNELS; c++) begin
      register_read(REG_COLUMNS + 12'(4 * c), data);
      columns[c] = column_count[c] - longint'(data);
      register_read(REG_REFRESHES + 12'(4 * c), data);
      refreshes[c] = refresh_count[c] - longint'(data);
    end
    random_traffic(80, 4'hF, 4, 40, 8, 1);
    wait_drained(5000);
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0) | (32'd1 << CTRL_REFRESH_NOW));
    wait_cycles(int'(current_timing().t_rfcab) + 200);
    for (int c = 0; c < CHANNELS; c++) begin
      register_read(REG_COLUMNS + 12'(4 * c), data);
      if (column_count[c] - longint'(data) != columns[c]) begin
        fail("register", $sformatf("COLUMNS_%0d reads %0d, the PHY port carried %0d column commands",
                                   c, data, column_count[c] - columns[c]));
      end
      register_read(REG_REFRESHES + 12'(4 * c), data);
      if (refresh_count[c] - longint'(data) != refreshes[c]) begin
        fail("register", $sformatf("REFRESHES_%0d reads %0d, the PHY port carried %0d REFab",
                                   c, data, refresh_count[c] - refreshes[c]));
      end
    end

    // Access while the core is in reset. Each ends in its first access-phase cycle, two
    // pclk cycles sooner than an isolated access, whose access phase lasts three.
    repeat (4) @(posedge pclk);
    started = pclk_cycle;
    register_read(REG_ID, data);
    isolated = pclk_cycle - started;
    fork
      pulse_core_reset(400);
      begin
        wait_cycles(40);
        @(posedge pclk);
        started = pclk_cycle;
        expect_access(1'b1, REG_SCHED0, 32'h0000_1020, 4'hF, 1'b1, "write while the core is in reset");
        refused_length(pclk_cycle - started, isolated, "write");
        @(posedge pclk);
        started = pclk_cycle;
        expect_access(1'b0, REG_SCHED0, 32'h0, 4'h0, 1'b1, "read while the core is in reset");
        refused_length(pclk_cycle - started, isolated, "read");
        @(posedge pclk);
        started = pclk_cycle;
        expect_access(1'b0, REG_ID, 32'h0, 4'h0, 1'b1, "read of ID while the core is in reset");
        refused_length(pclk_cycle - started, isolated, "read of ID");
      end
    join
    wait_ready(3000);
    check_shadow("after accesses while the core was in reset");
    register_read(REG_STATUS, data);
    if (data[3:0] !== 4'hF || data[15:8] !== 8'h00) begin
      fail("register", $sformatf("STATUS reads 0x%h with every channel idle after recovery", data));
    end
  endtask


  // ------------------------------------------------------------------
  // prefetch_write: writes around the prefetches of a read stream

  // A stride-1 stream with depth 2 proposes line L + 2 at each read of L once it is
  // trained. Each step writes the line that its read proposed, after a delay that sweeps
  // two steps, and the stream reads that line two steps on. tCCD_L is raised to 8, so a
  // prefetch's four RD commands span 24 cycles, and a write that arrives among them
  // turns a channel without demand reads to write mode between the beats.
  //
  // A prefetch on a closed bank has its ACT about 14 cycles after the read's handshake,
  // its first RD tRCD (18) later and its last RD 3 x tCCD_L (24) after that, so its last
  // completion comes about 58 cycles after the handshake. A write leaves about 11 cycles
  // after its own handshake, so only writes sent about 48 cycles or more after the read
  // land after the prefetch. Since d638065 a started prefetch no longer holds its row or
  // the drain before a turn, so writes sent within one step, as the sweep first sent
  // them, all cut into the prefetch and none came after one. The sweep now runs to 79
  // cycles to reach past its end.
  localparam int PREFETCH_TRIALS = 10;
  localparam int PREFETCH_STEPS = 8;
  localparam int PREFETCH_STEP_CYCLES = 40;
  localparam int PREFETCH_SWEEP_CYCLES = 80;

  task automatic send_write_after(logic [39:0] address, logic [9:0] id, int delay);
    fork
      begin
        wait_cycles(delay);
        send_write(address, id);
      end
    join_none
  endtask

  task automatic run_prefetch_write();
    logic [39:0] base;
    logic [39:0] line;
    timing_t set;
    int delay;
    watchdog_cycles = 40000;
    set = quick_recovery_timing();
    set.t_ccd_l = 8;
    start_scheduler(set, 1'b0, 0, 1'b0, 1'b1);
    register_write(REG_PREFETCH, 32'h0000_0022);
    for (int trial = 0; trial < PREFETCH_TRIALS; trial++) begin
      base = 40'h00_4000_0000 + 40'(trial) * 40'h0001_0000;
      for (int step = 0; step < PREFETCH_STEPS; step++) begin
        line = base + 40'(step) * 40'd128;
        send_read(line, 10'(10'h100 + step));
        delay = (7 * trial + 13 * step) % PREFETCH_SWEEP_CYCLES;
        if (step >= 3) send_write_after(line + 40'd256, 10'(10'h200 + step), delay);
        wait_cycles(PREFETCH_STEP_CYCLES);
      end
      wait_cycles(PREFETCH_SWEEP_CYCLES - PREFETCH_STEP_CYCLES);
      wait_drained(5000);
    end
    $display("prefetch: %0d lines prefetched, %0d demand beats answered from a prefetch buffer, %0d writes inside a prefetch, %0d after one",
             prefetch_lines, buffer_hits, writes_inside, writes_after);
    if (prefetch_lines == 0) fail("prefetch", "no prefetch was issued");
    if (buffer_hits == 0) fail("prefetch", "no demand read found its line in a prefetch buffer");
    if (writes_after == 0) fail("prefetch", "no write followed a finished prefetch of its line");
    if (writes_inside == 0) fail("prefetch", "no write fell between the beats of a prefetch");
    prefetch_table_cases();
  endtask

  localparam int PREFETCH_TURN_CYCLES = 64;

  // Stream-table cases that the sweep does not reach, run after its counts are judged.
  // At a threshold of 0 a new stride proposes at once. A descending stream has candidates
  // below a 1024-line boundary. Two regions of one set put the second in way 1, where
  // back-to-back reads of it hit the pending update.
  task automatic prefetch_table_cases();
    logic [39:0] base;
    longint sent;
    int waited;

    // threshold 0, stride 3 lines
    register_write(REG_PREFETCH, 32'h0000_0020);
    base = 40'h00_4130_0000;
    for (int k = 0; k < 4; k++) begin
      send_read(base + 40'(k) * 40'd384, 10'(10'h120 + k));
      wait_cycles(30);
    end
    wait_drained(3000);

    // descending from line 5 of a 128 KB block, so that the last candidates borrow
    register_write(REG_PREFETCH, 32'h0000_0022);
    base = 40'h00_4160_0000;
    for (int k = 5; k >= 0; k--) begin
      send_read(base + 40'(k) * 40'd128, 10'(10'h130 + k));
      wait_cycles(30);
    end
    wait_drained(3000);

    // regions 0x4140_0000 and 0x41C0_0000 share set 0x40 with different tags
    send_read(40'h00_4140_0000, 10'h140);
    wait_cycles(10);
    send_read(40'h00_41C0_0000, 10'h141);
    wait_cycles(10);
    for (int k = 1; k < 5; k++) send_read(40'h00_41C0_0000 + 40'(k) * 40'd128, 10'(10'h141 + k));
    wait_drained(3000);

    // The fourth read proposes line L + 5 on channel 1 while a write there has turned the
    // channel to write mode. Once the write has finished and no write is eligible, the
    // prefetch alone turns the channel back, so it must not wait for a demand read.
    base = 40'h00_4150_0000;
    for (int k = 0; k < 3; k++) begin
      send_read(base + 40'(k) * 40'd128, 10'(10'h150 + k));
      wait_cycles(30);
    end
    sent = cycle;
    send_read(base + 40'd384, 10'h153);
    send_write(address_of(1, 2, 2, 230, 0), 10'h270);
    wait_line_done(1'b1, 10'h270, sent, 500, "write beside a prefetch");
    waited = 0;
    while (last_prefetch_done[1] <= sent && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    $display("prefetch behind a write: done %0d cycles after the write", last_prefetch_done[1] - last_line_done[1][10'h270]);
    if (last_prefetch_done[1] <= sent) begin
      fail("prefetch", "the prefetch proposed beside a write never finished");
    end else if (last_prefetch_done[1] - last_line_done[1][10'h270] > PREFETCH_TURN_CYCLES) begin
      fail("prefetch", $sformatf("a prefetch waited %0d cycles in write mode after the last write had finished",
                                 last_prefetch_done[1] - last_line_done[1][10'h270]));
    end
    wait_drained(3000);
  endtask

  // ------------------------------------------------------------------
  // window_full_bypass: the window full of reads and one request in the backlog

  // A single-ID chain longer than any window. Its members retire one per ordering loop,
  // so the window frees one entry every 13 cycles or so. The tail arrives at irregular
  // spacing around that rate, so that now and then the last request in the backlog is
  // popped in the cycle in which the next one could bypass it.
  task automatic bypass_chain(logic write, logic [9:0] id, int channel);
    logic [39:0] address;
    for (int k = 0; k < 120; k++) begin
      address = address_of(channel, k % 4, 0, 150 + k / 64, k % 16);
      if (write) send_write(address, id);
      else send_read(address, id);
      if (k >= 80) wait_cycles(9 + (k * 7) % 9);
    end
    wait_drained(6000);
  endtask

  // The window full of row hits of many IDs, then pairs of one ID a few cycles apart,
  // at about the rate at which the channel drains them.
  task automatic bypass_pairs(int fill);
    for (int k = 0; k < fill; k++) send_read(address_of(1, k % 4, 0, 160, k % 16), 10'(k));
    wait (read_queue.size() == 0);
    for (int pair = 0; pair < 16; pair++) begin
      send_read(address_of(1, pair % 4, 0, 160, 7), 10'(10'h380 + pair));
      wait_cycles(1 + pair % 6);
      send_read(address_of(1, (pair + 1) % 4, 0, 160, 8), 10'(10'h380 + pair));
      wait_cycles(7 - pair % 6);
    end
    wait_drained(3000);
  endtask

  // A manual refresh holds every grant for tRP + tRFCab. The window of channel 0 is
  // empty when it starts, so requests sent meanwhile take its entries from the lowest
  // one in acceptance order, and the cases below place their probes deep in the window.
  // The starvation age is 255 units, so that no entry times out and a row held open by
  // mistake shows as a stall.
  localparam int FREEZE_RFCAB = 200;
  localparam int FROZEN_DRAIN_CYCLES = 1500;

  task automatic freeze_window(logic prefetch);
    longint precharges;
    wait_drained(3000);
    wait_quiet();
    precharges = preab_count[0];
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, prefetch) | (32'd1 << CTRL_REFRESH_NOW));
    wait (preab_count[0] > precharges);
  endtask

  // Reads or writes of distinct IDs on channel 0, one row per bank, over the bank
  // groups selected and never to the bank skipped. The call returns once they are in
  // the window.
  task automatic send_fillers(int count, logic [3:0] groups, int skipped_bank, logic write);
    queue_fillers(0, count, groups, skipped_bank, write, 1'b0);
    wait (read_queue.size() == 0 && write_queue.size() == 0);
    wait_cycles(12);
  endtask

  // With distinct rows every filler lies in a stream region of its own, so that none
  // trains the stream table.
  task automatic queue_fillers(int channel, int count, logic [3:0] groups, int skipped_bank,
                               logic write, logic distinct_rows);
    int banks [$];
    int bank;
    logic [39:0] address;
    for (int b = 0; b < BANKS; b++) begin
      if (groups[b / 4] && b != skipped_bank) banks.push_back(b);
    end
    for (int n = 0; n < count; n++) begin
      bank = banks[n % banks.size()];
      address = address_of(channel, bank / 4, bank % 4, distinct_rows ? 240 + n : 200,
                           (n / banks.size()) % 16);
      if (write) send_write(address, 10'(10'h300 + n));
      else send_read(address, 10'(10'h300 + n));
    end
  endtask

  function automatic logic [3:0] groups_without(int bank);
    return 4'hF & ~(4'd1 << (bank / 4));
  endfunction

  // An eligible read hit H in the given entry keeps its row against a row miss of its
  // bank while older hits in other banks take the column slots.
  task automatic frozen_hit_case(int entry, int bank);
    freeze_window(1'b0);
    send_fillers(entry, 4'hF, bank, 1'b0);
    hold_bank = bank;
    hold_what = $sformatf("while an eligible read hit in entry %0d waits for a column slot", entry);
    hold_watch = 1'b1;
    send_read(address_of(0, bank / 4, bank % 4, 210, 0), 10'h3E0);
    send_read(address_of(0, bank / 4, bank % 4, 211, 0), 10'h3E1);
    wait_line_done(1'b0, 10'h3E0, cycle, FROZEN_DRAIN_CYCLES, "read hit deep in the window");
    hold_watch = 1'b0;
    wait_drained(FROZEN_DRAIN_CYCLES);
  endtask

  // A row miss M in the given entry gets its bank once the line X before it on the open
  // row has finished. The fillers avoid the bank group, so X and M are the last lines to
  // issue and nothing else is ready when M needs its PRE. A second miss in the next
  // entry wants the same PRE and must not get another.
  task automatic frozen_miss_case(int entry, int bank, logic write);
    freeze_window(1'b0);
    send_fillers(entry - 1, groups_without(bank), bank, write);
    for (int k = 0; k < 3; k++) begin
      if (write) send_write(address_of(0, bank / 4, bank % 4, 210 + k, 0), 10'(10'h3E2 + k));
      else send_read(address_of(0, bank / 4, bank % 4, 210 + k, 0), 10'(10'h3E2 + k));
    end
    wait_drained(FROZEN_DRAIN_CYCLES);
  endtask

  // A write in the given entry behind reads has its write age when the refresh ends, so
  // the read batch ends as soon as it has served its oldest read, and the write finishes
  // before the reads.
  task automatic frozen_write_age_case(int entry);
    longint last_read;
    register_write(REG_SCHED2, {8'd0, 8'd64, 8'd1, 8'd255});
    freeze_window(1'b0);
    send_fillers(entry, 4'hF, -1, 1'b0);
    send_write(address_of(0, 0, 0, 212, 0), 10'h3E4);
    wait_drained(FROZEN_DRAIN_CYCLES);
    last_read = 0;
    for (int n = 0; n < entry; n++) begin
      if (last_line_done[0][10'h300 + n] > last_read) last_read = last_line_done[0][10'h300 + n];
    end
    if (last_line_done[1][10'h3E4] > last_read) begin
      fail("batch", $sformatf("a write at its age in entry %0d finished after the %0d reads ahead of it",
                              entry, entry));
    end
    register_write(REG_SCHED2, {8'd0, 8'd64, 8'd64, 8'd255});
  endtask

  // A prefetch in the given entry, then a row change in another bank of channel 0 with
  // no demand entry ready, which only an open prefetch hit of that bank could hold.
  task automatic frozen_prefetch_case(int entry, int bank);
    logic [39:0] base;
    longint prefetched;
    int waited;
    freeze_window(1'b0);
    send_fillers(entry - 4, 4'hF, -1, 1'b0);
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b1));

    // a stride of 4 lines stays on channel 0, and its fourth read proposes line L + 20
    base = 40'h00_4400_0000;
    prefetched = prefetch_lines;
    for (int k = 0; k < 4; k++) send_read(base + 40'(4 * k) * 40'd128, 10'(10'h3F0 + k));
    wait_drained(FROZEN_DRAIN_CYCLES);
    waited = 0;
    while (prefetch_lines == prefetched && waited < FROZEN_DRAIN_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (prefetch_lines == prefetched) fail("prefetch", "the stream in the frozen window proposed no prefetch");
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0));

    send_read(address_of(0, bank / 4, bank % 4, 220, 0), 10'h3EC);
    wait_drained(FROZEN_DRAIN_CYCLES);
    send_read(address_of(0, bank / 4, bank % 4, 221, 0), 10'h3ED);
    wait_drained(FROZEN_DRAIN_CYCLES);
  endtask

  // With 40 reads in the window, exactly 16 prefetches fit beside them, as many as the
  // channel's prefetch credits. The reads go back to back, so the dispatch sends the 21
  // candidates of their stream only after them, 16 at once and the rest as credits
  // return. None may be dropped.
  localparam int CREDIT_READS = 40;
  localparam int CREDIT_STREAM = 24;

  task automatic frozen_prefetch_credit_case(int channel);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    longint prefetched;
    int waited;
    register_read(REG_PREFETCH_DROPS, drops_before);
    prefetched = prefetch_lines;
    freeze_window(1'b1);
    queue_fillers(channel, CREDIT_READS - CREDIT_STREAM, 4'hF, -1, 1'b0, 1'b1);
    for (int k = 0; k < CREDIT_STREAM; k++) begin
      send_read(40'h00_4500_0000 + 40'(channel) * 40'h1_0000 + 40'(4 * k + channel) * 40'd128,
                10'(10'h3C0 + k));
    end
    wait_drained(FROZEN_DRAIN_CYCLES);
    waited = 0;
    while (prefetch_lines < prefetched + CREDIT_STREAM - 3 && waited < FROZEN_DRAIN_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0));
    register_read(REG_PREFETCH_DROPS, drops_after);
    if (prefetch_lines != prefetched + CREDIT_STREAM - 3 || drops_after != drops_before) begin
      fail("prefetch", $sformatf("channel %0d: %0d of %0d candidates prefetched and %0d dropped with 16 prefetches of room",
                                 channel, prefetch_lines - prefetched, CREDIT_STREAM - 3,
                                 drops_after - drops_before));
    end
  endtask

  // 40 reads and 21 writes fill all but three entries, and the one candidate of the
  // reads' stream, sent after them, takes entry 61. It must still issue as a prefetch.
  task automatic frozen_last_entries_case();
    longint prefetched;
    int waited;
    prefetched = prefetch_lines;
    freeze_window(1'b1);
    queue_fillers(0, 36, 4'hF, -1, 1'b0, 1'b1);
    for (int k = 0; k < 4; k++) send_read(40'h00_4600_0000 + 40'(4 * k) * 40'd128, 10'(10'h3D0 + k));
    for (int k = 0; k < 21; k++) send_write(address_of(0, k % 4, 3, 250, k / 4), 10'(10'h3D8 + k));
    wait_drained(FROZEN_DRAIN_CYCLES);
    waited = 0;
    while (prefetch_lines == prefetched && waited < FROZEN_DRAIN_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0));
    if (prefetch_lines != prefetched + 1) begin
      fail("prefetch", $sformatf("%0d prefetches issued from a window full but for three entries, 1 expected",
                                 prefetch_lines - prefetched));
    end
  endtask

  task automatic run_window_full_bypass();
    timing_t set;
    watchdog_cycles = 40000;
    start_scheduler(quick_recovery_timing(), 1'b0, 0, 1'b0, 1'b0);
    bypass_chain(1'b0, 10'h0AB, 0);
    bypass_chain(1'b1, 10'h0AC, 2);
    bypass_pairs(64);
    bypass_pairs(72);
    bypass_pairs(80);

    // rules of the row picker and the batches for entries deep in the window
    stop_scheduler();
    set = quick_recovery_timing();
    set.t_rfcab = FREEZE_RFCAB;
    start_scheduler(set, 1'b0, 0, 1'b0, 1'b0);
    register_write(REG_SCHED2, {8'd0, 8'd64, 8'd64, 8'd255});
    frozen_hit_case(33, 6);
    frozen_miss_case(32, 7, 1'b0);
    frozen_miss_case(25, 0, 1'b0);
    frozen_miss_case(33, 0, 1'b1);
    frozen_write_age_case(50);
    frozen_prefetch_case(45, 12);
    frozen_prefetch_credit_case(0);
    frozen_prefetch_credit_case(3);
    frozen_last_entries_case();
    register_write(REG_SCHED2, reset_value(REG_SCHED2));
  endtask

  // ------------------------------------------------------------------
  // starvation: a single-AWID write stream beside read streams

  task automatic start_starvation_streams(logic [39:0] base);
    start_stream(0, 1'b0, base, 10'h000);
    start_stream(1, 1'b0, base + 40'h0_0800_8000, 10'h010);
    start_stream(2, 1'b0, base + 40'h0_1001_0000, 10'h020);
    start_stream(3, 1'b1, base + 40'h0_1801_8000, 10'h155, 1);
  endtask

  // The cross-channel case while eligible hits of other IDs hold both open rows. A hit
  // arrives every 7 cycles and four RD on one bank take 8, so a hit is always waiting,
  // and only the starvation timeout can give the row misses their banks.
  task automatic timeout_case();
    longint start;
    int age;
    int limit;
    send_read(address_of(0, 2, 1, 130, 0), 10'h050);
    send_read(address_of(1, 2, 1, 131, 0), 10'h051);
    wait_drained(2000);
    age = 16 * int'(shadow[REG_SCHED2 >> 2][7:0]);
    limit = age + 300;
    fork
      for (int k = 0; k < (limit + 60) / 7; k++) begin
        send_read(address_of(0, 2, 1, 130, k % 16), 10'(10'h180 + k % 32));
        send_read(address_of(1, 2, 1, 131, k % 16), 10'(10'h1A0 + k % 32));
        wait_cycles(7);
      end
      begin
        wait_cycles(10);
        start = cycle;
        send_read(address_of(1, 2, 1, 132, 0), 10'h00A);
        send_read(address_of(0, 2, 1, 133, 0), 10'h00B);
        send_read(address_of(0, 2, 1, 130, 1), 10'h00A);
        send_read(address_of(1, 2, 1, 131, 1), 10'h00B);
        wait_line_done(1'b0, 10'h00A, start, limit, "row miss behind hits of other IDs, ID 0x00A");
        wait_line_done(1'b0, 10'h00B, start, limit, "row miss behind hits of other IDs, ID 0x00B");
        $display("timeout case at a starvation age of %0d cycles: done after %0d cycles", age,
                 cycle - start);
        if (cycle - start < age - 16) begin
          fail("starvation", $sformatf("the row misses finished after %0d cycles, before any could time out, so the hits did not hold the rows",
                                       cycle - start));
        end
      end
    join
    wait_drained(5000);
  endtask

  // Finding S1: channel 0 holds an ineligible write W1 older than the eligible read R0,
  // channel 1 an ineligible read R1 older than the eligible write W0, each pair on two
  // rows of one bank. W1 waits for W0 and R1 for R0. R0 and W0 are accepted first but
  // wait in backlogs behind windows filled by chains of four IDs, so W1 and R1 reach
  // the windows first and take the ACTs until R0 and W0 time out.
  task automatic s1_case();
    longint start;
    int limit;
    for (int k = 0; k < 80; k++) begin
      send_read(address_of(0, k % 3, 0, 50, k % 16), 10'(10'h0C0 + k % 4));
      send_write(address_of(1, k % 3, 0, 51, k % 16), 10'(10'h0C0 + k % 4));
    end
    send_read(address_of(0, 3, 2, 40, 0), 10'h0D0);
    send_write(address_of(1, 3, 2, 42, 0), 10'h0D1);
    send_read(address_of(1, 3, 2, 43, 0), 10'h0D0);
    send_write(address_of(0, 3, 2, 41, 0), 10'h0D1);
    start = cycle;
    limit = 80 * 13 + 16 * int'(shadow[REG_SCHED2 >> 2][7:0]) + 400;
    wait_drained(limit);
    $display("S1 case: done after %0d cycles", cycle - start);
  endtask

  // A lone request of the other direction against a flood waits for its direction's age
  // (T units of 16 cycles, here 1), then for the started lines, the turn and tRTW or
  // tWTR_L. Its row is open, so it must finish within 16 x T + 56 cycles.
  localparam int AGE_UNITS = 1;
  localparam int AGE_SLACK_CYCLES = 56;

  task automatic lone_request_case(logic write, logic [9:0] id);
    longint sent;
    longint done;
    done = lines_done[write][id];
    flood = write ? FLOOD_READS : FLOOD_WRITES;
    wait_cycles(300);
    sent = cycle;
    if (write) send_write(address_of(0, 0, 0, 191, 1), id);
    else send_read(address_of(0, 0, 1, 191, 1), id);
    wait_lines_done(write, id, done + 1, 2000, "lone request against a flood");
    flood = 0;
    $display("lone %s against a flood at age %0d: done after %0d cycles", direction(write), AGE_UNITS,
             cycle - sent);
    if (cycle - sent > 16 * AGE_UNITS + AGE_SLACK_CYCLES) begin
      fail("batch", $sformatf("a lone %s took %0d cycles against a flood, more than its age of %0d cycles allows",
                              direction(write), cycle - sent, 16 * AGE_UNITS));
    end
    wait_drained(3000);
  endtask

  // With a read batch of 32 commands and a high watermark of 4, a read batch ends once 4
  // writes are queued, long before the write age of 255 units.
  task automatic batch_length_case();
    longint sent;
    flood = FLOOD_READS;
    wait_cycles(300);
    sent = cycle;
    for (int k = 0; k < 6; k++) send_write(address_of(0, 0, 0, 191, 2 + k), 10'(10'h260 + k));
    for (int k = 0; k < 6; k++) begin
      wait_line_done(1'b1, 10'(10'h260 + k), sent, 300, "write behind a read batch that reached its length");
    end
    flood = 0;
    $display("six writes against a read flood with a read batch of 32: done after %0d cycles", cycle - sent);
    wait_drained(3000);
  endtask

  task automatic batch_cases();
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0));
    wait_cycles(int'(current_timing().t_rfcab) + 200);

    // open the probe rows in bank group 0
    send_read(address_of(0, 0, 0, 191, 0), 10'h250);
    send_read(address_of(0, 0, 1, 191, 0), 10'h251);
    wait_drained(2000);

    register_write(REG_SCHED2, {8'd0, 8'(AGE_UNITS), 8'(AGE_UNITS), 8'd255});
    register_write(REG_SCHED1, {6'd0, 10'd768, 6'd0, 10'd1023});
    lone_request_case(1'b1, 10'h252);
    lone_request_case(1'b0, 10'h253);

    register_write(REG_SCHED0, 32'h0000_0104);
    register_write(REG_SCHED1, 32'h0020_0100);
    register_write(REG_SCHED2, 32'h00FF_FFFF);
    batch_length_case();
    register_write(REG_SCHED0, reset_value(REG_SCHED0));
    register_write(REG_SCHED1, reset_value(REG_SCHED1));
    register_write(REG_SCHED2, reset_value(REG_SCHED2));
  endtask

  task automatic run_starvation();
    watchdog_cycles = 60000;
    start_scheduler(default_timing(), 1'b1, 0, 1'b0, 1'b0);

    // a single-AWID write stream beside three read streams, default ages
    start_starvation_streams(40'h00_5000_0000);
    wait_cycles(4000);
    stop_streams();
    wait_drained(20000);
    $display("default ages: longest read %0d cycles, longest write %0d cycles", read_latency_max,
             write_latency_max);

    timeout_case();
    ordering_ineligible_hit();
    s1_case();

    // short ages and batches
    register_write(REG_SCHED1, 32'h0060_0020);
    register_write(REG_SCHED2, 32'h0002_0202);
    start_starvation_streams(40'h00_7000_0000);
    wait_cycles(2500);
    stop_streams();
    wait_drained(20000);
    timeout_case();
    $display("FIGURE starvation_read_latency_max %0d", read_latency_max);
    batch_cases();
  endtask

  // ------------------------------------------------------------------
  // refresh_modes: single, four and eight REFab per refresh, by hand, precharge of all banks

  function automatic timing_t refresh_timing();
    timing_t set;
    set = default_timing();
    set.t_rfcab = 20;
    set.t_refi = 100;
    return set;
  endfunction

  // Count the refreshes of one setting over a stretch of light traffic.
  task automatic refresh_phase(int burst, int length);
    longint bursts [CHANNELS];
    longint interval;
    longint low;
    longint high;
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0));
    wait_cycles(8 * int'(current_timing().t_rfcab) + 200);
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b1, burst, 1'b0, 1'b0));
    for (int c = 0; c < CHANNELS; c++) bursts[c] = regular_bursts[c];
    fork
      random_traffic(length / 8, 4'hF, 4, 30, 8, 14);
    join_none
    wait_cycles(length);
    disable fork;
    interval = longint'(burst_length(2'(burst))) * longint'(current_timing().t_refi);
    low = length / interval - 1;
    high = length / interval + 1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (regular_bursts[c] - bursts[c] < low || regular_bursts[c] - bursts[c] > high) begin
        fail("refresh", $sformatf("channel %0d: %0d refreshes in %0d cycles with burst code %0d, %0d to %0d expected",
                                  c, regular_bursts[c] - bursts[c], length, burst, low, high));
      end
    end
    wait_drained(5000);
  endtask

  task automatic refresh_by_hand(int burst);
    longint bursts [CHANNELS];
    longint refreshes [CHANNELS];
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, burst, 1'b0, 1'b0));
    wait_cycles(8 * int'(current_timing().t_rfcab) + 200);
    for (int c = 0; c < CHANNELS; c++) begin
      bursts[c] = regular_bursts[c];
      refreshes[c] = refresh_count[c];
    end
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, burst, 1'b0, 1'b0) | (32'd1 << CTRL_REFRESH_NOW));
    wait_cycles(burst_length(2'(burst)) * int'(current_timing().t_rfcab) + settle_cycles(current_timing()) + 200);
    for (int c = 0; c < CHANNELS; c++) begin
      if (regular_bursts[c] - bursts[c] != 1
          || refresh_count[c] - refreshes[c] != longint'(burst_length(2'(burst)))) begin
        fail("refresh", $sformatf("channel %0d: refresh_now gave %0d refreshes of %0d REFab in all, one of %0d expected",
                                  c, regular_bursts[c] - bursts[c], refresh_count[c] - refreshes[c],
                                  burst_length(2'(burst))));
      end
    end
  endtask

  task automatic precharge_by_hand();
    longint precharges [CHANNELS];
    longint refreshes [CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      for (int g = 0; g < BANK_GROUPS; g++) send_read(address_of(c, g, 3 - g, 170 + g, 0), 10'(40 + 4 * c + g));
    end
    wait_drained(3000);
    for (int c = 0; c < CHANNELS; c++) begin
      precharges[c] = preab_count[c];
      refreshes[c] = refresh_count[c];
    end
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0) | (32'd1 << CTRL_PRECHARGE_ALL));
    wait_cycles(settle_cycles(current_timing()) + 100);
    for (int c = 0; c < CHANNELS; c++) begin
      if (preab_count[c] - precharges[c] != 1 || refresh_count[c] != refreshes[c]) begin
        fail("refresh", $sformatf("channel %0d: precharge_all gave %0d PREab and %0d REFab, one PREab expected",
                                  c, preab_count[c] - precharges[c], refresh_count[c] - refreshes[c]));
      end
    end
    // the closed banks open again for new requests
    random_traffic(40, 4'hF, 4, 30, 8, 1);
    wait_drained(3000);
  endtask

  task automatic run_refresh_modes();
    watchdog_cycles = 60000;
    start_scheduler(refresh_timing(), 1'b1, 0, 1'b0, 1'b0);
    refresh_phase(0, 800);
    refresh_phase(1, 1600);
    refresh_phase(2, 2400);
    refresh_phase(3, 1600);
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0));
    wait_cycles(8 * int'(current_timing().t_rfcab) + 200);
    refresh_by_hand(0);
    refresh_by_hand(1);
    refresh_by_hand(2);
    precharge_by_hand();
  endtask

  // ------------------------------------------------------------------
  // lone_request_timing: every command of a lone request at the first cycle its timing
  // allows, computed from the programmed timing set

  typedef struct {
    longint     cycle;
    int         channel;
    logic       column;
    logic [1:0] command;
    int         bank;
    int         address;
    logic       matched;
  } port_command_t;

  typedef struct {
    longint      cycle;
    logic        write;
    logic [39:0] address;
  } handshake_t;

  port_command_t seen_commands [$];
  port_command_t expected_commands [$];
  handshake_t    handshakes [$];
  logic          recording;

  initial recording = 1'b0;

  always @(posedge clk) begin
    port_command_t seen;
    if (recording && armed) begin
      for (int c = 0; c < CHANNELS; c++) begin
        seen.cycle = cycle;
        seen.channel = c;
        seen.matched = 1'b0;
        if (phy_row_valid[c]) begin
          seen.column = 1'b0;
          seen.command = phy_row_cmd[2*c +: 2];
          seen.bank = int'(phy_row_bank[4*c +: 4]);
          seen.address = seen.command == CMD_ACT ? int'(phy_row_addr[16*c +: 16]) : 0;
          seen_commands.push_back(seen);
        end
        if (phy_col_valid[c]) begin
          seen.column = 1'b1;
          seen.command = {1'b0, phy_col_write[c]};
          seen.bank = int'(phy_col_bank[4*c +: 4]);
          seen.address = int'(phy_col_addr[6*c +: 6]);
          seen_commands.push_back(seen);
        end
      end
      if (s_axi_arvalid && s_axi_arready) handshakes.push_back('{cycle, 1'b0, s_axi_araddr});
      if (s_axi_awvalid && s_axi_awready) handshakes.push_back('{cycle, 1'b1, s_axi_awaddr});
    end
  end

  // Device state as the expected commands leave it, one entry per channel and bank
  localparam longint LONG_AGO = -64'sd1_000_000;

  int     model_row [CHANNELS][BANKS];
  longint model_activate [CHANNELS][BANKS];
  longint model_precharge [CHANNELS][BANKS];
  longint model_read [CHANNELS][BANKS];
  longint model_write [CHANNELS][BANKS];
  longint model_group_activate [CHANNELS][BANK_GROUPS];
  longint model_group_column [CHANNELS][BANK_GROUPS];
  longint model_group_write [CHANNELS][BANK_GROUPS];
  longint model_activates [CHANNELS][$];
  longint model_column [CHANNELS];
  longint model_any_read [CHANNELS];
  logic   model_write_mode [CHANNELS];

  // All banks are closed once recovery has ended, and the channels are in read mode.
  function automatic void reset_model();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        model_row[c][b] = -1;
        model_activate[c][b] = LONG_AGO;
        model_precharge[c][b] = LONG_AGO;
        model_read[c][b] = LONG_AGO;
        model_write[c][b] = LONG_AGO;
      end
      for (int g = 0; g < BANK_GROUPS; g++) begin
        model_group_activate[c][g] = LONG_AGO;
        model_group_column[c][g] = LONG_AGO;
        model_group_write[c][g] = LONG_AGO;
      end
      model_activates[c].delete();
      model_column[c] = LONG_AGO;
      model_any_read[c] = LONG_AGO;
      model_write_mode[c] = 1'b0;
    end
  endfunction

  function automatic longint latest(longint first, longint second);
    return first > second ? first : second;
  endfunction

  // A register value of 0 acts as 1.
  function automatic longint spacing(logic [15:0] value, int minimum = 1);
    return longint'(value) > longint'(minimum) ? longint'(value) : longint'(minimum);
  endfunction

  function automatic longint earliest_activate(int c, int bank, longint from);
    timing_t set;
    longint at;
    int count;
    set = current_timing();
    at = latest(from, model_precharge[c][bank] + spacing(set.t_rp));
    at = latest(at, model_activate[c][bank] + spacing(set.t_rc));
    for (int g = 0; g < BANK_GROUPS; g++) begin
      if (g == bank / 4) at = latest(at, model_group_activate[c][g] + spacing(set.t_rrd_l, 2));
      else at = latest(at, model_group_activate[c][g] + spacing(set.t_rrd_s, 2));
    end
    count = model_activates[c].size();
    if (count >= 4) at = latest(at, model_activates[c][count - 4] + spacing(set.t_faw));
    return at;
  endfunction

  // A PRE waits for tRAS, for tRTP + 1 after a RD and tWR + 1 after a WR, and for the
  // row hold after the last column command to the bank.
  function automatic longint earliest_precharge(int c, int bank, longint from);
    timing_t set;
    longint at;
    set = current_timing();
    at = latest(from, model_activate[c][bank] + spacing(set.t_ras));
    at = latest(at, model_read[c][bank] + spacing(set.t_rtp) + 1);
    at = latest(at, model_write[c][bank] + spacing(set.t_wr) + 1);
    at = latest(at, latest(model_read[c][bank], model_write[c][bank]) + ROW_HOLD_CYCLES + 1);
    return at;
  endfunction

  function automatic longint earliest_column(int c, int bank, logic write, longint from);
    timing_t set;
    longint at;
    set = current_timing();
    at = latest(from, model_activate[c][bank] + spacing(set.t_rcd));
    at = latest(at, model_column[c] + spacing(set.t_ccd_s));
    at = latest(at, model_group_column[c][bank / 4] + spacing(set.t_ccd_l, 2));
    if (write) begin
      at = latest(at, model_any_read[c] + spacing(set.t_rtw));
    end else begin
      for (int g = 0; g < BANK_GROUPS; g++) begin
        if (g == bank / 4) at = latest(at, model_group_write[c][g] + spacing(set.t_wtr_l));
        else at = latest(at, model_group_write[c][g] + spacing(set.t_wtr_s));
      end
    end
    return at;
  endfunction

  function automatic void expect_command(int c, logic column, logic [1:0] command, int bank,
                                         int address, longint at);
    port_command_t expected;
    expected = '{at, c, column, command, bank, address, 1'b0};
    expected_commands.push_back(expected);
    if (!column && command == CMD_ACT) begin
      model_row[c][bank] = address;
      model_activate[c][bank] = at;
      model_group_activate[c][bank / 4] = at;
      model_activates[c].push_back(at);
    end else if (!column) begin
      model_row[c][bank] = -1;
      model_precharge[c][bank] = at;
    end else begin
      model_column[c] = at;
      model_group_column[c][bank / 4] = at;
      model_write_mode[c] = command[0];
      if (command[0]) begin
        model_write[c][bank] = at;
        model_group_write[c][bank / 4] = at;
      end else begin
        model_read[c][bank] = at;
        model_any_read[c] = at;
      end
    end
  endfunction

  // The commands of one request accepted in cycle accepted, each at the first cycle that
  // the model allows. Returns the cycle of its last column command.
  function automatic longint plan_request(int c, int bank, logic write, int row, int line,
                                          longint accepted);
    longint at;
    at = accepted + IDLE_LATENCY;
    if (model_row[c][bank] != row) begin
      if (model_row[c][bank] >= 0) begin
        at = earliest_precharge(c, bank, at);
        expect_command(c, 1'b0, CMD_PRE, bank, 0, at);
      end
      at = earliest_activate(c, bank, at);
      expect_command(c, 1'b0, CMD_ACT, bank, row, at);
    end
    if (model_write_mode[c] != write) at = latest(at, accepted + TURN_LATENCY);
    for (int beat = 0; beat < BEATS; beat++) begin
      at = earliest_column(c, bank, write, at);
      expect_command(c, 1'b1, {1'b0, write}, bank, 4 * line + beat, at);
    end
    return at;
  endfunction

  function automatic string command_name(port_command_t command);
    string name;
    if (command.column && command.command[0]) name = "WR";
    else if (command.column) name = "RD";
    else if (command.command == CMD_ACT) name = "ACT";
    else if (command.command == CMD_PRE) name = "PRE";
    else if (command.command == CMD_PREAB) name = "PREab";
    else name = "REFab";
    if (command.column) name = $sformatf("%s to bank %0d column %0d", name, command.bank, command.address);
    else if (command.command == CMD_ACT) name = $sformatf("ACT to bank %0d row 0x%0h", command.bank,
                                                          command.address);
    else name = $sformatf("%s to bank %0d", name, command.bank);
    return $sformatf("%s on channel %0d", name, command.channel);
  endfunction

  function automatic longint accepted_at(logic write, logic [39:0] address);
    int count;
    count = handshakes.size();
    for (int h = 0; h < count; h++) begin
      if (handshakes[h].write == write && handshakes[h].address == address) return handshakes[h].cycle;
    end
    fail("lone request", $sformatf("no handshake seen for the %s of 0x%h", direction(write), address));
    return 0;
  endfunction

  // Match every expected command with the first unmatched command of the same kind,
  // bank and address, and report each one that is early, late, missing or extra.
  function automatic void compare_commands(string what);
    int count;
    int found;
    count = seen_commands.size();
    lone_cases++;
    lone_commands += expected_commands.size();
    foreach (expected_commands[e]) begin
      found = -1;
      for (int s = 0; s < count; s++) begin
        if (found < 0 && !seen_commands[s].matched
            && seen_commands[s].channel == expected_commands[e].channel
            && seen_commands[s].column == expected_commands[e].column
            && seen_commands[s].command == expected_commands[e].command
            && seen_commands[s].bank == expected_commands[e].bank
            && seen_commands[s].address == expected_commands[e].address) begin
          found = s;
        end
      end
      if (found < 0) begin
        fail("lone request", $sformatf("%s: %s expected in cycle %0d is missing", what,
                                       command_name(expected_commands[e]),
                                       expected_commands[e].cycle));
        continue;
      end
      seen_commands[found].matched = 1'b1;
      if (seen_commands[found].cycle > expected_commands[e].cycle) begin
        fail("lone request", $sformatf("%s: %s in cycle %0d, %0d cycles late", what,
                                       command_name(expected_commands[e]), seen_commands[found].cycle,
                                       seen_commands[found].cycle - expected_commands[e].cycle));
      end else if (seen_commands[found].cycle < expected_commands[e].cycle) begin
        fail("lone request", $sformatf("%s: %s in cycle %0d, %0d cycles early", what,
                                       command_name(expected_commands[e]), seen_commands[found].cycle,
                                       expected_commands[e].cycle - seen_commands[found].cycle));
      end
    end
    for (int s = 0; s < count; s++) begin
      if (!seen_commands[s].matched) begin
        fail("lone request", $sformatf("%s: unexpected %s in cycle %0d", what,
                                       command_name(seen_commands[s]), seen_commands[s].cycle));
      end
    end
    seen_commands.delete();
    expected_commands.delete();
    handshakes.delete();
  endfunction

  int lone_cases;
  int lone_commands;

  initial begin
    lone_cases = 0;
    lone_commands = 0;
  end

  task automatic start_case();
    wait_quiet();
    seen_commands.delete();
    expected_commands.delete();
    handshakes.delete();
    recording = 1'b1;
  endtask

  task automatic stop_recording();
    wait_drained(3000);
    wait_cycles(COMPLETION_DELAY + 2);
    recording = 1'b0;
  endtask

  function automatic logic [39:0] lone_address(int c, int bank, int row, int line);
    return address_of(c, bank / 4, bank % 4, row, line);
  endfunction

  task automatic send_request(logic write, logic [39:0] address, logic [9:0] id);
    if (write) send_write(address, id);
    else send_read(address, id);
  endtask

  // One request alone, for a closed bank, a row miss or a row hit.
  task automatic single_case(int c, int bank, logic write, int row, int line);
    logic [39:0] address;
    address = lone_address(c, bank, row, line);
    start_case();
    send_request(write, address, 10'h3f0);
    stop_recording();
    void'(plan_request(c, bank, write, row, line, accepted_at(write, address)));
    compare_commands($sformatf("lone %s of row 0x%0h, bank %0d, channel %0d", direction(write), row,
                               bank, c));
  endtask

  // Two rows of one bank back to back. The second request waits for the PRE timing and
  // the row hold after the first line, then for tRP and tRC.
  task automatic row_pair_case(int c, int bank, logic write, int first_row, int second_row);
    logic [39:0] first;
    logic [39:0] second;
    int first_line;
    int second_line;
    first_line = bank;
    second_line = (bank + 5) % 16;
    first = lone_address(c, bank, first_row, first_line);
    second = lone_address(c, bank, second_row, second_line);
    start_case();
    send_request(write, first, 10'(10'h300 + 2 * bank));
    send_request(write, second, 10'(10'h301 + 2 * bank));
    stop_recording();
    void'(plan_request(c, bank, write, first_row, first_line, accepted_at(write, first)));
    void'(plan_request(c, bank, write, second_row, second_line, accepted_at(write, second)));
    compare_commands($sformatf("%ss of rows 0x%0h and 0x%0h, bank %0d, channel %0d", direction(write),
                               first_row, second_row, bank, c));
  endtask

  // A row miss and, one cycle later, a request for a closed bank. The miss gets its PRE
  // at the idle latency and the other request its ACT in the very next cycle, since only
  // an ACT keeps the next cycle free of ACTs.
  task automatic precharge_then_activate_case(int c, int missed_bank, int closed_bank,
                                              logic write, int missed_row, int closed_row);
    logic [39:0] missed;
    logic [39:0] closed;
    longint missed_accepted;
    longint closed_accepted;
    longint precharge;
    longint closed_last;
    string what;
    missed = lone_address(c, missed_bank, missed_row, 3);
    closed = lone_address(c, closed_bank, closed_row, 12);
    what = $sformatf("%s row miss in bank %0d and %s of closed bank %0d, channel %0d",
                     direction(write), missed_bank, direction(write), closed_bank, c);
    if (model_row[c][missed_bank] < 0 || model_row[c][missed_bank] == missed_row
        || model_row[c][closed_bank] >= 0) begin
      fail("lone request", $sformatf("%s: the banks are not in the state that the case needs",
                                     what));
    end
    start_case();
    send_request(write, missed, 10'h3e0);
    send_request(write, closed, 10'h3e1);
    stop_recording();
    missed_accepted = accepted_at(write, missed);
    closed_accepted = accepted_at(write, closed);
    if (closed_accepted != missed_accepted + 1) begin
      fail("lone request", $sformatf("%s: accepted in cycles %0d and %0d, not back to back", what,
                                     missed_accepted, closed_accepted));
    end
    precharge = earliest_precharge(c, missed_bank, missed_accepted + IDLE_LATENCY);
    expect_command(c, 1'b0, CMD_PRE, missed_bank, 0, precharge);
    closed_last = plan_request(c, closed_bank, write, closed_row, 12, closed_accepted);

    // The model places the two lines one after the other, which holds only while the
    // second line's row opens after the first line has ended.
    if (earliest_activate(c, missed_bank, precharge) + spacing(current_timing().t_rcd)
        <= closed_last) begin
      fail("lone request", $sformatf("%s: the two lines would meet at this timing set", what));
    end
    void'(plan_request(c, missed_bank, write, missed_row, 3, missed_accepted));
    compare_commands(what);
  endtask

  // tRC binds the second ACT of a bank, tRTP the PRE after reads and tWR after writes.
  function automatic timing_t cycle_bound_timing();
    timing_t set;
    set = quick_recovery_timing();
    set.t_ccd_s = 2;
    set.t_ccd_l = 3;
    set.t_rrd_s = 3;
    set.t_rrd_l = 4;
    set.t_rtp = 11;
    set.t_faw = 14;
    set.t_rcd = 5;
    set.t_rp = 7;
    set.t_ras = 13;
    set.t_rc = 41;
    set.t_wtr_s = 4;
    set.t_wtr_l = 7;
    set.t_rtw = 8;
    set.t_wr = 12;
    return set;
  endfunction

  // tRAS binds the PRE and tRP the next ACT.
  function automatic timing_t active_bound_timing();
    timing_t set;
    set = quick_recovery_timing();
    set.t_rrd_s = 4;
    set.t_rrd_l = 6;
    set.t_rtp = 2;
    set.t_faw = 20;
    set.t_rcd = 4;
    set.t_rp = 10;
    set.t_ras = 40;
    set.t_rc = 45;
    set.t_wr = 8;
    return set;
  endfunction

  // Bank order of the chain: each step's closed bank is the next step's row miss, and
  // consecutive banks lie in different bank groups.
  localparam int CHAIN_BANKS [BANKS] = '{0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15};

  task automatic run_lone_request_timing();
    watchdog_cycles = 30000;
    start_scheduler(quick_recovery_timing(), 1'b0, 0, 1'b0, 1'b0);
    wait_cycles(CONFIG_SETTLE_CYCLES);
    reset_model();

    // default set: a PRE and another bank's ACT in the next cycle, over all 16 banks
    single_case(0, CHAIN_BANKS[0], 1'b0, 'h40, 0);
    for (int step = 1; step < BANKS; step++) begin
      precharge_then_activate_case(0, CHAIN_BANKS[step - 1], CHAIN_BANKS[step], 1'(step % 2),
                                   'h60 + step, 'h40 + step);
    end

    // default set: two rows of every bank, reads in even and writes in odd banks
    for (int bank = 0; bank < BANKS; bank++) begin
      row_pair_case(0, bank, 1'(bank % 2), 'h80 + bank, 'ha0 + bank);
    end
    row_pair_case(1, 5, 1'b0, 'h80, 'ha0);
    row_pair_case(2, 10, 1'b1, 'h80, 'ha0);
    row_pair_case(3, 15, 1'b0, 'h80, 'ha0);
    precharge_then_activate_case(3, 15, 0, 1'b1, 'hc0, 'hc1);
    single_case(3, 0, 1'b0, 'hc1, 7);
    stop_scheduler();

    // tRC, tRTP and tWR binding, on every bank with the other direction
    start_scheduler(cycle_bound_timing(), 1'b0, 0, 1'b0, 1'b0);
    wait_cycles(CONFIG_SETTLE_CYCLES);
    for (int bank = 0; bank < BANKS; bank++) begin
      row_pair_case(0, bank, 1'(1 - bank % 2), 'h100 + bank, 'h120 + bank);
    end
    stop_scheduler();

    // tRAS and tRP binding, one bank of each group on the other channels
    start_scheduler(active_bound_timing(), 1'b0, 0, 1'b0, 1'b0);
    wait_cycles(CONFIG_SETTLE_CYCLES);
    for (int c = 1; c < CHANNELS; c++) begin
      for (int group = 0; group < BANK_GROUPS; group++) begin
        row_pair_case(c, 4 * group + (c + group) % 4, 1'((c + group) % 2), 'h140 + group,
                      'h160 + group);
      end
    end
    $display("lone requests: %0d cases, %0d commands at their expected cycles", lone_cases,
             lone_commands);
  endtask

  // ------------------------------------------------------------------
  // map_held_request: a request held in the intake register keeps the map of its handshake

  // Slow rows, so that the first request of the full bucket retires only long after the
  // held request's handshake, the disable and the enable.
  function automatic timing_t slow_row_timing();
    timing_t set;
    set = default_timing();
    set.t_rcd = 63;
    set.t_rp = 63;
    set.t_ras = 127;
    set.t_rc = 127;
    set.t_rfcab = 30;
    return set;
  endfunction

  localparam logic [9:0] HELD_FILL_ID = 10'h005;
  localparam logic [9:0] HELD_OPEN_ID = 10'h006;

  // ID 0x044 hashes to bucket 5, as the fillers do, but its lines are counted apart.
  localparam logic [9:0] HELD_ID = 10'h044;

  // Bucket 5 of each direction is filled with 63 requests on one bank of channel 0 (reads)
  // or 1 (writes), behind a line of another row that makes the first of them a row miss.
  // The 64th request of each bucket goes to bank 9 of channel 3 (read) or 2 (write) under
  // the accepted map, and to bank 11 under the other, and waits in its intake register.
  // The scheduler is then disabled, by CTRL or by presetn, and enabled with the other map.
  task automatic held_map_case(logic accepted_map, logic apb_reset, int row);
    logic [39:0] held_read;
    logic [39:0] held_write;
    longint reads_done;
    longint writes_done;
    longint enabled;
    placement_t accepted;
    placement_t other;
    string what;
    what = $sformatf("%s accepted under map %0d", apb_reset ? "presetn" : "CTRL disable",
                     accepted_map);
    held_read = compose(3, 2, 1, row, 0, accepted_map);
    held_write = compose(2, 2, 1, row, 1, accepted_map);
    accepted = place(line_of(held_read), accepted_map);
    other = place(line_of(held_read), !accepted_map);
    if (accepted.bank == other.bank) begin
      fail("held map", $sformatf("%s: the held line maps to one bank under both maps", what));
    end

    reads_done = lines_done[0][HELD_ID];
    writes_done = lines_done[1][HELD_ID];
    send_read(compose(0, 1, 1, row - 1, 0, accepted_map), HELD_OPEN_ID);
    send_write(compose(1, 1, 1, row - 1, 0, accepted_map), HELD_OPEN_ID);
    for (int k = 0; k < BUCKET_LIMIT; k++) begin
      send_read(compose(0, 1, 1, row, k % 16, accepted_map), HELD_FILL_ID);
      send_write(compose(1, 1, 1, row, k % 16, accepted_map), HELD_FILL_ID);
    end
    send_read(held_read, HELD_ID);
    send_write(held_write, HELD_ID);
    wait (read_queue.size() == 0 && write_queue.size() == 0);
    wait_cycles(2);
    if (s_axi_arready || s_axi_awready) begin
      fail("held map", $sformatf("%s: arready %0b and awready %0b after the 64th request of a bucket, the request is not held",
                                 what, s_axi_arready, s_axi_awready));
    end

    // presetn off the pclk edge, which also clears the shadow
    if (apb_reset) begin
      @(posedge pclk);
      #(1.7ns);
      presetn = 1'b0;
      reset_shadow();
      repeat (3) @(posedge pclk);
      #(2.3ns);
      presetn = 1'b1;
    end else begin
      register_write(REG_CTRL, 32'd0);
    end
    wait_cycles(50);
    if (s_axi_arready || s_axi_awready || lines_done[0][HELD_ID] != reads_done
        || lines_done[1][HELD_ID] != writes_done) begin
      fail("held map", $sformatf("%s: a held request left before the enable", what));
    end

    enabled = cycle;
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, !accepted_map, 1'b0));
    wait_line_done(1'b0, HELD_ID, enabled, 5000, $sformatf("held read, %s", what));
    wait_line_done(1'b1, HELD_ID, enabled, 5000, $sformatf("held write, %s", what));
    $display("held requests, %s: read done %0d and write done %0d cycles after the enable with map %0d",
             what, last_line_done[0][HELD_ID] - enabled, last_line_done[1][HELD_ID] - enabled,
             !accepted_map);
    wait_drained(10000);
  endtask

  task automatic run_map_held_request();
    watchdog_cycles = cycle + 30000;
    start_scheduler(slow_row_timing(), 1'b0, 0, 1'b0, 1'b0);
    held_map_case(1'b0, 1'b0, 'h22A2);
    held_map_case(1'b1, 1'b1, 'h22A6);
  endtask

  // ------------------------------------------------------------------
  // blocked_bank_prefetch: a started prefetch in a bank that a timed-out read blocks

  // Prefetch lines whose bank got a PRE between their first and last RD, counted at the
  // completions. The command of a completion was on the port two cycles before it.
  longint bank_precharged [CHANNELS][BANKS];
  longint prefetch_started [longint];
  longint prefetches_cut;
  longint prefetch_beats_started;
  int     blocked_trials;

  initial begin
    prefetches_cut = 0;
    prefetch_beats_started = 0;
    blocked_trials = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BANKS; b++) bank_precharged[c][b] = -1;
    end
  end

  always @(posedge clk) begin
    longint key;
    longint first;
    int bank;
    for (int c = 0; c < CHANNELS; c++) begin
      if (armed && phy_row_valid[c] && phy_row_cmd[2*c +: 2] == CMD_PRE) begin
        bank_precharged[c][phy_row_bank[4*c +: 4]] = cycle;
      end
      if (armed && phy_row_valid[c] && phy_row_cmd[2*c +: 2] == CMD_PREAB) begin
        for (int b = 0; b < BANKS; b++) bank_precharged[c][b] = cycle;
      end
      if (armed && cpl_valid[c] && cpl_prefetch[c]) begin
        key = longint'(cpl_line[33*c +: 33]);
        if (cpl_beat[2*c +: 2] == 2'd0) begin
          prefetch_started[key] = cycle - COMPLETION_DELAY;
          prefetch_beats_started++;
        end
        if (cpl_last[c] && prefetch_started.exists(key)) begin
          first = prefetch_started[key];
          bank = bank_index(place(cpl_line[33*c +: 33], working_map));
          if (bank_precharged[c][bank] > first) prefetches_cut++;
          prefetch_started.delete(key);
        end
      end
    end
  end

  // A stride of 16 lines stays on one row of one bank, and at a threshold of 0 its second
  // read proposes the line two columns on, which follows the demand lines on the open row.
  // Once its first RD is seen, a read of another row of the bank times out at an age of
  // one or two units and blocks the bank while the prefetch is under way.
  task automatic blocked_prefetch_case(int trial, int delay);
    int group;
    int bank;
    int row;
    longint started;
    longint prefetched;
    int waited;
    group = trial % BANK_GROUPS;
    bank = (trial / BANK_GROUPS) % 4;
    row = 'h400 + 2 * trial;
    started = prefetch_beats_started;
    prefetched = prefetch_lines;
    send_read(compose(0, group, bank, row, 0, working_map), 10'(10'h080 + trial % 32));
    send_read(compose(0, group, bank, row, 1, working_map), 10'(10'h0A0 + trial % 32));
    waited = 0;
    while (prefetch_beats_started == started && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (prefetch_beats_started == started) begin
      fail("prefetch", $sformatf("trial %0d: the stream on bank %0d proposed no prefetch", trial,
                                 4 * group + bank));
    end
    wait_cycles(delay);
    send_read(compose(0, group, bank, row + 1, 5, working_map), 10'(10'h0C0 + trial % 32));
    wait_drained(3000);
    waited = 0;
    while (prefetch_lines == prefetched && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (prefetch_lines == prefetched) begin
      fail("prefetch", $sformatf("trial %0d: the prefetch on bank %0d did not finish within 1000 cycles of the demand lines",
                                 trial, 4 * group + bank));
    end
  endtask

  // tCCD_L is tRTP + 1 in both sets, so that the PRE timing of a blocked bank opens in
  // exactly the cycle of the prefetch's next RD.
  task automatic blocked_prefetch_sweep(int t_rtp);
    timing_t set;
    set = quick_recovery_timing();
    set.t_rtp = 16'(t_rtp);
    set.t_ccd_l = 16'(t_rtp + 1);
    start_scheduler(set, 1'b0, 0, 1'b0, 1'b1);
    register_write(REG_PREFETCH, 32'h0000_0020);
    for (int age = 1; age <= 2; age++) begin
      register_write(REG_SCHED2, {8'd0, 8'd64, 8'd64, 8'(age)});
      for (int delay = 0; delay < 8; delay++) begin
        blocked_prefetch_case(blocked_trials, delay);
        blocked_trials++;
      end
    end
    register_write(REG_SCHED2, reset_value(REG_SCHED2));
    stop_scheduler();
  endtask

  task automatic run_blocked_bank_prefetch();
    watchdog_cycles = cycle + 40000;
    blocked_prefetch_sweep(4);
    blocked_prefetch_sweep(11);
    $display("blocked bank: %0d of %0d prefetch lines lost their row between their first and last RD in %0d trials",
             prefetches_cut, prefetch_lines, blocked_trials);
    if (prefetches_cut == 0) begin
      fail("prefetch", "no prefetch line lost its row between its first and last RD, so no bank was blocked under a started prefetch");
    end
  endtask

  // ------------------------------------------------------------------
  // activate_deadlock and activate_starvation: ineligible lines that take every ACT

  // ACT and PRE of every bank, for the reports of these parts
  longint activates [CHANNELS][BANKS];
  longint precharges [CHANNELS][BANKS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        activates[c][b] = 0;
        precharges[c][b] = 0;
      end
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (armed && phy_row_valid[c] && phy_row_cmd[2*c +: 2] == CMD_ACT) begin
        activates[c][phy_row_bank[4*c +: 4]]++;
      end
      if (armed && phy_row_valid[c] && phy_row_cmd[2*c +: 2] == CMD_PRE) begin
        precharges[c][phy_row_bank[4*c +: 4]]++;
      end
    end
  end

  function automatic longint channel_activates(int c);
    longint total;
    total = 0;
    for (int b = 0; b < BANKS; b++) total += activates[c][b];
    return total;
  endfunction

  function automatic longint channel_precharges(int c);
    longint total;
    total = 0;
    for (int b = 0; b < BANKS; b++) total += precharges[c][b];
    return total;
  endfunction

  // Lines that a part waits for. A last completion marks the oldest unfinished line of its
  // direction, ID and address, since lines of one ID finish in order.
  typedef struct {
    logic        write;
    logic [9:0]  id;
    logic [39:0] address;
    logic        done;
  } tracked_line_t;

  tracked_line_t tracked_lines [$];

  always @(posedge clk) begin
    int count;
    count = tracked_lines.size();
    for (int c = 0; c < CHANNELS; c++) begin
      if (armed && cpl_valid[c] && cpl_last[c] && !cpl_prefetch[c]) begin
        for (int k = 0; k < count; k++) begin
          if (!tracked_lines[k].done && tracked_lines[k].write == cpl_write[c]
              && tracked_lines[k].id == cpl_id[10*c +: 10]
              && line_of(tracked_lines[k].address) == cpl_line[33*c +: 33]) begin
            tracked_lines[k].done = 1'b1;
            break;
          end
        end
      end
    end
  end

  task automatic send_tracked(logic write, int channel, int bank_group, int bank, int row,
                              int column, logic [9:0] id);
    logic [39:0] address;
    address = address_of(channel, bank_group, bank, row, column);
    tracked_lines.push_back('{write, id, address, 1'b0});
    if (write) send_write(address, id);
    else send_read(address, id);
  endtask

  function automatic int tracked_unfinished();
    int count;
    int left;
    count = tracked_lines.size();
    left = 0;
    for (int k = 0; k < count; k++) begin
      if (!tracked_lines[k].done) left++;
    end
    return left;
  endfunction

  // Prints every unfinished line and returns their count by channel, direction and ID.
  function automatic string report_unfinished();
    int count;
    int key;
    int group_channel;
    int channel;
    int lines [int];
    placement_t placement;
    string summary;
    string kind;
    count = tracked_lines.size();
    for (int k = 0; k < count; k++) begin
      if (!tracked_lines[k].done) begin
        placement = place(line_of(tracked_lines[k].address), working_map);
        $display("unfinished: %s ID 0x%h, channel %0d, bank %0d, row 0x%h, line %0d",
                 direction(tracked_lines[k].write), tracked_lines[k].id, placement.channel,
                 bank_index(placement), placement.row, placement.column);
        key = 2048 * int'(placement.channel) + 1024 * int'(tracked_lines[k].write)
              + int'(tracked_lines[k].id);
        if (lines.exists(key)) lines[key]++;
        else lines[key] = 1;
      end
    end
    summary = "";
    channel = -1;
    foreach (lines[group]) begin
      group_channel = group / 2048;
      if (group_channel != channel) begin
        if (channel >= 0) summary = {summary, "; "};
        summary = {summary, $sformatf("channel %0d: ", group_channel)};
        channel = group_channel;
      end else begin
        summary = {summary, ", "};
      end
      kind = direction(1'((group / 1024) % 2));
      if (lines[group] > 1) kind = {kind, "s"};
      summary = {summary, $sformatf("%0d %s of ID 0x%h", lines[group], kind, 10'(group % 1024))};
    end
    return summary;
  endfunction

  // Bank b of the spread runs, b = 0 to 11: bank group b mod 4, and bank 0, 2 or 3 for b
  // from 0, 4 or 8.
  localparam int SPREAD_BANKS = 12;

  function automatic int spread_bank(int b);
    if (b < 4) return 0;
    if (b < 8) return 2;
    return 3;
  endfunction

  // Channel 1 holds 24 writes of AWID 2 behind one in channel 3, and channel 3 holds 24
  // reads of ARID 1 behind one in channel 1. These waiting lines cover 12 banks of each
  // channel and can take every ACT that a tRRD of 6 allows, so the eligible lines of
  // both channels get their rows only once they have timed out. If the timeout does not
  // win them the ACT, each channel waits for the other for good.
  localparam int DEADLOCK_LIMIT_CYCLES = 20000;

  task automatic run_activate_deadlock();
    timing_t set;
    longint start;
    longint activates_before [CHANNELS];
    longint precharges_before [CHANNELS];
    longint columns_before [CHANNELS];
    int left;
    string summary;
    watchdog_cycles = cycle + 30000;
    set = default_timing();
    set.t_rrd_s = 6;
    set.t_rrd_l = 6;
    start_scheduler(set, 1'b1, 0, 1'b0, 1'b0);
    tracked_lines.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      activates_before[c] = channel_activates(c);
      precharges_before[c] = channel_precharges(c);
      columns_before[c] = column_count[c];
    end
    start = cycle;

    // AWID 2: one row of channel 0, then channel 3, then two rows in each of 12 banks of channel 1
    for (int k = 0; k < 40; k++) send_tracked(1'b1, 0, 2, 3, 'h500, k % 16, 10'h002);
    wait_cycles(20);
    send_tracked(1'b1, 3, 0, 0, 'h330, 0, 10'h002);
    wait_cycles(10);
    for (int b = 0; b < SPREAD_BANKS; b++) begin
      send_tracked(1'b1, 1, b % 4, spread_bank(b), 'h100 + 16 * b, 0, 10'h002);
      send_tracked(1'b1, 1, b % 4, spread_bank(b), 'h101 + 16 * b, 0, 10'h002);
    end
    wait_cycles(150);

    // bank 1 of channel 1: a write of another ID, then the read that channel 3 waits for
    send_tracked(1'b1, 1, 0, 1, 'h700, 0, 10'h004);
    wait_cycles(40);
    send_tracked(1'b0, 1, 0, 1, 'h710, 0, 10'h001);
    wait_cycles(20);

    // ARID 1 over 12 banks of channel 3, then a read of another ID in its bank 1
    for (int b = 0; b < SPREAD_BANKS; b++) begin
      send_tracked(1'b0, 3, b % 4, spread_bank(b), 'h200 + 16 * b, 0, 10'h001);
      send_tracked(1'b0, 3, b % 4, spread_bank(b), 'h201 + 16 * b, 0, 10'h001);
    end
    wait_cycles(150);
    send_tracked(1'b0, 3, 0, 1, 'h800, 0, 10'h003);

    while (tracked_unfinished() > 0 && cycle - start <= DEADLOCK_LIMIT_CYCLES) @(posedge clk);
    left = tracked_unfinished();
    if (left > 0) begin
      summary = report_unfinished();
      for (int c = 0; c < CHANNELS; c++) begin
        $display("channel %0d since the first request: %0d ACT, %0d PRE, %0d RD or WR", c,
                 channel_activates(c) - activates_before[c],
                 channel_precharges(c) - precharges_before[c], column_count[c] - columns_before[c]);
      end
      fail("progress", $sformatf("%0d of %0d lines unfinished %0d cycles after the first was sent (%s)",
                                 left, tracked_lines.size(), DEADLOCK_LIMIT_CYCLES, summary));
      return;
    end
    $display("activate deadlock: all %0d lines finished after %0d cycles", tracked_lines.size(),
             cycle - start);
    wait_drained(2000);
  endtask

  // Channel 0 holds a read and a write on two rows of each of banks 0 and 4, whose
  // predecessors end same-ID runs in channels 1 and 2, and later an eligible write alone
  // in bank 8. At tRAS 6, tRP 2 and tRC 10 each of banks 0 and 4 is ready for an ACT
  // again whenever tRRD (6) next allows one, and the other direction precharges the
  // rows in between, so the older lines can take every ACT from the eligible write.
  //
  // Each line of a run is a row miss in its bank, which waits tRTP + 1 or tWR + 1, tRP,
  // tRCD and three tCCD_L after the line before, so a run of 32 lines lasts at least
  // 31 x 31 cycles, far longer than the check. We allow the write 200 cycles from being
  // sent. Its age of 2 units (at most 32 cycles), the insertion, the turn to write mode,
  // two ACT slots of tRRD, tRCD and its four WR come to about 80.
  localparam int HOLD_LINES = 32;
  localparam int STARVED_WRITE_LIMIT_CYCLES = 200;

  task automatic run_activate_starvation();
    timing_t set;
    longint sent;
    logic [9:0] hold_ids [4];
    longint hold_before [4];
    longint activates_before [BANKS];
    longint precharges_before [BANKS];
    longint row_commands;
    watchdog_cycles = cycle + 20000;
    set = default_timing();
    set.t_rrd_s = 6;
    set.t_rrd_l = 6;
    set.t_faw = 8;
    set.t_ras = 6;
    set.t_rp = 2;
    set.t_rc = 10;
    register_write(REG_SCHED0, 32'h0000_0001);
    register_write(REG_SCHED2, 32'h0040_4002);
    start_scheduler(set, 1'b0, 0, 1'b0, 1'b0);

    // reads of ARID 0x011 and 0x012, writes of AWID 0x013 and 0x014
    hold_ids = '{10'h011, 10'h012, 10'h013, 10'h014};
    for (int r = 0; r < 4; r++) hold_before[r] = lines_done[r / 2][hold_ids[r]];

    // same-ID runs on alternating rows of one bank each
    for (int k = 0; k < HOLD_LINES; k++) begin
      send_read(address_of(1, 0, 0, 'h20 + k % 2, k % 16), hold_ids[0]);
      send_read(address_of(1, 1, 0, 'h22 + k % 2, k % 16), hold_ids[1]);
      send_write(address_of(2, 0, 0, 'h24 + k % 2, k % 16), hold_ids[2]);
      send_write(address_of(2, 1, 0, 'h26 + k % 2, k % 16), hold_ids[3]);
    end

    // their successors in banks 0 and 4 of channel 0
    send_read(address_of(0, 0, 0, 'h30, 0), hold_ids[0]);
    send_write(address_of(0, 0, 0, 'h31, 0), hold_ids[2]);
    send_read(address_of(0, 1, 0, 'h32, 0), hold_ids[1]);
    send_write(address_of(0, 1, 0, 'h33, 0), hold_ids[3]);
    while (read_queue.size() > 0 || write_queue.size() > 0) @(posedge clk);
    wait_cycles(100);

    // the eligible write in bank 8
    for (int b = 0; b < BANKS; b++) begin
      activates_before[b] = activates[0][b];
      precharges_before[b] = precharges[0][b];
    end
    sent = cycle;
    send_write(address_of(0, 2, 0, 'h34, 0), 10'h015);
    while (last_line_done[1][10'h015] <= sent && cycle - sent <= STARVED_WRITE_LIMIT_CYCLES) begin
      @(posedge clk);
    end
    row_commands = activates[0][0] - activates_before[0] + activates[0][4] - activates_before[4];
    if (last_line_done[1][10'h015] <= sent) begin
      fail("starvation", $sformatf("the eligible write in bank 8 of channel 0 unfinished %0d cycles after it was sent, while banks 0 and 4 took %0d ACT and %0d PRE and bank 8 %0d ACT",
                                   STARVED_WRITE_LIMIT_CYCLES, row_commands,
                                   precharges[0][0] - precharges_before[0] + precharges[0][4]
                                   - precharges_before[4], activates[0][8] - activates_before[8]));
      return;
    end
    $display("activate starvation: the write in bank 8 finished after %0d cycles, while banks 0 and 4 took %0d ACT",
             last_line_done[1][10'h015] - sent, row_commands);
    for (int r = 0; r < 4; r++) begin
      if (lines_done[r / 2][hold_ids[r]] - hold_before[r] >= HOLD_LINES) begin
        fail("starvation", $sformatf("the run of ID 0x%h finished before the write in bank 8, so its successor in channel 0 was eligible",
                                     hold_ids[r]));
      end
    end
    wait_drained(5000);
  endtask

  // ------------------------------------------------------------------
  // chain_hold and started_other: rows held in a blocked bank with refresh off

  // handshake cycle of the last request of each direction and ID, and WR of every bank
  longint last_handshake [2][1024];
  longint bank_writes [CHANNELS][BANKS];

  initial begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 1024; i++) last_handshake[d][i] = -1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BANKS; b++) bank_writes[c][b] = 0;
    end
  end

  always @(posedge clk) begin
    if (armed && s_axi_arvalid && s_axi_arready) last_handshake[0][s_axi_arid] = cycle;
    if (armed && s_axi_awvalid && s_axi_awready) last_handshake[1][s_axi_awid] = cycle;
    for (int c = 0; c < CHANNELS; c++) begin
      if (armed && phy_col_valid[c] && phy_col_write[c]) bank_writes[c][phy_col_bank[4*c +: 4]]++;
    end
  end

  // Channel 0 keeps 60 writes of AWID 5 outstanding on row 0x321 of bank 14 (bank group 3,
  // bank 2), and 1,500 cycles in a write of AWID 6 to row 0x654 of the bank follows. Each
  // line of the chain becomes eligible 7 cycles after the last WR of the line before,
  // inside the row hold, and has timed out long before, so the write of AWID 6 can get
  // the bank only once it has timed out itself. It must not finish sooner.
  //
  // It is the oldest eligible write of the channel once the 60 older lines of the chain
  // have finished. At worst each of those needs the row opened again (tWR + 1, tRP,
  // tRCD, three tCCD_L and the 7 cycles to eligibility, about 70 cycles), 4,200 cycles
  // in all, and its own PRE, ACT and four WR then take about 65. Its timeout at 512
  // cycles runs meanwhile. We allow 6,000 cycles from its handshake.
  localparam int CHAIN_DEPTH = 60;
  localparam int CHAIN_LEAD_CYCLES = 1500;
  localparam int CHAIN_HOLD_LIMIT_CYCLES = 6000;
  localparam int CHAIN_BANK = 14;

  task automatic run_chain_hold();
    logic   chain_on;
    longint chain_sent;
    longint chain_before;
    longint chain_at_handshake;
    longint chain_finished;
    longint sent;
    longint accepted;
    longint done;
    longint activates_before;
    longint precharges_before;
    int     age;
    watchdog_cycles = cycle + 20000;
    start_scheduler(default_timing(), 1'b0, 0, 1'b0, 1'b0);
    age = 16 * int'(shadow[REG_SCHED2 >> 2][7:0]);
    chain_before = lines_done[1][10'h005];
    chain_sent = 0;
    chain_at_handshake = chain_before;
    activates_before = activates[0][CHAIN_BANK];
    precharges_before = precharges[0][CHAIN_BANK];
    accepted = -1;
    chain_on = 1'b1;
    fork
      // the chain, topped up to 60 outstanding at each completion
      while (chain_on) begin
        while (chain_sent - (lines_done[1][10'h005] - chain_before) < CHAIN_DEPTH) begin
          send_write(address_of(0, 3, 2, 'h321, int'(chain_sent % 16)), 10'h005);
          chain_sent++;
        end
        @(posedge clk);
      end

      begin
        wait_cycles(CHAIN_LEAD_CYCLES);
        sent = cycle;
        send_write(address_of(0, 3, 2, 'h654, 0), 10'h006);
        while (last_handshake[1][10'h006] < sent && cycle - sent <= 1000) @(posedge clk);
        if (last_handshake[1][10'h006] >= sent) begin
          accepted = last_handshake[1][10'h006];
          chain_at_handshake = lines_done[1][10'h005];
          activates_before = activates[0][CHAIN_BANK];
          precharges_before = precharges[0][CHAIN_BANK];
          while (last_line_done[1][10'h006] <= accepted
                 && cycle - accepted <= CHAIN_HOLD_LIMIT_CYCLES) begin
            @(posedge clk);
          end
        end
        chain_on = 1'b0;
      end
    join

    done = last_line_done[1][10'h006];
    chain_finished = lines_done[1][10'h005] - chain_at_handshake;
    if (accepted < 0) begin
      fail("setup", "the write of AWID 0x006 was not accepted within 1000 cycles beside the chain of AWID 0x005");
    end else if (done <= accepted) begin
      fail("progress", $sformatf("the write of AWID 0x006 to row 0x654 of bank %0d of channel 0 unfinished %0d cycles after its handshake, while %0d writes of AWID 0x005 to row 0x321 finished and the bank took %0d PRE and %0d ACT",
                                 CHAIN_BANK, CHAIN_HOLD_LIMIT_CYCLES, chain_finished,
                                 precharges[0][CHAIN_BANK] - precharges_before,
                                 activates[0][CHAIN_BANK] - activates_before));
    end else begin
      $display("chain hold: the write of AWID 0x006 finished %0d cycles after its handshake at a starvation age of %0d cycles, while %0d writes of AWID 0x005 finished and bank %0d took %0d PRE and %0d ACT",
               done - accepted, age, chain_finished, CHAIN_BANK,
               precharges[0][CHAIN_BANK] - precharges_before,
               activates[0][CHAIN_BANK] - activates_before);
      if (done - accepted < age - 16) begin
        fail("row hold", $sformatf("the write of AWID 0x006 finished %0d cycles after its handshake, before it could time out, so the chain did not hold the row",
                                   done - accepted));
      end
    end
    wait_drained(5000);
  endtask

  // W (AWID 0x021) is alone in channel 0, so the channel turns to write mode. A write of
  // CTRL that disables the scheduler starts 4 cycles after W's ACT, and R (ARID 0x013),
  // for another row of W's bank, is sent when W's first WR is on the port. tCCD_S and
  // tCCD_L of 15 leave 15 cycles between W's first two WR, and the disable must land
  // there, after R's handshake. Where it lands depends on the phase of pclk, so W is sent
  // a set number of cycles after a pclk edge. The first delay puts the setup phase of
  // the access about 10 cycles after the ACT, and the ready signals then fall about 7
  // cycles after the first WR. A try that misses is repeated with another delay, and
  // +inject=held_write takes the first try as missed, to exercise the others.
  localparam logic [9:0] HELD_WRITE_ID = 10'h021;
  localparam logic [9:0] BLOCKED_READ_ID = 10'h013;
  localparam int DISABLE_DELAY_CYCLES = 4;
  localparam int ENABLE_DELAY_CYCLES = 200;
  localparam int HELD_WRITE_TRIES = 3;
  localparam int HELD_WRITE_DELAYS [HELD_WRITE_TRIES] = '{5, 2, 8};

  typedef struct {
    logic   landed;
    longint sent;
    longint activated;
    longint setup;
    longint ready_low;
    longint disable_end;
    longint first_write;
    longint writes_open;
    longint read_accepted;
    string  mode;
  } held_try_t;

  function automatic string held_try_report(held_try_t attempt);
    return $sformatf("ACT at %0d, setup phase of the disable at %0d, ready signals low from %0d, access ended at %0d, first WR at %0d, %0d WR before the enable, R accepted at %0d, channel 0 in %s mode before the enable",
                     attempt.activated, attempt.setup, attempt.ready_low, attempt.disable_end,
                     attempt.first_write, attempt.writes_open, attempt.read_accepted, attempt.mode);
  endfunction

  task automatic held_write_try(int delay, output held_try_t attempt);
    logic [31:0] status;
    longint      writes_before;
    attempt.landed = 1'b0;
    attempt.activated = -1;
    attempt.setup = -1;
    attempt.ready_low = -1;
    attempt.disable_end = -1;
    attempt.first_write = -1;
    attempt.mode = "unknown";

    // W alone, at a set phase of pclk
    writes_before = bank_writes[0][0];
    @(posedge pclk);
    @(posedge clk);
    wait_cycles(delay);
    attempt.sent = cycle;
    send_write(address_of(0, 0, 0, 'h400, 0), HELD_WRITE_ID);
    while (attempt.activated < 0 && cycle - attempt.sent <= 100) begin
      @(posedge clk);
      if (phy_row_valid[0] && phy_row_cmd[1:0] == CMD_ACT && phy_row_bank[3:0] == 4'd0) begin
        attempt.activated = cycle;
      end
    end
    if (attempt.activated < 0) begin
      fail("progress", "no ACT for W to bank 0 of channel 0 within 100 cycles of sending it");
      return;
    end

    // the disable, and R at W's first WR
    fork
      begin
        wait_cycles(DISABLE_DELAY_CYCLES);
        register_write(REG_CTRL, 32'd0);
        attempt.disable_end = cycle;
      end
      begin
        while (attempt.first_write < 0 && cycle - attempt.activated <= 200) begin
          @(posedge clk);
          if (phy_col_valid[0] && phy_col_write[0] && phy_col_bank[3:0] == 4'd0) begin
            attempt.first_write = cycle;
          end
        end
        if (attempt.first_write >= 0) send_read(address_of(0, 0, 0, 'h700, 0), BLOCKED_READ_ID);
      end
      begin
        while (attempt.ready_low < 0 && cycle - attempt.activated <= 200) begin
          @(posedge clk);
          if (attempt.setup < 0 && apb_psel) attempt.setup = cycle;
          if (attempt.setup >= 0 && !s_axi_arready && !s_axi_awready) attempt.ready_low = cycle;
        end
      end
    join

    wait_cycles(ENABLE_DELAY_CYCLES / 2);
    register_read(REG_STATUS, status);
    attempt.mode = status[4] ? "write" : "read";
    while (cycle - attempt.disable_end < ENABLE_DELAY_CYCLES) @(posedge clk);

    // W open after exactly one WR, and R accepted before the disable took effect
    attempt.writes_open = bank_writes[0][0] - writes_before;
    attempt.read_accepted = last_handshake[0][BLOCKED_READ_ID];
    attempt.landed = attempt.first_write >= 0 && attempt.writes_open == 1
                     && attempt.read_accepted >= attempt.first_write
                     && attempt.read_accepted <= attempt.disable_end;
  endtask

  // After the enable, reads of 16 IDs keep the channel busy in bank groups 1 to 3, and
  // W's started line holds the row that R needs.
  //
  // W reaches its write age of 64 units within 1,024 cycles of the enable, even if ages
  // stood still while the scheduler was disabled. R, whose age of 2 units is long past,
  // needs a PRE, an ACT and four RD, about 100 cycles at this set. The turn waits at
  // most 64 cycles for started reads, then come tRTW, W's PRE and ACT and its three
  // further WR (about 80 cycles), and R, if it comes after W, needs about 150 more.
  // That is about 1,400 cycles, and we allow 2,000 from the enable.
  localparam int STARTED_OTHER_LIMIT_CYCLES = 2000;

  task automatic run_started_other();
    timing_t   set;
    held_try_t attempt;
    logic      reads_on;
    longint    enabled;
    longint    write_done;
    longint    read_done;
    longint    columns_before;
    longint    activates_before;
    longint    precharges_before;
    watchdog_cycles = cycle + 30000;
    set = default_timing();
    set.t_ccd_s = 15;
    set.t_ccd_l = 15;
    register_write(REG_SCHED2, 32'h0040_4002);
    start_scheduler(set, 1'b0, 0, 1'b0, 1'b0);

    attempt.landed = 1'b0;
    for (int t = 0; t < HELD_WRITE_TRIES && !attempt.landed; t++) begin
      held_write_try(HELD_WRITE_DELAYS[t], attempt);
      if (attempt.activated < 0) return;
      if (inject == "held_write" && t == 0) attempt.landed = 1'b0;

      // A missed try is finished and every bank closed, so that W's ACT is again its
      // first command.
      if (!attempt.landed) begin
        $display("started other, try %0d with W sent %0d cycles after a pclk edge missed: %s",
                 t + 1, HELD_WRITE_DELAYS[t], held_try_report(attempt));
        register_write(REG_CTRL, 32'h0000_0001);
        wait_drained(5000);
        register_write(REG_CTRL, 32'h0000_0001 | (32'd1 << CTRL_PRECHARGE_ALL));
        wait_cycles(100);
      end
    end
    if (!attempt.landed) begin
      fail("setup", $sformatf("in none of %0d tries did the disable land between W's first and second WR after R's handshake (last try: %s)",
                              HELD_WRITE_TRIES, held_try_report(attempt)));
      return;
    end

    // the enable, then reads in bank groups 1 to 3
    register_write(REG_CTRL, 32'h0000_0001);
    enabled = cycle;
    columns_before = column_count[0];
    activates_before = activates[0][0];
    precharges_before = precharges[0][0];
    reads_on = 1'b1;
    fork
      while (reads_on) begin
        if (read_queue.size() < 2) begin
          send_read(address_of(0, $urandom_range(1, 3), $urandom_range(0, 3), 'h100 + $urandom_range(0, 1),
                               $urandom_range(0, 15)),
                    10'(10'h200 + $urandom_range(0, 15)));
        end
        @(posedge clk);
      end

      begin
        while ((last_line_done[1][HELD_WRITE_ID] <= attempt.sent
                || last_line_done[0][BLOCKED_READ_ID] <= attempt.first_write)
               && cycle - enabled <= STARTED_OTHER_LIMIT_CYCLES) begin
          @(posedge clk);
        end
        reads_on = 1'b0;
      end
    join

    write_done = last_line_done[1][HELD_WRITE_ID];
    read_done = last_line_done[0][BLOCKED_READ_ID];
    if (write_done <= attempt.sent || read_done <= attempt.first_write) begin
      fail("progress", $sformatf("%s %0d cycles after the enable, while channel 0 issued %0d column commands and bank 0 took %0d PRE and %0d ACT (%s)",
                                 write_done <= attempt.sent && read_done <= attempt.first_write
                                 ? "W and R unfinished"
                                 : write_done <= attempt.sent ? "W unfinished" : "R unfinished",
                                 STARTED_OTHER_LIMIT_CYCLES, column_count[0] - columns_before,
                                 precharges[0][0] - precharges_before,
                                 activates[0][0] - activates_before, held_try_report(attempt)));
    end else begin
      $display("started other: the disable landed between W's first two WR %0d cycles after its ACT, with channel 0 in %s mode before the enable, and W finished %0d and R %0d cycles after the enable, while channel 0 issued %0d column commands",
               attempt.ready_low - attempt.activated, attempt.mode, write_done - enabled,
               read_done - enabled, column_count[0] - columns_before);
    end

    // The queued reads drain at the default set, because at tCCD_S 15 they would take
    // about 11,000 cycles.
    register_write(REG_CTRL, 32'd0);
    program_timing(default_timing());
    register_write(REG_CTRL, 32'h0000_0001);
    wait_drained(10000);
  endtask

  // ------------------------------------------------------------------
  // chain_turn and read_chain_turn: a blocked bank whose row the other direction opens
  // again for a same-ID chain

  // Channel 2 keeps a chain of 40 lines of ID 5 outstanding on row 0x32c of bank 4 (bank
  // group 1, bank 0), 6 lines of ID 6 on row 0x077 of bank 5 and 12 lines of other IDs
  // on row 0x100 in bank groups 0, 2 and 3, all in the chain's direction, and 6 lines of
  // the other direction on row 0x32c of bank 4. 1,512 cycles in, a line X of ID 7 to row
  // 0x45b of bank 4 follows. Once X has timed out, a batch of its direction can spend
  // the chain's 16 lines, open the bank for X and reach its length of 256 commands
  // before X's first column command, and the next batch of the other direction opens
  // row 0x32c again for its own lines. If the next batch of X's direction gave the
  // chain another 16 lines, this would repeat for as long as the chain lasts.
  //
  // The 6 lines of the other direction leave room for 56 of X's direction in the
  // window, so X waits in its backlog behind at most two lines and enters the window in
  // the first batch of its direction after its handshake, within about one batch pair
  // (600 cycles). It reaches its direction's age of 1,024 cycles at most that long
  // after, so from then on each batch of the other direction ends once it has served
  // its oldest entry, at worst after a PRE, ACT and four column commands on bank 4
  // (about 80 cycles). A batch of X's direction lasts at most 256 commands, about 400
  // cycles with its row commands. The chain lines older than X, at most 40, finish at
  // 16 or more per batch, so X ranks first in the bank after three more batch pairs.
  // One batch may then open the bank for X without X's column command, a batch of the
  // other direction opens row 0x32c again, and in the next batch the chain has no
  // lines left, so X gets its PRE, ACT and four column commands (about 70 cycles).
  // That is about 600 + 1,024 + 4 x 480 + 150 = 3,700 cycles, and we allow 4,000 from
  // X's handshake.
  localparam int TURN_CHANNEL = 2;
  localparam int TURN_BANK = 4;
  localparam int TURN_CHAIN_ROW = 'h32c;
  localparam int TURN_BLOCKED_ROW = 'h45b;
  localparam int TURN_LEAD_CYCLES = 1512;
  localparam int TURN_ACCEPT_LIMIT_CYCLES = 2000;
  localparam int TURN_LIMIT_CYCLES = 4000;
  localparam int TURN_CHAIN_DEPTH = 40;
  localparam int TURN_PAIR_DEPTH = 6;
  localparam int TURN_FILLER_DEPTH = 12;
  localparam int TURN_OTHER_DEPTH = 6;
  localparam logic [9:0] TURN_CHAIN_ID = 10'h005;
  localparam logic [9:0] TURN_PAIR_ID = 10'h006;
  localparam logic [9:0] TURN_BLOCKED_ID = 10'h007;
  localparam logic [9:0] TURN_ID_BASE = 10'h200;

  // ACTs of the chain's row to the watched bank, and runs of RD and WR on its channel
  longint turn_row_activates;
  longint turn_runs [2];
  logic   turn_last_write;
  logic   turn_seen_column;

  // X's row closed unused and the chain's row opened again for the other direction
  logic   turn_write;
  logic   turn_blocked_open;
  logic   turn_chain_reopen;
  longint turn_reopen_columns;

  initial begin
    turn_row_activates = 0;
    turn_runs = '{0, 0};
    turn_last_write = 1'b0;
    turn_seen_column = 1'b0;
    turn_write = 1'b1;
    turn_blocked_open = 1'b0;
    turn_chain_reopen = 1'b0;
    turn_reopen_columns = 0;
  end

  always @(posedge clk) begin
    if (armed && phy_row_valid[TURN_CHANNEL] && phy_row_cmd[2*TURN_CHANNEL +: 2] == CMD_ACT
        && phy_row_bank[4*TURN_CHANNEL +: 4] == 4'(TURN_BANK)
        && phy_row_addr[16*TURN_CHANNEL +: 16] == 16'(TURN_CHAIN_ROW)) begin
      turn_row_activates++;
    end
    if (armed && phy_row_valid[TURN_CHANNEL] && phy_row_cmd[2*TURN_CHANNEL +: 2] == CMD_ACT
        && phy_row_bank[4*TURN_CHANNEL +: 4] == 4'(TURN_BANK)) begin
      if (phy_row_addr[16*TURN_CHANNEL +: 16] == 16'(TURN_BLOCKED_ROW)) begin
        turn_blocked_open = 1'b1;
        turn_chain_reopen = 1'b0;
      end else if (phy_row_addr[16*TURN_CHANNEL +: 16] == 16'(TURN_CHAIN_ROW)) begin
        turn_chain_reopen = turn_blocked_open;
      end else begin
        turn_blocked_open = 1'b0;
        turn_chain_reopen = 1'b0;
      end
    end
    if (armed && phy_col_valid[TURN_CHANNEL] && phy_col_bank[4*TURN_CHANNEL +: 4] == 4'(TURN_BANK)) begin
      if (turn_chain_reopen && phy_col_write[TURN_CHANNEL] != turn_write) turn_reopen_columns++;
      turn_blocked_open = 1'b0;
      turn_chain_reopen = 1'b0;
    end
    if (armed && phy_col_valid[TURN_CHANNEL]) begin
      if (!turn_seen_column || phy_col_write[TURN_CHANNEL] != turn_last_write) begin
        turn_runs[phy_col_write[TURN_CHANNEL]]++;
      end
      turn_last_write = phy_col_write[TURN_CHANNEL];
      turn_seen_column = 1'b1;
    end
  end

  function automatic longint turn_lines_done(logic write, ref logic [9:0] ids [$]);
    longint total;
    total = 0;
    foreach (ids[k]) total += lines_done[write][ids[k]];
    return total;
  endfunction

  task automatic turn_send(logic write, int bank_group, int bank, int row, int column,
                           logic [9:0] id);
    if (write) send_write(address_of(TURN_CHANNEL, bank_group, bank, row, column), id);
    else send_read(address_of(TURN_CHANNEL, bank_group, bank, row, column), id);
  endtask

  task automatic chain_turn_case(logic write, string part, int limit, output longint reopened);
    logic [9:0] filler_ids [$];
    logic [9:0] other_ids [$];
    logic       traffic_on;
    longint     chain_sent;
    longint     pair_sent;
    longint     filler_sent;
    longint     other_sent;
    longint     chain_before;
    longint     pair_before;
    longint     filler_before;
    longint     other_before;
    longint     sent;
    longint     accepted;
    longint     done;
    longint     chain_at_handshake;
    longint     chain_finished;
    longint     activates_before;
    longint     precharges_before;
    longint     reopens_before;
    longint     reopened_before;
    longint     runs_before;
    longint     reopens;
    longint     runs;
    int         age;
    int         groups [3];
    string      kind;
    string      figures;
    kind = direction(write);
    turn_write = write;
    age = 16 * int'(shadow[REG_SCHED2 >> 2][7:0]);

    // IDs from 0x200 up, in the chain's direction without the buckets of IDs 5, 6 and 7
    for (int k = 0; k < BUCKETS; k++) begin
      logic [9:0] id;
      id = TURN_ID_BASE + 10'(k);
      other_ids.push_back(id);
      if (bucket_of(id) != bucket_of(TURN_CHAIN_ID) && bucket_of(id) != bucket_of(TURN_PAIR_ID)
          && bucket_of(id) != bucket_of(TURN_BLOCKED_ID)) begin
        filler_ids.push_back(id);
      end
    end
    groups = '{0, 2, 3};

    chain_before = lines_done[write][TURN_CHAIN_ID];
    pair_before = lines_done[write][TURN_PAIR_ID];
    filler_before = turn_lines_done(write, filler_ids);
    other_before = turn_lines_done(!write, other_ids);
    chain_sent = 0;
    pair_sent = 0;
    filler_sent = 0;
    other_sent = 0;
    chain_at_handshake = chain_before;
    activates_before = activates[TURN_CHANNEL][TURN_BANK];
    precharges_before = precharges[TURN_CHANNEL][TURN_BANK];
    reopens_before = turn_row_activates;
    reopened_before = turn_reopen_columns;
    runs_before = turn_runs[write];
    accepted = -1;
    traffic_on = 1'b1;
    fork
      // each kind topped up at its completions
      while (traffic_on) begin
        while (chain_sent - (lines_done[write][TURN_CHAIN_ID] - chain_before) < TURN_CHAIN_DEPTH) begin
          turn_send(write, 1, 0, TURN_CHAIN_ROW, int'(chain_sent % 8), TURN_CHAIN_ID);
          chain_sent++;
        end
        while (pair_sent - (lines_done[write][TURN_PAIR_ID] - pair_before) < TURN_PAIR_DEPTH) begin
          turn_send(write, 1, 1, 'h077, int'(pair_sent % 16), TURN_PAIR_ID);
          pair_sent++;
        end
        while (filler_sent - (turn_lines_done(write, filler_ids) - filler_before)
               < TURN_FILLER_DEPTH) begin
          turn_send(write, groups[$urandom_range(0, 2)], $urandom_range(0, 3), 'h100,
                    $urandom_range(0, 15), filler_ids[filler_sent % filler_ids.size()]);
          filler_sent++;
        end
        while (other_sent - (turn_lines_done(!write, other_ids) - other_before) < TURN_OTHER_DEPTH) begin
          turn_send(!write, 1, 0, TURN_CHAIN_ROW, $urandom_range(8, 15),
                    other_ids[other_sent % other_ids.size()]);
          other_sent++;
        end
        @(posedge clk);
      end

      // X, then its completion or the bound
      begin
        wait_cycles(TURN_LEAD_CYCLES);
        sent = cycle;
        turn_send(write, 1, 0, TURN_BLOCKED_ROW, 9, TURN_BLOCKED_ID);
        while (last_handshake[write][TURN_BLOCKED_ID] < sent
               && cycle - sent <= TURN_ACCEPT_LIMIT_CYCLES) begin
          @(posedge clk);
        end
        if (last_handshake[write][TURN_BLOCKED_ID] >= sent) begin
          accepted = last_handshake[write][TURN_BLOCKED_ID];
          chain_at_handshake = lines_done[write][TURN_CHAIN_ID];
          activates_before = activates[TURN_CHANNEL][TURN_BANK];
          precharges_before = precharges[TURN_CHANNEL][TURN_BANK];
          reopens_before = turn_row_activates;
          reopened_before = turn_reopen_columns;
          runs_before = turn_runs[write];
          while (last_line_done[write][TURN_BLOCKED_ID] <= accepted
                 && cycle - accepted <= limit) begin
            @(posedge clk);
          end
        end
        traffic_on = 1'b0;
      end
    join

    done = last_line_done[write][TURN_BLOCKED_ID];
    chain_finished = lines_done[write][TURN_CHAIN_ID] - chain_at_handshake;
    reopens = turn_row_activates - reopens_before;
    runs = turn_runs[write] - runs_before;
    reopened = turn_reopen_columns - reopened_before;
    figures = $sformatf("%0d %ss of ID 0x%h to row 0x%0h finished over %0d runs of %s and bank %0d of channel %0d took %0d PRE and %0d ACT, %0d of them to row 0x%0h, %0d of those for a %s after row 0x%0h had closed unused",
                        chain_finished, kind, TURN_CHAIN_ID, TURN_CHAIN_ROW, runs,
                        write ? "WR" : "RD", TURN_BANK, TURN_CHANNEL,
                        precharges[TURN_CHANNEL][TURN_BANK] - precharges_before,
                        activates[TURN_CHANNEL][TURN_BANK] - activates_before, reopens,
                        TURN_CHAIN_ROW, reopened, write ? "RD" : "WR", TURN_BLOCKED_ROW);
    if (accepted < 0) begin
      fail("setup", $sformatf("the %s of ID 0x%h was not accepted within %0d cycles beside the chain of ID 0x%h",
                              kind, TURN_BLOCKED_ID, TURN_ACCEPT_LIMIT_CYCLES, TURN_CHAIN_ID));
    end else if (done <= accepted) begin
      fail("progress", $sformatf("the %s of ID 0x%h to row 0x%0h of bank %0d of channel %0d unfinished %0d cycles after its handshake at cycle %0d, while %s",
                                 kind, TURN_BLOCKED_ID, TURN_BLOCKED_ROW, TURN_BANK, TURN_CHANNEL,
                                 limit, accepted, figures));
    end else begin
      $display("%s: the %s of ID 0x%h finished %0d cycles after its handshake at a starvation age of %0d cycles, while %s",
               part, kind, TURN_BLOCKED_ID, done - accepted, age, figures);
      if (done - accepted < age - 16) begin
        fail("row hold", $sformatf("the %s of ID 0x%h finished %0d cycles after its handshake, before it could time out, so the chain did not hold the row",
                                   kind, TURN_BLOCKED_ID, done - accepted));
      end
    end
    wait_drained(5000);
  endtask

  // the write chain at the reset values of every register but CTRL
  task automatic run_chain_turn();
    longint reopened;
    watchdog_cycles = cycle + 20000;
    start_scheduler(default_timing(), 1'b0, 0, 1'b0, 1'b0);
    chain_turn_case(1'b1, "chain turn", TURN_LIMIT_CYCLES, reopened);
  endtask

  // The read chain with tRTP at 11, a read batch of 256 commands and write watermarks of
  // 4 and 1. At the default tRTP of 4 a blocked bank's PRE can follow a chain line 5
  // cycles after its last RD, before the next line becomes eligible 7 cycles after it,
  // so a read chain loses the row after every line and the budget never binds. The
  // watermarks let the 6 writes end a read batch at its length, as a write batch ends.
  localparam int READ_TURN_T_RTP = 11;

  task automatic run_read_chain_turn();
    timing_t set;
    longint  reopened;
    watchdog_cycles = cycle + 20000;
    set = default_timing();
    set.t_rtp = 16'(READ_TURN_T_RTP);
    register_write(REG_SCHED0, 32'h0000_0104);
    register_write(REG_SCHED1, 32'h0100_0100);
    start_scheduler(set, 1'b0, 0, 1'b0, 1'b0);
    chain_turn_case(1'b0, "read chain turn", TURN_LIMIT_CYCLES, reopened);
  endtask

  // chain_owner: the write chain with a write batch of 267 commands at tRCD 63, so that a
  // batch can open bank 4 for X and end before X's first WR. With the fillers between
  // its WR, the chain's 16 lines take about 216 commands of a batch that begins on row
  // 0x32c, and the PRE and ACT for X about 18 more. The batch then reaches its length
  // about 40 cycles into tRCD, which is set to its largest value to widen that window.
  // The read batch that follows opens row 0x32c again, and the next write batch must
  // give the chain no lines, so that X gets its PRE, ACT and WR there. If it gave the
  // chain another 16 lines, every write batch would end in the same place.
  //
  // The bound of chain_turn holds. A write batch lasts about 360 cycles with its row
  // commands and a read batch about 110 at this tRCD. X enters the window within one
  // batch pair (470 cycles) and reaches its age 1,024 cycles later. The older chain
  // lines need at most three more batch pairs (1,410), one pair opens the bank for X
  // and row 0x32c again (470), and X then needs about 100 cycles. That is about 3,500
  // cycles, within the 4,000 allowed.
  localparam int OWNER_WRITE_BATCH = 267;
  localparam int OWNER_T_RCD = 63;

  task automatic run_chain_owner();
    timing_t set;
    longint  reopened;
    watchdog_cycles = cycle + 20000;
    set = default_timing();
    set.t_rcd = 16'(OWNER_T_RCD);
    register_write(REG_SCHED1, {6'd0, 10'd768, 6'd0, 10'(OWNER_WRITE_BATCH)});
    start_scheduler(set, 1'b0, 0, 1'b0, 1'b0);
    chain_turn_case(1'b1, "chain owner", TURN_LIMIT_CYCLES, reopened);
    if (reopened == 0) begin
      fail("setup", $sformatf("no batch of the other direction opened row 0x%0h of bank %0d again for a RD after row 0x%0h had closed without the WR of ID 0x%h",
                              TURN_CHAIN_ROW, TURN_BANK, TURN_BLOCKED_ROW, TURN_BLOCKED_ID));
    end
  endtask

  // ------------------------------------------------------------------
  // refresh_zero_timing: tRP and tRFCab at 0, which act as 1

  // The row picker takes no row command in the cycle after a PREab or REFab, so a tRP or
  // tRFCab below 2 gives 2 cycles between those commands.
  localparam int REFRESH_FLOOR_CYCLES = 2;

  // Recovery ends tRFCab after its last REFab. The ready signals are registered, and a
  // few cycles are allowed for the channels' recovery flags to reach them.
  localparam int READY_RISE_CYCLES = 4;

  localparam int READY_WAIT_CYCLES = 1000;
  localparam int ZERO_REFI = 100;
  localparam int ZERO_BURST = 1;
  localparam int ZERO_REFRESHES = 2;

  // the cycle in which both ready signals were last seen to rise
  longint ready_rise;
  logic   ready_seen;

  initial begin
    ready_rise = -1;
    ready_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (s_axi_arready && s_axi_awready && !ready_seen) ready_rise <= cycle;
    ready_seen <= s_axi_arready && s_axi_awready;
  end

  // commands of one channel from the recording, in order
  function automatic void channel_commands(int c, ref port_command_t commands [$]);
    int count;
    commands.delete();
    count = seen_commands.size();
    for (int s = 0; s < count; s++) begin
      if (seen_commands[s].channel == c) commands.push_back(seen_commands[s]);
    end
  endfunction

  // One refresh from index first of commands: a PREab, then count REFab, the first tRP
  // after the PREab and each further one tRFCab after the one before it. Returns the
  // index after the last REFab, or -1 when a command is missing or of the wrong kind.
  function automatic int check_refresh_sequence(string what, int c, ref port_command_t commands [$],
                                                input int first, input int count);
    timing_t set;
    longint expected;
    longint gap;
    set = current_timing();
    for (int k = 0; k <= count; k++) begin
      expected = k == 1 ? spacing(set.t_rp, REFRESH_FLOOR_CYCLES)
                        : spacing(set.t_rfcab, REFRESH_FLOOR_CYCLES);
      if (first + k >= commands.size() && k == 0) begin
        fail("zero timing", $sformatf("%s, channel %0d: no PREab recorded", what, c));
        return -1;
      end
      if (first + k >= commands.size()) begin
        fail("zero timing", $sformatf("%s, channel %0d: REFab %0d of %0d missing, %0d cycles after the command before it expected at tRP %0d and tRFCab %0d",
                                      what, c, k, count, expected, set.t_rp, set.t_rfcab));
        return -1;
      end
      if (commands[first + k].column || commands[first + k].command != (k == 0 ? CMD_PREAB : CMD_REFAB)) begin
        fail("zero timing", $sformatf("%s: %s in cycle %0d, %s expected", what,
                                      command_name(commands[first + k]), commands[first + k].cycle,
                                      k == 0 ? "PREab" : "REFab"));
        return -1;
      end
      if (k == 0) continue;
      gap = commands[first + k].cycle - commands[first + k - 1].cycle;
      if (gap != expected) begin
        fail("zero timing", $sformatf("%s, channel %0d: REFab %0d of %0d is %0d cycles after the %s before it, %0d expected at tRP %0d and tRFCab %0d",
                                      what, c, k, count, gap, k == 1 ? "PREab" : "REFab", expected,
                                      set.t_rp, set.t_rfcab));
      end
    end
    return first + count + 1;
  endfunction

  // Recovery, ready and the interval refreshes after an enable, with no traffic. Recovery
  // is pending from power-up or from the core reset before the call.
  task automatic zero_timing_case(int t_rp, int t_rfcab);
    timing_t set;
    port_command_t commands [$];
    longint write_start;
    longint write_end;
    longint ready;
    longint last_refresh;
    longint interval;
    longint low;
    longint high;
    int next;
    string what;
    set = quick_recovery_timing();
    set.t_rp = 16'(t_rp);
    set.t_rfcab = 16'(t_rfcab);
    set.t_refi = ZERO_REFI;
    what = $sformatf("tRP %0d and tRFCab %0d", t_rp, t_rfcab);
    program_timing(set);
    wait_cycles(CONFIG_SETTLE_CYCLES);

    // enable with refresh on, then record until the second interval refresh has ended
    seen_commands.delete();
    handshakes.delete();
    recording = 1'b1;
    write_start = cycle;
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b1, ZERO_BURST, 1'b0, 1'b0));
    write_end = cycle;
    interval = longint'(burst_length(2'(ZERO_BURST))) * longint'(ZERO_REFI);
    while (ready_rise < write_start && cycle - write_end < READY_WAIT_CYCLES) @(posedge clk);
    ready = ready_rise >= write_start ? ready_rise : -1;
    wait_cycles(int'(interval) * ZERO_REFRESHES + settle_cycles(set)
                + 4 * int'(spacing(set.t_rfcab, REFRESH_FLOOR_CYCLES)));
    recording = 1'b0;

    last_refresh = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_commands(c, commands);
      if (commands.size() == 0) begin
        fail("zero timing", $sformatf("%s, channel %0d: no command after the enable", what, c));
        continue;
      end

      // recovery: PREab tRFCab + tRP after the channels see the enable, which they do
      // within the write
      low = write_start + spacing(set.t_rfcab) + spacing(set.t_rp);
      high = write_end + spacing(set.t_rfcab) + spacing(set.t_rp) + 1;
      if (commands[0].cycle < low || commands[0].cycle > high) begin
        fail("zero timing", $sformatf("%s, channel %0d: %s in cycle %0d, the enable ran from cycle %0d to %0d, so PREab expected from %0d to %0d",
                                      what, c, command_name(commands[0]), commands[0].cycle,
                                      write_start, write_end, low, high));
      end
      next = check_refresh_sequence($sformatf("%s, recovery", what), c, commands, 0, RECOVERY_REFRESHES);
      if (next < 0) continue;
      if (commands[next - 1].cycle > last_refresh) last_refresh = commands[next - 1].cycle;

      // The k-th interval refresh starts tRFCab + k x N x tREFI - 1 after the last REFab
      // of recovery, and with every bank long precharged its PREab comes 2 cycles later.
      for (int k = 1; k <= ZERO_REFRESHES && next >= 0; k++) begin
        low = commands[RECOVERY_REFRESHES].cycle + spacing(set.t_rfcab) + k * interval + 1;
        high = commands[RECOVERY_REFRESHES].cycle + spacing(set.t_rfcab, REFRESH_FLOOR_CYCLES) + k * interval + 1;
        if (next < commands.size() && (commands[next].cycle < low || commands[next].cycle > high)) begin
          fail("zero timing", $sformatf("%s, channel %0d: interval refresh %0d with %s in cycle %0d, PREab expected from %0d to %0d",
                                        what, c, k, command_name(commands[next]), commands[next].cycle,
                                        low, high));
        end
        next = check_refresh_sequence($sformatf("%s, interval refresh %0d", what, k), c, commands, next,
                                      burst_length(2'(ZERO_BURST)));
      end
      if (next > 0 && next < commands.size()) begin
        fail("zero timing", $sformatf("%s, channel %0d: unexpected %s in cycle %0d", what, c,
                                      command_name(commands[next]), commands[next].cycle));
      end
    end

    // Recovery ends tRFCab after its last REFab, and ready follows.
    if (ready < 0) begin
      fail("zero timing", $sformatf("%s: AXI ready still low %0d cycles after the enable", what,
                                    READY_WAIT_CYCLES));
    end else if (ready > last_refresh + spacing(set.t_rfcab, REFRESH_FLOOR_CYCLES) + READY_RISE_CYCLES) begin
      fail("zero timing", $sformatf("%s: AXI ready rose %0d cycles after the last REFab of recovery, at most %0d expected",
                                    what, ready - last_refresh,
                                    spacing(set.t_rfcab, REFRESH_FLOOR_CYCLES) + READY_RISE_CYCLES));
    end
    $display("%s: ready %0d cycles after the enable ended and %0d after the last REFab of recovery",
             what, ready - write_end, ready - last_refresh);

    // a line on every channel, then disabled and reset, so that recovery is pending again
    for (int c = 0; c < CHANNELS; c++) send_read(address_of(c, c, 1, 'h50, c), 10'(10'h2F0 + c));
    wait_drained(3000);
    register_write(REG_CTRL, 32'd0);
    wait_quiet();
    pulse_core_reset(RESET_SETTLE_CYCLES);
    wait_cycles(200);
  endtask

  task automatic run_refresh_zero_timing();
    watchdog_cycles = cycle + 40000;
    zero_timing_case(0, 0);
    zero_timing_case(0, 12);
    zero_timing_case(9, 0);
  endtask

  // ------------------------------------------------------------------
  // apb_core_reset: a write of CTRL at each position against a short core reset

  // The probe flips refresh_enable, refresh_burst, map_select and prefetch_enable and keeps
  // enable at 0, so that a write that lands shows only in the read-back.
  localparam logic [31:0] CTRL_PROBE_FLIP = 32'h0000_003E;

  // The reset is placed from APB_RESET_LEAD_CYCLES of clk beyond its own length before
  // the setup phase, which is more than six pclk cycles after the core runs again, to
  // as many cycles after it, when the access has ended.
  localparam int RESET_MINIMUM_CYCLES = 4;
  localparam int APB_RESET_LEAD_CYCLES = 80;
  localparam int LONGER_RESETS [2] = '{17, 40};

  int apb_reset_cases;
  int apb_reset_refused;
  int apb_reset_landed;
  int apb_setup_in_reset;
  int apb_cut_off;
  int apb_reset_unsampled;

  initial begin
    apb_reset_cases = 0;
    apb_reset_refused = 0;
    apb_reset_landed = 0;
    apb_setup_in_reset = 0;
    apb_cut_off = 0;
    apb_reset_unsampled = 0;
  end

  // A write of CTRL whose setup phase is sampled lead cycles of clk after rst_n falls
  // (before it, for a negative lead), with rst_n low for length cycles. The reset and
  // the access are placed from one pclk edge, and the times at which the core takes and
  // leaves the reset are noted from the clk edges that the interface names.
  task automatic apb_core_reset_case(int length, int lead);
    realtime setup_time;
    realtime taken_time;
    realtime running_time;
    realtime late_running_time;
    realtime end_time;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] after;
    logic [31:0] data;
    logic error;
    logic aborted;
    logic landed;
    logic unsampled;
    int ahead;
    string what;
    previous = shadow[REG_CTRL >> 2];
    written = previous ^ CTRL_PROBE_FLIP;
    ahead = lead > 0 ? int'(real'(lead) * period_ns / APB_PERIOD_NS) + 1 : 0;
    @(posedge pclk);
    setup_time = $realtime + real'(ahead + 2) * APB_PERIOD_NS * 1ns;
    fork
      begin
        #(setup_time - real'(lead) * period_ns * 1ns - $realtime);
        @(posedge clk);
        #(period_ns * 0.3ns);
        rst_n = 1'b0;
        repeat (RESET_SETTLE_CYCLES) @(posedge clk);
        taken_time = $realtime;
        repeat (length - RESET_SETTLE_CYCLES) @(posedge clk);
        #(period_ns * 0.4ns);
        rst_n = 1'b1;
        repeat (6) @(posedge clk);
        running_time = $realtime;
        @(posedge clk);
        late_running_time = $realtime;
      end
      begin
        repeat (ahead) @(posedge pclk);
        apb_access(1'b1, REG_CTRL, written, 4'h1, data, error, aborted);
        end_time = $realtime;
      end
    join

    // read back once the APB side must see the core running again
    repeat (8) @(posedge pclk);
    register_read(REG_CTRL, after);
    shadow[REG_CTRL >> 2] = after;
    landed = after === written;
    apb_reset_cases++;
    if (error) apb_reset_refused++;
    if (landed) apb_reset_landed++;
    unsampled = 1'b1;
    for (int k = -8; k <= 8; k++) begin
      if (setup_time + real'(k) * APB_PERIOD_NS * 1ns >= taken_time
          && setup_time + real'(k) * APB_PERIOD_NS * 1ns < running_time) begin
        unsampled = 1'b0;
      end
    end
    if (unsampled && setup_time < taken_time && end_time >= taken_time) apb_reset_unsampled++;
    what = $sformatf("a write of CTRL with its setup phase %0.1f ns after the core took a reset of %0d cycles",
                     (setup_time - taken_time) / 1ns, length);
    if (after !== previous && !landed) begin
      fail("APB core reset", $sformatf("%s: CTRL reads 0x%h, neither 0x%h before nor 0x%h written", what,
                                       after, previous, written));
    end
    if (data !== 32'd0) begin
      fail("APB core reset", $sformatf("%s: prdata 0x%h on a write", what, data));
    end

    // where the setup phase falls against the reset
    if (setup_time < taken_time && end_time < taken_time) begin
      if (error || !landed) begin
        fail("APB core reset", $sformatf("%s, before the reset: pslverr %0b and landed %0b, a normal write expected",
                                         what, error, landed));
      end
    end else if (setup_time < taken_time) begin
      apb_cut_off++;
      if (!error && end_time - taken_time > 2.0 * APB_PERIOD_NS * 1ns) begin
        fail("APB core reset", $sformatf("%s, which the core entered %0.1f ns before the access ended: no pslverr",
                                         what, (end_time - taken_time) / 1ns));
      end
    end else if (setup_time < running_time) begin
      apb_setup_in_reset++;
      if (!error || landed) begin
        fail("APB core reset", $sformatf("%s, while the core was in reset: pslverr %0b and CTRL 0x%h, pslverr and 0x%h expected",
                                         what, error, after, previous));
      end
    end else if (setup_time < late_running_time + 6.0 * APB_PERIOD_NS * 1ns) begin
      if (error == landed) begin
        fail("APB core reset", $sformatf("%s, %0.1f ns after the core left it: pslverr %0b and landed %0b",
                                         what, (setup_time - running_time) / 1ns, error, landed));
      end
    end else if (error || !landed) begin
      fail("APB core reset", $sformatf("%s, long after it: pslverr %0b and landed %0b, a normal write expected",
                                       what, error, landed));
    end
  endtask

  task automatic run_apb_core_reset();
    int lead;
    watchdog_cycles = cycle + 60000;
    program_timing(quick_recovery_timing());

    // From a setup phase more than six pclk cycles after the reset to an access that
    // has ended before it. The minimum reset moves by one clk cycle over two pclk cycles
    // around the setup phase and by three elsewhere, and the longer ones by five.
    lead = RESET_MINIMUM_CYCLES + APB_RESET_LEAD_CYCLES;
    while (lead >= -APB_RESET_LEAD_CYCLES) begin
      apb_core_reset_case(RESET_MINIMUM_CYCLES, lead);
      lead -= (lead > 2 * RESET_MINIMUM_CYCLES + 6 || lead < -12) ? 3 : 1;
    end
    foreach (LONGER_RESETS[r]) begin
      for (lead = LONGER_RESETS[r] + APB_RESET_LEAD_CYCLES; lead >= -APB_RESET_LEAD_CYCLES; lead -= 5) begin
        apb_core_reset_case(LONGER_RESETS[r], lead);
      end
    end
    $display("APB writes around a core reset: %0d cases, %0d with pslverr, %0d landed; %0d set up in the reset, %0d cut off by it, %0d of them by a reset between two pclk edges",
             apb_reset_cases, apb_reset_refused, apb_reset_landed, apb_setup_in_reset, apb_cut_off,
             apb_reset_unsampled);
    if (apb_setup_in_reset == 0 || apb_cut_off == 0 || apb_reset_unsampled == 0) begin
      fail("APB core reset", "the sweep missed a setup phase in the reset, an access cut off by it, or a reset between two pclk edges");
    end

    // the block works after all of them
    register_write(REG_CTRL, 32'd0);
    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0));
    wait_ready(3000);
    for (int c = 0; c < CHANNELS; c++) begin
      send_read(address_of(c, 1, 2, 'h60, c), 10'(10'h2E0 + c));
      send_write(address_of(c, 2, 1, 'h60, c), 10'(10'h2E0 + c));
    end
    wait_drained(3000);
  endtask

  // ------------------------------------------------------------------
  // run selection

  // A second part of a run starts from both resets, as at power-up, once the
  // APB side takes accesses again.
  task automatic start_over();
    reset_both_domains();
    wait_cycles(7);
    repeat (9) @(posedge pclk);
  endtask

  initial begin
    seed = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    power_up();
    case (test_name)
      "workload": run_workload();
      "timing_directed": run_timing_directed();
      "ordering_directed": begin
        run_ordering_directed();
        start_over();
        run_map_held_request();
      end
      "reset_core": run_reset_core();
      "reset_apb": begin
        run_reset_apb();
        start_over();
        run_apb_core_reset();
      end
      "latency_idle": run_latency_idle();
      "apb_strobes": run_apb_strobes();
      "prefetch_write": run_prefetch_write();
      "window_full_bypass": run_window_full_bypass();
      "starvation": begin
        run_starvation();
        start_over();
        run_blocked_bank_prefetch();
        start_over();
        run_activate_deadlock();
        start_over();
        run_activate_starvation();
        start_over();
        run_chain_hold();
        start_over();
        run_started_other();
        start_over();
        run_chain_turn();
        start_over();
        run_read_chain_turn();
        start_over();
        run_chain_owner();
      end
      "refresh_modes": begin
        run_refresh_modes();
        start_over();
        run_refresh_zero_timing();
      end
      "lone_request_timing": run_lone_request_timing();
      default: fail("run", $sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
