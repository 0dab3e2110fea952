// Registers on the top side of one partition: reset stages, configuration, credits, status,
// the completion capture and the retirement broadcast into the partition
module grebe_partition_port
  import grebe_pkg::*;
#(
  parameter int CONFIG_BITS = 164
) (
  input  logic                                   clk,
  input  logic                                   test_mode,
  input  logic                                   core_reset_centre_n,

  // reset to the partition, and to the top's dispatch unit beside it
  output logic                                   channel_rst_n,
  output logic                                   dispatch_reset_n,

  // configuration to the partition
  input  logic [CONFIG_BITS-1:0]                 configuration,
  output logic [CONFIG_BITS-1:0]                 channel_configuration,

  // credits and status from the partition
  input  logic                                   crd_read,
  input  logic                                   crd_write,
  input  logic                                   crd_prefetch,
  input  logic                                   sts_idle,
  input  logic                                   sts_write_mode,
  input  logic                                   sts_refresh,
  input  logic                                   sts_recovery,
  input  logic                                   sts_prefetch_drop,
  input  logic                                   phy_row_valid,
  input  logic [1:0]                             phy_row_cmd,

  // captured
  output logic                                   credit_read,
  output logic                                   credit_write,
  output logic                                   credit_prefetch,
  output logic                                   status_idle,
  output logic                                   status_write_mode,
  output logic                                   status_refresh,
  output logic                                   status_recovery,
  output logic                                   prefetch_drop,
  output logic                                   refresh_event,

  // column-command report from the partition, and as captured
  input  logic                                   cpl_valid,
  input  logic                                   cpl_write,
  input  logic                                   cpl_prefetch,
  input  logic                                   cpl_last,
  input  logic [1:0]                             cpl_beat,
  input  logic [ID_BITS-1:0]                     cpl_id,
  input  logic [CHANNEL_LINE_BITS-1:0]           cpl_line,
  input  logic [BUCKET_BITS-1:0]                 cpl_bucket,
  input  logic [SEQUENCE_BITS-1:0]               cpl_sequence,
  output logic                                   report_valid,
  output logic                                   report_write,
  output logic                                   report_prefetch,
  output logic                                   report_last,
  output logic [1:0]                             report_beat,
  output logic [ID_BITS-1:0]                     report_id,
  output logic [CHANNEL_LINE_BITS-1:0]           report_line,
  output logic [BUCKET_BITS-1:0]                 report_bucket,
  output logic [SEQUENCE_BITS-1:0]               report_sequence,
  output logic                                   report_retire_read,
  output logic                                   report_retire_write,

  // retirement broadcast from the captured reports of all four channels
  input  logic [CHANNELS-1:0]                    slot_retire,
  input  logic [CHANNELS-1:0]                    slot_write,
  input  logic [CHANNELS-1:0][BUCKET_BITS-1:0]   slot_bucket,
  input  logic [CHANNELS-1:0][SEQUENCE_BITS-1:0] slot_sequence,
  output logic [CHANNELS-1:0]                    ord_valid,
  output logic [CHANNELS-1:0]                    ord_write,
  output logic [BUCKET_BITS*CHANNELS-1:0]        ord_bucket,
  output logic [SEQUENCE_BITS*CHANNELS-1:0]      ord_sequence
);

  logic port_reset_q;
  logic dispatch_reset_q;
  logic port_reset_n;

  // Reset stages. The partition adds its own input stage behind channel_rst_n, and two
  // copies of that stage reset the top's registers beside the partition, these registers
  // and the dispatch unit, so that they leave reset with the partition and with the rest of
  // the top.
  always_ff @(posedge clk) begin
    channel_rst_n <= core_reset_centre_n;
    port_reset_q <= channel_rst_n;
    dispatch_reset_q <= channel_rst_n;
  end

  // test mode holds the reset inactive so that scan controls every flop
  assign port_reset_n = port_reset_q || test_mode;
  assign dispatch_reset_n = dispatch_reset_q || test_mode;

  always_ff @(posedge clk) begin
    channel_configuration <= configuration;
  end

  // Recovery reads as pending until the partition reports otherwise, so that the AXI
  // ready signals stay low in the first cycles after a core reset.
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      credit_read <= 1'b0;
      credit_write <= 1'b0;
      credit_prefetch <= 1'b0;
      status_idle <= 1'b1;
      status_write_mode <= 1'b0;
      status_refresh <= 1'b0;
      status_recovery <= 1'b1;
      prefetch_drop <= 1'b0;
      refresh_event <= 1'b0;
    end else begin
      credit_read <= crd_read;
      credit_write <= crd_write;
      credit_prefetch <= crd_prefetch;
      status_idle <= sts_idle;
      status_write_mode <= sts_write_mode;
      status_refresh <= sts_refresh;
      status_recovery <= sts_recovery;
      prefetch_drop <= sts_prefetch_drop;
      refresh_event <= phy_row_valid && phy_row_cmd == ROW_REFAB;
    end
  end

  // completions and broadcast
  grebe_completion u_completion (
    .clk(clk),
    .rst_n(port_reset_n),
    .channel_valid(cpl_valid),
    .channel_write(cpl_write),
    .channel_prefetch(cpl_prefetch),
    .channel_last(cpl_last),
    .channel_beat(cpl_beat),
    .channel_id(cpl_id),
    .channel_line(cpl_line),
    .channel_bucket(cpl_bucket),
    .channel_sequence(cpl_sequence),
    .report_valid(report_valid),
    .report_write(report_write),
    .report_prefetch(report_prefetch),
    .report_last(report_last),
    .report_beat(report_beat),
    .report_id(report_id),
    .report_line(report_line),
    .report_bucket(report_bucket),
    .report_sequence(report_sequence),
    .report_retire_read(report_retire_read),
    .report_retire_write(report_retire_write),
    .slot_retire(slot_retire),
    .slot_write(slot_write),
    .slot_bucket(slot_bucket),
    .slot_sequence(slot_sequence),
    .ord_valid(ord_valid),
    .ord_write(ord_write),
    .ord_bucket(ord_bucket),
    .ord_sequence(ord_sequence)
  );

endmodule
