// Read and write batches.
// The mode turns only toward a direction with an eligible entry: on the batch
// limits with the watermarks, on the ages, or when the current direction has
// nothing eligible. The age and low-watermark conditions wait until the oldest
// eligible entry of the current direction has issued in the batch. A batch
// that is due to end starts no new line and ends once its started lines have
// finished.
module grebe_channel_write_mode (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       eligible_read,
  input  logic       eligible_write,
  input  logic       prefetch_held,
  input  logic       read_hit_ready,
  input  logic       write_hit_ready,
  input  logic       read_aged,
  input  logic       write_aged,
  input  logic       oldest_served,
  input  logic [1:0] started_lines,
  input  logic [7:0] queued_writes,

  input  logic       column_valid,
  input  logic       column_write,
  input  logic       column_last,
  input  logic       hold,

  input  logic [7:0] write_high,
  input  logic [7:0] write_low,
  input  logic [9:0] write_batch,
  input  logic [9:0] read_batch,

  output logic       write_mode,
  output logic       draining,
  output logic       batch_start
);

  // longer than reopening a row, so that a batch waiting for its rows after a
  // refresh is not taken for stalled
  localparam int STALL_CYCLES = 128;

  // longest wait for the started lines of a batch that is due to end
  localparam int DRAIN_CYCLES = 64;
  logic [9:0] batch_count;
  logic [7:0] idle_count;
  logic [5:0] drain_count;
  logic       turn_due;
  logic       line_open;
  logic       batch_command;
  logic       stalled;
  logic       batch_served;
  logic       to_write;
  logic       to_read;

  // A column grant made in the other mode is the last of the previous batch.
  assign batch_command = column_valid && column_write == write_mode;

  // A line of the other direction that has started keeps its row open, and a
  // batch may wait for that row, so a batch that has issued nothing for a
  // while gives way to ready hits of the other direction.
  assign stalled = idle_count == 8'(STALL_CYCLES - 1);

  // A read batch ends on its length only once enough writes are queued, so
  // that a write batch always has lines to work on.
  assign to_write = (eligible_write
                     && ((batch_count >= read_batch && queued_writes >= write_high)
                         || (write_aged && batch_served)
                         || !eligible_read))
                    || (stalled && !read_hit_ready && write_hit_ready);

  // Prefetches alone take the channel back only from a write batch with
  // nothing eligible, since they issue only when no demand entry is ready.
  assign to_read = (eligible_read
                    && (batch_count >= write_batch
                        || (queued_writes <= write_low && batch_served)
                        || (read_aged && batch_served)
                        || !eligible_write))
                   || (prefetch_held && !eligible_write)
                   || (stalled && !write_hit_ready && read_hit_ready);

  // A batch that is due to end first stops starting lines for a cycle and
  // lets its started lines finish, so that no line of the old direction keeps
  // a row open against the new one. A grant of the previous cycle is not yet
  // in the started lines, so it is checked here.
  assign turn_due = write_mode ? to_read : to_write;  assign line_open = started_lines[write_mode] || (batch_command && !column_last);
  assign batch_start = turn_due && draining
                       && (!line_open || drain_count == 6'(DRAIN_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_mode <= 1'b0;
      batch_count <= '0;
      idle_count <= '0;
      drain_count <= '0;
      draining <= 1'b0;
      batch_served <= 1'b0;
    end else if (batch_start) begin
      write_mode <= !write_mode;
      batch_count <= '0;
      idle_count <= '0;
      drain_count <= '0;
      draining <= 1'b0;
      batch_served <= 1'b0;
    end else begin
      draining <= turn_due;
      batch_served <= batch_served || oldest_served;
      drain_count <= turn_due ? drain_count + 6'd1 : 6'd0;
      if (batch_command && batch_count != '1) begin
        batch_count <= batch_count + 10'd1;
      end
      if (batch_command) begin
        idle_count <= '0;
      end else if (!stalled && !hold) begin
        idle_count <= idle_count + 8'd1;
      end
    end
  end

endmodule
