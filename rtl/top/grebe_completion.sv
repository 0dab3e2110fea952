// Completion forwarding and the retirement broadcast.
// Each channel's column-command report is captured next to its partition and drives the
// top's completion port from that register, two cycles after the command left on the PHY
// port. The captured last-column reports of demand requests form the four-slot broadcast,
// which is registered again next to every partition.
module grebe_completion
  import grebe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // reports from the partitions
  input  logic [CHANNELS-1:0]                    channel_valid,
  input  logic [CHANNELS-1:0]                    channel_write,
  input  logic [CHANNELS-1:0]                    channel_prefetch,
  input  logic [CHANNELS-1:0]                    channel_last,
  input  logic [CHANNELS-1:0][1:0]               channel_beat,
  input  logic [CHANNELS-1:0][ID_BITS-1:0]       channel_id,
  input  logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0] channel_line,
  input  logic [CHANNELS-1:0][BUCKET_BITS-1:0]   channel_bucket,
  input  logic [CHANNELS-1:0][SEQUENCE_BITS-1:0] channel_sequence,

  // completion port
  output logic [CHANNELS-1:0]                    cpl_valid,
  output logic [CHANNELS-1:0]                    cpl_write,
  output logic [CHANNELS-1:0]                    cpl_prefetch,
  output logic [CHANNELS-1:0]                    cpl_last,
  output logic [2*CHANNELS-1:0]                  cpl_beat,
  output logic [ID_BITS*CHANNELS-1:0]            cpl_id,
  output logic [LINE_BITS*CHANNELS-1:0]          cpl_line,

  // retirement, as captured, for the ordering unit
  output logic [CHANNELS-1:0]                    retire_valid,
  output logic [CHANNELS-1:0]                    retire_write,
  output logic [CHANNELS-1:0][BUCKET_BITS-1:0]   retire_bucket,
  output logic [CHANNELS-1:0][SEQUENCE_BITS-1:0] retire_sequence,

  // broadcast registers, one set for each partition
  output logic [CHANNELS-1:0][CHANNELS-1:0]      ord_valid,
  output logic [CHANNELS-1:0][CHANNELS-1:0]      ord_write,
  output logic [CHANNELS-1:0][BUCKET_BITS*CHANNELS-1:0]   ord_bucket,
  output logic [CHANNELS-1:0][SEQUENCE_BITS*CHANNELS-1:0] ord_sequence
);

  logic [CHANNELS-1:0]                    valid_q;
  logic [CHANNELS-1:0]                    write_q;
  logic [CHANNELS-1:0]                    prefetch_q;
  logic [CHANNELS-1:0]                    last_q;
  logic [CHANNELS-1:0][1:0]               beat_q;
  logic [CHANNELS-1:0][ID_BITS-1:0]       id_q;
  logic [CHANNELS-1:0][CHANNEL_LINE_BITS-1:0] line_q;
  logic [CHANNELS-1:0][BUCKET_BITS-1:0]   bucket_q;
  logic [CHANNELS-1:0][SEQUENCE_BITS-1:0] sequence_q;
  logic [CHANNELS-1:0]                    slot_valid;
  logic [BUCKET_BITS*CHANNELS-1:0]        slot_bucket;
  logic [SEQUENCE_BITS*CHANNELS-1:0]      slot_sequence;

  // capture next to each partition, fields cleared when not valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      write_q <= '0;
      prefetch_q <= '0;
      last_q <= '0;
      beat_q <= '0;
      id_q <= '0;
      line_q <= '0;
      bucket_q <= '0;
      sequence_q <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        valid_q[channel] <= channel_valid[channel];
        write_q[channel] <= channel_valid[channel] && channel_write[channel];
        prefetch_q[channel] <= channel_valid[channel] && channel_prefetch[channel];
        last_q[channel] <= channel_valid[channel] && channel_last[channel];
        beat_q[channel] <= channel_valid[channel] ? channel_beat[channel] : 2'd0;
        id_q[channel] <= channel_valid[channel] ? channel_id[channel] : '0;
        line_q[channel] <= channel_valid[channel] ? channel_line[channel] : '0;
        bucket_q[channel] <= channel_valid[channel] ? channel_bucket[channel] : '0;
        sequence_q[channel] <= channel_valid[channel] ? channel_sequence[channel] : '0;
      end
    end
  end

  // completion port, with the channel as addr[8:7]
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      cpl_valid[channel] = valid_q[channel];
      cpl_write[channel] = write_q[channel];
      cpl_prefetch[channel] = prefetch_q[channel];
      cpl_last[channel] = last_q[channel];
      cpl_beat[2*channel +: 2] = beat_q[channel];
      cpl_id[ID_BITS*channel +: ID_BITS] = id_q[channel];
      cpl_line[LINE_BITS*channel +: LINE_BITS] = {line_q[channel], valid_q[channel] ? 2'(channel) : 2'd0};
    end
  end

  // last-column reports of demand requests
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      slot_valid[channel] = last_q[channel] && !prefetch_q[channel];
      slot_bucket[BUCKET_BITS*channel +: BUCKET_BITS] = bucket_q[channel];
      slot_sequence[SEQUENCE_BITS*channel +: SEQUENCE_BITS] = sequence_q[channel];
    end
  end

  assign retire_valid = slot_valid;
  assign retire_write = write_q;
  assign retire_bucket = bucket_q;
  assign retire_sequence = sequence_q;

  // broadcast registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ord_valid <= '0;
      ord_write <= '0;
      ord_bucket <= '0;
      ord_sequence <= '0;
    end else begin
      for (int partition = 0; partition < CHANNELS; partition++) begin
        ord_valid[partition] <= slot_valid;
        ord_write[partition] <= write_q;
        ord_bucket[partition] <= slot_bucket;
        ord_sequence[partition] <= slot_sequence;
      end
    end
  end

endmodule
