// Registers on the top side of one partition: reset stage, configuration, credits and status
module grebe_partition_port
  import grebe_pkg::*;
#(
  parameter int CONFIG_BITS = 164
) (
  input  logic                   clk,
  input  logic                   core_reset_centre_n,
  input  logic                   rst_n,

  // reset and configuration to the partition
  output logic                   channel_rst_n,
  input  logic [CONFIG_BITS-1:0] configuration,
  output logic [CONFIG_BITS-1:0] channel_configuration,

  // credits and status from the partition
  input  logic                   crd_read,
  input  logic                   crd_write,
  input  logic                   crd_prefetch,
  input  logic                   sts_idle,
  input  logic                   sts_write_mode,
  input  logic                   sts_refresh,
  input  logic                   sts_recovery,
  input  logic                   sts_prefetch_drop,
  input  logic                   phy_row_valid,
  input  logic [1:0]             phy_row_cmd,

  // captured
  output logic                   credit_read,
  output logic                   credit_write,
  output logic                   credit_prefetch,
  output logic                   status_idle,
  output logic                   status_write_mode,
  output logic                   status_refresh,
  output logic                   status_recovery,
  output logic                   prefetch_drop,
  output logic                   refresh_event
);

  // the partition adds its own input stage behind this one
  always_ff @(posedge clk) begin
    channel_rst_n <= core_reset_centre_n;
  end

  always_ff @(posedge clk) begin
    channel_configuration <= configuration;
  end

  // Recovery reads as pending until the partition reports otherwise, so that the AXI
  // ready signals stay low in the first cycles after a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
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

endmodule
