// Bucket sequence numbers and outstanding limit for one direction.
// Each of the 64 buckets keeps its next sequence number and the sequence of its last retired
// request, which the top learns when it registers a last-column report. The bucket holds
// next - retired - 1 requests (mod 64), so it is full with 63 when the two are equal. A
// request leaving the intake register takes its bucket's next sequence unless the bucket is
// full, and the intake is also told how each bucket will stand in the next cycle.
module grebe_ordering
  import grebe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // request in the intake register
  input  logic [BUCKET_BITS-1:0]                 head_bucket,
  output logic                                   blocked,
  output logic [SEQUENCE_BITS-1:0]               sequence_number,
  input  logic                                   pop,

  // next cycle, for the registered ready signal
  input  logic [BUCKET_BITS-1:0]                 incoming_bucket,
  output logic                                   incoming_blocked,
  output logic                                   head_blocked_next,

  // last-column reports of this direction, as the top registers them
  input  logic [CHANNELS-1:0]                    retire_valid,
  input  logic [CHANNELS-1:0][BUCKET_BITS-1:0]   retire_bucket,
  input  logic [CHANNELS-1:0][SEQUENCE_BITS-1:0] retire_sequence
);

  localparam int BUCKETS = 1 << BUCKET_BITS;

  logic [BUCKETS-1:0][SEQUENCE_BITS-1:0] next_sequence;
  logic [BUCKETS-1:0][SEQUENCE_BITS-1:0] retired_sequence;
  logic [BUCKETS-1:0][SEQUENCE_BITS-1:0] retired_next;
  logic [BUCKETS-1:0]                    full;
  logic [BUCKETS-1:0]                    almost_full;
  logic [BUCKETS-1:0]                    full_next;
  logic [BUCKETS-1:0]                    almost_full_next;
  logic [BUCKETS-1:0]                    retiring;
  logic [BUCKETS-1:0]                    taken;

  // intake register
  assign blocked = full[head_bucket];
  assign sequence_number = next_sequence[head_bucket];

  // retirements, at most one per bucket in a cycle because a bucket's requests retire in order
  always_comb begin
    retired_next = retired_sequence;
    retiring = '0;
    for (int slot = 0; slot < CHANNELS; slot++) begin
      if (retire_valid[slot]) begin
        retired_next[retire_bucket[slot]] = retire_sequence[slot];
        retiring[retire_bucket[slot]] = 1'b1;
      end
    end
  end

  // Flags for 63 and 62 outstanding, worked out from the registered flags, the retirement and
  // the late pop. A full bucket takes no request, and one that retires a request cannot be
  // full in the next cycle. Only a pop without a retirement needs a compare, against the
  // registered sequences.
  always_comb begin
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      taken[bucket] = pop && head_bucket == BUCKET_BITS'(bucket);
      full_next[bucket] = !retiring[bucket] && (taken[bucket] ? almost_full[bucket] : full[bucket]);
      if (retiring[bucket]) begin
        almost_full_next[bucket] = taken[bucket] ? almost_full[bucket] : full[bucket];
      end else if (taken[bucket]) begin
        almost_full_next[bucket] = next_sequence[bucket] + SEQUENCE_BITS'(2) == retired_sequence[bucket];
      end else begin
        almost_full_next[bucket] = almost_full[bucket];
      end
    end
  end

  assign incoming_blocked = full_next[incoming_bucket];
  assign head_blocked_next = full_next[head_bucket];

  // After a reset every bucket starts at sequence 0, with 63 as its last retired sequence.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_sequence <= '0;
      retired_sequence <= {BUCKETS{SEQUENCE_BITS'(BUCKETS - 1)}};
      full <= '0;
      almost_full <= '0;
    end else begin
      if (pop) begin
        next_sequence[head_bucket] <= sequence_number + SEQUENCE_BITS'(1);
      end
      retired_sequence <= retired_next;
      full <= full_next;
      almost_full <= almost_full_next;
    end
  end

`ifndef SYNTHESIS
  // every report retires the oldest outstanding request of its bucket, and the flags agree
  // with the sequences
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        assert (full[bucket] == (next_sequence[bucket] == retired_sequence[bucket])
                && almost_full[bucket] == (next_sequence[bucket] + SEQUENCE_BITS'(1) == retired_sequence[bucket]))
          else $error("bucket %0d flags disagree with its sequences", bucket);
      end
      for (int slot = 0; slot < CHANNELS; slot++) begin
        if (retire_valid[slot]) begin
          assert (retire_sequence[slot] == retired_sequence[retire_bucket[slot]] + SEQUENCE_BITS'(1)
                  && next_sequence[retire_bucket[slot]] != retire_sequence[slot])
            else $error("report of bucket %0d sequence %0d out of order", retire_bucket[slot], retire_sequence[slot]);
        end
      end
    end
  end
`endif

endmodule
