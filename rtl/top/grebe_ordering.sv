// Bucket sequence numbers and outstanding limit for one direction.
// Each of the 64 buckets keeps its next sequence number and the sequence of its last retired
// request, which the top learns when it registers a last-column report. The bucket holds
// next - retired - 1 requests (mod 64), so it is full with 63 when the two are equal. A
// request leaving the intake register takes its bucket's next sequence unless the bucket is
// full, and the intake is told whether a request it takes now could be held back.
module grebe_ordering
  import grebe_pkg::*;
#(
  localparam int BUCKETS = 1 << BUCKET_BITS
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // request in the intake register, its bucket also as a one-hot select
  input  logic [BUCKET_BITS-1:0]                 head_bucket,
  input  logic [BUCKETS-1:0]                     head_select,
  output logic                                   blocked,
  output logic [SEQUENCE_BITS-1:0]               sequence_number,
  input  logic                                   pop,

  // for the registered ready signal
  output logic                                   bucket_full_or_filling,
  output logic                                   head_retiring,

  // last-column reports of this direction, as the top registers them
  input  logic [CHANNELS-1:0]                    retire_valid,
  input  logic [CHANNELS-1:0][BUCKET_BITS-1:0]   retire_bucket,
  input  logic [CHANNELS-1:0][SEQUENCE_BITS-1:0] retire_sequence
);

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
  assign blocked = |(full & head_select);

  always_comb begin
    sequence_number = '0;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      sequence_number |= head_select[bucket] ? next_sequence[bucket] : '0;
    end
  end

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
      taken[bucket] = pop && head_select[bucket];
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

  // Some bucket is full, or the request leaving now fills its bucket. Retirements are left
  // out to keep the completion capture off this path, so the flag may stay set for one
  // cycle after a full bucket has retired a request.
  assign bucket_full_or_filling = |full || (pop && |(almost_full & head_select));

  // A request of the waiting request's bucket retires, so it can leave in the next cycle.
  always_comb begin
    head_retiring = 1'b0;
    for (int slot = 0; slot < CHANNELS; slot++) begin
      head_retiring |= retire_valid[slot] && retire_bucket[slot] == head_bucket;
    end
  end

  // After a reset every bucket starts at sequence 0, with 63 as its last retired sequence.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_sequence <= '0;
      retired_sequence <= {BUCKETS{SEQUENCE_BITS'(BUCKETS - 1)}};
      full <= '0;
      almost_full <= '0;
    end else begin
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        if (taken[bucket]) begin
          next_sequence[bucket] <= next_sequence[bucket] + SEQUENCE_BITS'(1);
        end
      end
      retired_sequence <= retired_next;
      full <= full_next;
      almost_full <= almost_full_next;
    end
  end

`ifndef SYNTHESIS
  // Checks start once a reset has been held for eight cycles, because a simulation from a
  // random state starts with the reset released and the tables unrelated, and the random
  // stages of the reset pipeline can read as a reset of up to four cycles.
  logic [3:0] reset_cycles;
  logic reset_seen;
  initial reset_cycles = 4'd0;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (!rst_n && reset_cycles == 4'd7) reset_seen <= 1'b1;
    // A scan shift scrambles every register of the block, so the checks wait for the next reset.
    if (scan_en) reset_seen <= 1'b0;
  end

  // every report retires the oldest outstanding request of its bucket, and the flags agree
  // with the sequences
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if (pop) begin
        assert ($onehot(head_select))
          else $error("bucket select of the leaving request is not one-hot");
      end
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
