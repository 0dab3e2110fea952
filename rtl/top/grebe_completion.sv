// Completion capture of one channel and the retirement broadcast into that channel.
// The channel's column-command report is captured next to its partition and drives the
// top's completion port from there, two cycles after the command left on the PHY port.
// The captured last-column reports of demand requests of all four channels are registered
// again here as the broadcast into this partition.
module grebe_completion
  import grebe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // report from the partition
  input  logic                                   channel_valid,
  input  logic                                   channel_write,
  input  logic                                   channel_prefetch,
  input  logic                                   channel_last,
  input  logic [1:0]                             channel_beat,
  input  logic [ID_BITS-1:0]                     channel_id,
  input  logic [CHANNEL_LINE_BITS-1:0]           channel_line,
  input  logic [BUCKET_BITS-1:0]                 channel_bucket,
  input  logic [SEQUENCE_BITS-1:0]               channel_sequence,

  // captured report, fields cleared when not valid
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

  // captured reports of all four channels
  input  logic [CHANNELS-1:0]                    slot_retire,
  input  logic [CHANNELS-1:0]                    slot_write,
  input  logic [CHANNELS-1:0][BUCKET_BITS-1:0]   slot_bucket,
  input  logic [CHANNELS-1:0][SEQUENCE_BITS-1:0] slot_sequence,

  // broadcast register
  output logic [CHANNELS-1:0]                    ord_valid,
  output logic [CHANNELS-1:0]                    ord_write,
  output logic [BUCKET_BITS*CHANNELS-1:0]        ord_bucket,
  output logic [SEQUENCE_BITS*CHANNELS-1:0]      ord_sequence
);

  logic retire;

  // A demand request retires with its last column command. The flag is captured for each
  // direction, so that the ordering units start from a register.
  assign retire = channel_valid && channel_last && !channel_prefetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_write <= 1'b0;
      report_prefetch <= 1'b0;
      report_last <= 1'b0;
      report_beat <= '0;
      report_id <= '0;
      report_line <= '0;
      report_bucket <= '0;
      report_sequence <= '0;
      report_retire_read <= 1'b0;
      report_retire_write <= 1'b0;
    end else begin
      report_valid <= channel_valid;
      report_write <= channel_valid && channel_write;
      report_prefetch <= channel_valid && channel_prefetch;
      report_last <= channel_valid && channel_last;
      report_beat <= channel_valid ? channel_beat : 2'd0;
      report_id <= channel_valid ? channel_id : '0;
      report_line <= channel_valid ? channel_line : '0;
      report_bucket <= channel_valid ? channel_bucket : '0;
      report_sequence <= channel_valid ? channel_sequence : '0;
      report_retire_read <= retire && !channel_write;
      report_retire_write <= retire && channel_write;
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ord_valid <= '0;
      ord_write <= '0;
      ord_bucket <= '0;
      ord_sequence <= '0;
    end else begin
      ord_valid <= slot_retire;
      ord_write <= slot_write;
      ord_bucket <= slot_bucket;
      ord_sequence <= slot_sequence;
    end
  end

endmodule
