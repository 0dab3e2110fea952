// Stream table: two-way set-associative over 64 KB regions, 128 sets, one way in each
// register file. A looked-up read request reads both ways, the read data is registered, the
// tags are compared in the next cycle and the updated entry is written back in the cycle after.
// The three lookups behind an update read the register files before that write lands, so
// each of them takes the update by forwarding. A hit whose confidence reaches the threshold
// proposes the line PREFETCH.depth strides ahead, and the per-bank-group count lets at most
// PREFETCH.depth candidates into a bank group until the stream's demand returns to it.
module grebe_stream_table
  import grebe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic [2:0]           confidence_threshold,
  input  logic [2:0]           depth,

  // read request leaving the intake
  input  logic                 lookup_valid,
  input  logic [LINE_BITS-1:0] lookup_line,
  output logic                 sweep_active,

  // register file ports, one way in each
  output logic                 way_read_enable,
  output logic [6:0]           way_read_address,
  input  logic [63:0]          way0_read_data,
  input  logic [63:0]          way1_read_data,
  output logic                 way0_write_enable,
  output logic                 way1_write_enable,
  output logic [6:0]           way_write_address,
  output logic [63:0]          way_write_data,

  // prefetch candidate
  output logic                 candidate_valid,
  output logic [LINE_BITS-1:0] candidate_line
);

  typedef struct packed {
    logic            valid;
    logic [9:0]      tag;
    logic [8:0]      last;
    logic [5:0]      stride;
    logic [2:0]      confidence;
    logic [3:0][2:0] pushed;
    logic [22:0]     unused;
  } entry_t;

  // sweep after reset
  logic [6:0] sweep_set;

  // pipeline
  logic                 start;
  logic                 read_valid;
  logic [LINE_BITS-1:0] read_line;
  logic [6:0]           read_set;
  logic                 compare_valid;
  logic [LINE_BITS-1:0] compare_line;
  logic [6:0]           compare_set;
  logic                 compare_after_previous;
  logic [15:0][1:0]     compare_candidate_group;
  logic [9:0]           compare_delta0;
  logic [9:0]           compare_delta1;
  logic [9:0]           compare_delta_previous;
  entry_t               compare_way0;
  entry_t               compare_way1;
  logic                 update_valid;
  logic [6:0]           update_set;
  logic                 update_way;
  entry_t               update_entry;
  logic                 update_push;
  logic [LINE_BITS-1:0] update_line;
  logic                 history_valid;
  logic [6:0]           history_set;
  logic                 history_way;
  entry_t               history_entry;

  // The register files power up unknown, so both ways are cleared after every core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 7'd1;
      if (sweep_set == 7'd127) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // read both ways
  assign start = lookup_valid && enable && !sweep_active;
  assign way_read_enable = start;
  assign way_read_address = lookup_line[15:9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= start;
    end
    if (start) begin
      read_line <= lookup_line;
    end
  end

  // A pushed candidate is line + depth * delta, so its bank group needs only the low four
  // bits of the delta. It is worked out here for each of their 16 values.
  logic [15:0][1:0] candidate_group;
  logic [3:0]       candidate_low;

  always_comb begin
    for (int low = 0; low < 16; low++) begin
      candidate_low = read_line[3:0] + 4'(depth * 4'(low));
      candidate_group[low] = candidate_low[3:2];
    end
  end

  // Each way's entry as the lookup will see it, and the line delta against it. The delta
  // is formed here so that the compare cycle starts from it. An updated entry's last line is
  // always its own request's line, so the delta against the update right ahead is known early.
  entry_t     read_way0;
  entry_t     read_way1;
  logic [8:0] read_offset;

  assign read_set = read_line[15:9];
  assign read_offset = read_line[8:0];

  always_comb begin
    if (update_valid && update_set == read_set && !update_way) begin
      read_way0 = update_entry;
    end else if (history_valid && history_set == read_set && !history_way) begin
      read_way0 = history_entry;
    end else begin
      read_way0 = way0_read_data;
    end
    if (update_valid && update_set == read_set && update_way) begin
      read_way1 = update_entry;
    end else if (history_valid && history_set == read_set && history_way) begin
      read_way1 = history_entry;
    end else begin
      read_way1 = way1_read_data;
    end
  end

  // Register the read data. The two updates ahead of this lookup that are not yet in the
  // register files replace the way they wrote, and the one right ahead follows next cycle.
  // The subtract behind the read data is the only logic there besides the forwarding select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_after_previous <= 1'b0;
    end else begin
      compare_valid <= read_valid;
      compare_after_previous <= read_valid && compare_valid && read_set == compare_set;
    end
    if (read_valid) begin
      compare_line <= read_line;
      compare_candidate_group <= candidate_group;
      compare_way0 <= read_way0;
      compare_way1 <= read_way1;
      compare_delta0 <= {1'b0, read_offset} - {1'b0, read_way0.last};
      compare_delta1 <= {1'b0, read_offset} - {1'b0, read_way1.last};
      compare_delta_previous <= {1'b0, read_offset} - {1'b0, compare_line[8:0]};
    end
  end

  // compare
  typedef struct packed {
    logic   hit;
    logic   push;
    entry_t updated;
  } outcome_t;

  // Judge one stored entry as if it held the request's stream. The compare stage judges
  // both ways and the forwarded update side by side and selects afterwards.
  function automatic outcome_t judge(
    input entry_t           stored,
    input logic [9:0]       delta,
    input logic [9:0]       tag,
    input logic [8:0]       offset,
    input logic [15:0][1:0] group_by_delta,
    input logic [2:0]       threshold,
    input logic [2:0]       distance
  );
    outcome_t        outcome;
    logic            same_line;
    logic            same_stride;
    logic            stride_fits;
    logic [2:0]      confidence_raised;
    logic [1:0]      pushed_group;
    logic [1:0]      demand_group;
    logic [3:0][2:0] pushed_kept;
    logic            room_kept;
    logic            push_same;
    logic            push_new;

    same_line = delta == 10'd0;
    same_stride = !same_line && delta == {{4{stored.stride[5]}}, stored.stride};
    stride_fits = delta[9:5] == 5'b00000 || delta[9:5] == 5'b11111;
    confidence_raised = (stored.confidence == 3'd7) ? 3'd7 : stored.confidence + 3'd1;
    pushed_group = group_by_delta[delta[3:0]];
    demand_group = offset[3:2];

    // the demand line clears its own group's count, a new stride clears them all
    pushed_kept = stored.pushed;
    pushed_kept[demand_group] = 3'd0;
    room_kept = (pushed_group == demand_group) || stored.pushed[pushed_group] < distance;

    // pushes with the stride kept, and with a new stride at a threshold of 0
    push_same = confidence_raised >= threshold && room_kept && distance != 3'd0;
    push_new = threshold == 3'd0 && stride_fits && distance != 3'd0;

    outcome.hit = stored.valid && stored.tag == tag;
    outcome.push = outcome.hit && !same_line && (same_stride ? push_same : push_new);
    outcome.updated = stored;
    if (same_stride) begin
      outcome.updated.last = offset;
      outcome.updated.confidence = confidence_raised;
      outcome.updated.pushed = pushed_kept;
      if (push_same) begin
        outcome.updated.pushed[pushed_group] = pushed_kept[pushed_group] + 3'd1;
      end
    end else if (!same_line) begin
      outcome.updated.last = offset;
      outcome.updated.stride = stride_fits ? delta[5:0] : 6'd0;
      outcome.updated.confidence = 3'd0;
      outcome.updated.pushed = '0;
      if (push_new) begin
        outcome.updated.pushed[pushed_group] = 3'd1;
      end
    end
    return outcome;
  endfunction

  logic [9:0] compare_tag;
  logic [8:0] compare_offset;
  logic       forward0;
  logic       forward1;
  logic       way0_valid;
  logic       way1_valid;
  logic [2:0] way0_confidence;
  logic [2:0] way1_confidence;
  outcome_t   judged_update;
  outcome_t   judged_way0;
  outcome_t   judged_way1;
  outcome_t   outcome0;
  outcome_t   outcome1;
  logic       hit;
  logic       way;
  logic       push;
  entry_t     updated;

  assign compare_set = compare_line[15:9];
  assign compare_tag = compare_line[25:16];
  assign compare_offset = compare_line[8:0];

  assign judged_update = judge(update_entry, compare_delta_previous, compare_tag, compare_offset, compare_candidate_group, confidence_threshold, depth);
  assign judged_way0 = judge(compare_way0, compare_delta0, compare_tag, compare_offset, compare_candidate_group, confidence_threshold, depth);
  assign judged_way1 = judge(compare_way1, compare_delta1, compare_tag, compare_offset, compare_candidate_group, confidence_threshold, depth);

  // the update right ahead replaces the way it wrote
  assign forward0 = compare_after_previous && !update_way;
  assign forward1 = compare_after_previous && update_way;
  assign way0_valid = forward0 ? update_entry.valid : compare_way0.valid;
  assign way1_valid = forward1 ? update_entry.valid : compare_way1.valid;
  assign way0_confidence = forward0 ? update_entry.confidence : compare_way0.confidence;
  assign way1_confidence = forward1 ? update_entry.confidence : compare_way1.confidence;
  assign outcome0 = forward0 ? judged_update : judged_way0;
  assign outcome1 = forward1 ? judged_update : judged_way1;
  assign hit = outcome0.hit || outcome1.hit;

  // a miss fills an invalid way, way 0 first, else the way of lower confidence, way 0 on a tie
  always_comb begin
    if (hit) begin
      way = outcome1.hit;
    end else if (!way0_valid) begin
      way = 1'b0;
    end else if (!way1_valid) begin
      way = 1'b1;
    end else begin
      way = way1_confidence < way0_confidence;
    end
  end

  assign push = outcome1.hit ? outcome1.push : outcome0.push;

  always_comb begin
    if (outcome1.hit) begin
      updated = outcome1.updated;
    end else if (outcome0.hit) begin
      updated = outcome0.updated;
    end else begin
      updated = '0;
      updated.valid = 1'b1;
      updated.tag = compare_tag;
      updated.last = compare_offset;
    end
  end

  // update, and the one behind it, kept for forwarding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_push <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      update_valid <= compare_valid;
      update_push <= compare_valid && push;
      history_valid <= update_valid;
    end
    if (compare_valid) begin
      update_set <= compare_set;
      update_way <= way;
      update_entry <= updated;
      update_line <= compare_line;
    end
    if (update_valid) begin
      history_set <= update_set;
      history_way <= update_way;
      history_entry <= update_entry;
    end
  end

  // write back, or clear during the sweep
  assign way0_write_enable = sweep_active || (update_valid && !update_way);
  assign way1_write_enable = sweep_active || (update_valid && update_way);
  assign way_write_address = sweep_active ? sweep_set : update_set;
  assign way_write_data = sweep_active ? 64'd0 : update_entry;

  // candidate line
  logic signed [9:0] distance;

  assign distance = $signed({1'b0, depth}) * $signed({{4{update_entry.stride[5]}}, update_entry.stride});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= update_push;
    end
    if (update_push) begin
      candidate_line <= update_line + {{(LINE_BITS - 10){distance[9]}}, distance};
    end
  end

endmodule
