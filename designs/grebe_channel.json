{
  "top": "grebe_channel",
  "files": [
    "rtl/grebe_pkg.sv",
    "rtl/grebe_sync.sv",
    "rtl/grebe_clock_gate.sv",
    "rtl/grebe_sram_128x64.sv",
    "rtl/channel/grebe_channel_age_matrix.sv",
    "rtl/channel/grebe_channel_backlog.sv",
    "rtl/channel/grebe_channel_bank_state.sv",
    "rtl/channel/grebe_channel_column_picker.sv",
    "rtl/channel/grebe_channel_completion.sv",
    "rtl/channel/grebe_channel_config.sv",
    "rtl/channel/grebe_channel_intake.sv",
    "rtl/channel/grebe_channel_phy_stage.sv",
    "rtl/channel/grebe_channel_refresh.sv",
    "rtl/channel/grebe_channel_retired_table.sv",
    "rtl/channel/grebe_channel_row_picker.sv",
    "rtl/channel/grebe_channel_timer.sv",
    "rtl/channel/grebe_channel_window.sv",
    "rtl/channel/grebe_channel_write_mode.sv",
    "rtl/grebe_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "grebe_tb",
    "files": [
      "rtl/top/grebe_address_map.sv",
      "rtl/top/grebe_apb_bridge.sv",
      "rtl/top/grebe_axi_intake.sv",
      "rtl/top/grebe_completion.sv",
      "rtl/top/grebe_dispatch.sv",
      "rtl/top/grebe_dispatch_queue.sv",
      "rtl/top/grebe_ordering.sv",
      "rtl/top/grebe_partition_port.sv",
      "rtl/top/grebe_prefetch_queue.sv",
      "rtl/top/grebe_registers.sv",
      "rtl/top/grebe_reset_sync.sv",
      "rtl/top/grebe_stream_table.sv",
      "rtl/grebe.sv",
      "tb/grebe_ref_pkg.sv",
      "tb/grebe_timing_monitor.sv",
      "tb/grebe_scoreboard.sv",
      "tb/grebe_data_model.sv",
      "tb/grebe_latency_monitor.sv",
      "tb/grebe_x_monitor.sv",
      "tb/grebe_scan_monitor.sv",
      "tb/grebe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_channel0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=timing_directed",
      "+test=ordering_directed",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=latency_idle",
      "+test=apb_strobes",
      "+test=prefetch_write",
      "+test=window_full_bypass",
      "+test=starvation",
      "+test=refresh_modes",
      "+test=lone_request_timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/grebe_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grebe_channel/config.mk",
    "sdc": [
      "constraints/grebe_channel.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_issue_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
