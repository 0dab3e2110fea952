// Stream table: two-way set-associative over 64 KB regions, 128 sets, one way in each
// register file. A looked-up read request reads both ways in the intake cycle, then takes the
// read data, judges both ways, chooses one and writes it back in four further cycles, and the
// four lookups behind an update take that update by forwarding. A hit whose confidence
// reaches the threshold proposes the line PREFETCH.depth strides ahead, and the per-bank-group
// count lets at most PREFETCH.depth candidates into a bank group until the stream's demand
// returns to it.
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

  // what the line delta alone tells
  typedef struct packed {
    logic       same_line;
    logic       fits;
    logic [5:0] stride;
    logic [1:0] pushed_group;
  } delta_t;

  // what the delta and the stored entry tell together
  typedef struct packed {
    logic hit;
    logic same_stride;
    logic push_same;
    logic push_new;
  } verdict_t;

  typedef struct packed {
    logic   hit;
    logic   push;
    entry_t updated;
  } outcome_t;

  // A pushed candidate is line + depth * delta, so its bank group needs only the low four
  // bits of the delta. The caller works it out for each of their 16 values.
  function automatic delta_t judge_delta(input logic [9:0] delta, input logic [15:0][1:0] group_by_delta);
    delta_t judged;
    judged.same_line = delta == 10'd0;
    judged.fits = delta[9:5] == 5'b00000 || delta[9:5] == 5'b11111;
    judged.stride = delta[5:0];
    judged.pushed_group = group_by_delta[delta[3:0]];
    return judged;
  endfunction

  // Judge one stored entry, given by the fields that matter here, as if it held the
  // request's stream. The demand group is the request's line[3:2].
  function automatic verdict_t judge_entry(
    input logic            stored_valid,
    input logic [9:0]      stored_tag,
    input logic [5:0]      stored_stride,
    input logic [2:0]      stored_confidence,
    input logic [3:0][2:0] stored_pushed,
    input delta_t          delta,
    input logic [9:0]      tag,
    input logic [1:0]      demand_group,
    input logic [2:0]      threshold,
    input logic [2:0]      distance
  );
    verdict_t   verdict;
    logic [2:0] confidence_raised;
    logic       room_kept;
    confidence_raised = (stored_confidence == 3'd7) ? 3'd7 : stored_confidence + 3'd1;
    room_kept = delta.pushed_group == demand_group || stored_pushed[delta.pushed_group] < distance;
    verdict.hit = stored_valid && stored_tag == tag;
    verdict.same_stride = !delta.same_line && delta.fits && delta.stride == stored_stride;
    verdict.push_same = confidence_raised >= threshold && room_kept && distance != 3'd0;
    verdict.push_new = threshold == 3'd0 && delta.fits && distance != 3'd0;
    return verdict;
  endfunction

  // Distance in lines from a demand line to its candidate
  function automatic logic signed [9:0] stride_distance(input logic [2:0] lines, input logic [5:0] stride);
    return $signed({1'b0, lines}) * $signed({{4{stride[5]}}, stride});
  endfunction

  // The entry as the request leaves it. The demand line clears its own group's count, and a
  // new stride clears them all.
  function automatic outcome_t update(
    input entry_t     stored,
    input delta_t     delta,
    input verdict_t   verdict,
    input logic [8:0] offset
  );
    outcome_t        outcome;
    logic [3:0][2:0] pushed_kept;
    pushed_kept = stored.pushed;
    pushed_kept[offset[3:2]] = 3'd0;
    outcome.hit = verdict.hit;
    outcome.push = verdict.hit && !delta.same_line
                 && (verdict.same_stride ? verdict.push_same : verdict.push_new);
    outcome.updated = stored;
    if (verdict.same_stride) begin
      outcome.updated.last = offset;
      outcome.updated.confidence = (stored.confidence == 3'd7) ? 3'd7 : stored.confidence + 3'd1;
      outcome.updated.pushed = pushed_kept;
      if (verdict.push_same) begin
        outcome.updated.pushed[delta.pushed_group] = pushed_kept[delta.pushed_group] + 3'd1;
      end
    end else if (!delta.same_line) begin
      outcome.updated.last = offset;
      outcome.updated.stride = delta.fits ? delta.stride : 6'd0;
      outcome.updated.confidence = 3'd0;
      outcome.updated.pushed = '0;
      if (verdict.push_new) begin
        outcome.updated.pushed[delta.pushed_group] = 3'd1;
      end
    end
    return outcome;
  endfunction

  // sweep after reset
  logic [6:0] sweep_set;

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

  // Pipeline registers. A request is read from the register files in the intake cycle, then
  // passes the read, judge, choose and update stages, and stays one more cycle in the
  // history stage. The way that an update writes is known only late in its choose stage, so
  // each forwarding select below is registered from the set match and that way.
  logic                 read_valid;
  logic [LINE_BITS-1:0] read_line;
  logic [1:0]           read_from_update;
  logic [1:0]           read_from_history;
  logic [9:0]           read_delta_update;
  logic [9:0]           read_delta_history;
  logic                 judge_valid;
  logic [LINE_BITS-1:0] judge_line;
  logic [15:0][1:0]     judge_candidate_group;
  logic [1:0]           judge_from_update;
  logic                 judge_after_previous;
  delta_t               judge_delta_update;
  delta_t               judge_delta_previous;
  entry_t               judge_way0;
  entry_t               judge_way1;
  logic [9:0]           judge_delta0;
  logic [9:0]           judge_delta1;
  logic                 choose_valid;
  logic [LINE_BITS-1:0] choose_line;
  logic [1:0]           choose_from_update;
  delta_t               choose_delta_previous;
  entry_t               choose_way0;
  entry_t               choose_way1;
  delta_t               choose_delta0;
  delta_t               choose_delta1;
  verdict_t             choose_verdict0;
  verdict_t             choose_verdict1;
  logic signed [9:0]    choose_distance_previous;
  logic signed [9:0]    choose_distance0;
  logic signed [9:0]    choose_distance1;
  logic                 update_valid;
  logic [6:0]           update_set;
  logic                 update_way;
  entry_t               update_entry;
  entry_t               update_copy;
  logic                 update_push;
  logic [LINE_BITS-1:0] update_line;
  logic [LINE_BITS-11:0] update_upper_next;
  logic [LINE_BITS-11:0] update_upper_previous;
  logic [9:0]           update_distance;
  entry_t               history_entry;

  // the way that the choose stage picks for its update
  logic way;

  // Read both ways. The updates three and four cycles ahead will stand in the update and
  // history registers when the read data arrives. An updated entry's last line is always
  // its own request's line, so the deltas against them are formed here from the lines.
  logic       start;
  logic [6:0] lookup_set;
  logic [8:0] lookup_offset;
  logic [6:0] choose_set;
  logic       lookup_after_choose;
  logic       lookup_after_update;

  assign start = lookup_valid && enable && !sweep_active;
  assign lookup_set = lookup_line[15:9];
  assign lookup_offset = lookup_line[8:0];
  assign choose_set = choose_line[15:9];
  assign way_read_enable = start;
  assign way_read_address = lookup_set;
  assign lookup_after_choose = choose_valid && choose_set == lookup_set;
  assign lookup_after_update = update_valid && update_set == lookup_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= start;
    end
    if (start) begin
      read_line <= lookup_line;
      read_from_update <= {lookup_after_choose && way, lookup_after_choose && !way};
      read_from_history <= {lookup_after_update && update_way, lookup_after_update && !update_way};
      read_delta_update <= {1'b0, lookup_offset} - {1'b0, choose_line[8:0]};
      read_delta_history <= {1'b0, lookup_offset} - {1'b0, update_line[8:0]};
    end
  end

  // read stage
  // The updates three and four cycles ahead replace the way they wrote, so only a select
  // follows the register file's delta.
  logic [6:0]       read_set;
  logic [8:0]       read_offset;
  logic [15:0][1:0] candidate_group;
  logic [3:0]       candidate_low;
  entry_t           read_way0;
  entry_t           read_way1;
  logic [9:0]       read_delta0;
  logic [9:0]       read_delta1;
  logic             read_after_choose;

  assign read_set = read_line[15:9];
  assign read_offset = read_line[8:0];

  // A pushed candidate is line + depth * delta, so its bank group needs only the low four
  // bits of the delta. It is worked out here for each of their 16 values.
  always_comb begin
    for (int low = 0; low < 16; low++) begin
      candidate_low = read_line[3:0] + 4'(depth * 4'(low));
      candidate_group[low] = candidate_low[3:2];
    end
  end

  always_comb begin
    if (read_from_update[0]) begin
      read_way0 = update_copy;
      read_delta0 = read_delta_update;
    end else if (read_from_history[0]) begin
      read_way0 = history_entry;
      read_delta0 = read_delta_history;
    end else begin
      read_way0 = way0_read_data;
      read_delta0 = {1'b0, read_offset} - {1'b0, read_way0.last};
    end
    if (read_from_update[1]) begin
      read_way1 = update_copy;
      read_delta1 = read_delta_update;
    end else if (read_from_history[1]) begin
      read_way1 = history_entry;
      read_delta1 = read_delta_history;
    end else begin
      read_way1 = way1_read_data;
      read_delta1 = {1'b0, read_offset} - {1'b0, read_way1.last};
    end
  end

  // The update two cycles ahead is matched for the judge stage and the one right ahead for
  // the choose stage. Their deltas need no register file, so they are judged here already.
  assign read_after_choose = choose_valid && choose_set == read_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judge_valid <= 1'b0;
    end else begin
      judge_valid <= read_valid;
    end
    if (read_valid) begin
      judge_line <= read_line;
      judge_candidate_group <= candidate_group;
      judge_from_update <= {read_after_choose && way, read_after_choose && !way};
      judge_after_previous <= judge_valid && judge_line[15:9] == read_set;
      judge_delta_update <= judge_delta({1'b0, read_offset} - {1'b0, choose_line[8:0]}, candidate_group);
      judge_delta_previous <= judge_delta({1'b0, read_offset} - {1'b0, judge_line[8:0]}, candidate_group);
      judge_way0 <= read_way0;
      judge_way1 <= read_way1;
      judge_delta0 <= read_delta0;
      judge_delta1 <= read_delta1;
    end
  end

  // judge stage
  // The update two cycles ahead replaces the way it wrote. The stored ways and the forwarded
  // update are judged side by side, and the forwarding only selects among the verdicts, so
  // that no select lies ahead of the judgement.
  logic [9:0] judge_tag;
  logic [1:0] judge_group;
  delta_t     stored_delta0;
  delta_t     stored_delta1;
  verdict_t   stored_verdict0;
  verdict_t   stored_verdict1;
  verdict_t   forward_verdict;

  assign judge_tag = judge_line[25:16];
  assign judge_group = judge_line[3:2];
  assign stored_delta0 = judge_delta(judge_delta0, judge_candidate_group);
  assign stored_delta1 = judge_delta(judge_delta1, judge_candidate_group);
  assign stored_verdict0 = judge_entry(judge_way0.valid, judge_way0.tag, judge_way0.stride,
                                       judge_way0.confidence, judge_way0.pushed, stored_delta0,
                                       judge_tag, judge_group, confidence_threshold, depth);
  assign stored_verdict1 = judge_entry(judge_way1.valid, judge_way1.tag, judge_way1.stride,
                                       judge_way1.confidence, judge_way1.pushed, stored_delta1,
                                       judge_tag, judge_group, confidence_threshold, depth);
  assign forward_verdict = judge_entry(update_copy.valid, update_copy.tag, update_copy.stride,
                                       update_copy.confidence, update_copy.pushed, judge_delta_update,
                                       judge_tag, judge_group, confidence_threshold, depth);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choose_valid <= 1'b0;
      choose_from_update <= '0;
    end else begin
      choose_valid <= judge_valid;
      choose_from_update <= {judge_valid && judge_after_previous && way,
                             judge_valid && judge_after_previous && !way};
    end
    if (judge_valid) begin
      choose_line <= judge_line;
      choose_delta_previous <= judge_delta_previous;
      choose_way0 <= judge_from_update[0] ? update_copy : judge_way0;
      choose_way1 <= judge_from_update[1] ? update_copy : judge_way1;
      choose_delta0 <= judge_from_update[0] ? judge_delta_update : stored_delta0;
      choose_delta1 <= judge_from_update[1] ? judge_delta_update : stored_delta1;
      choose_verdict0 <= judge_from_update[0] ? forward_verdict : stored_verdict0;
      choose_verdict1 <= judge_from_update[1] ? forward_verdict : stored_verdict1;
      choose_distance_previous <= stride_distance(depth, judge_delta_previous.stride);
      choose_distance0 <= stride_distance(depth, judge_from_update[0] ? judge_delta_update.stride : judge_delta0[5:0]);
      choose_distance1 <= stride_distance(depth, judge_from_update[1] ? judge_delta_update.stride : judge_delta1[5:0]);
    end
  end

  // choose stage
  // The update right ahead replaces the way it wrote. Its entry is judged here from its
  // register, which closes the loop from one update to the next in a single cycle.
  logic [9:0] choose_tag;
  logic [8:0] choose_offset;
  verdict_t   verdict_update;
  outcome_t   judged_update;
  outcome_t   outcome0;
  outcome_t   outcome1;
  logic       way0_valid;
  logic       way1_valid;
  logic [2:0] way0_confidence;
  logic [2:0] way1_confidence;
  logic       hit;
  logic       push;
  entry_t     updated;

  assign choose_tag = choose_line[25:16];
  assign choose_offset = choose_line[8:0];
  assign verdict_update = judge_entry(update_entry.valid, update_entry.tag, update_entry.stride,
                                      update_entry.confidence, update_entry.pushed,
                                      choose_delta_previous, choose_tag, choose_offset[3:2],
                                      confidence_threshold, depth);
  assign judged_update = update(update_entry, choose_delta_previous, verdict_update, choose_offset);
  assign outcome0 = choose_from_update[0] ? judged_update
                  : update(choose_way0, choose_delta0, choose_verdict0, choose_offset);
  assign outcome1 = choose_from_update[1] ? judged_update
                  : update(choose_way1, choose_delta1, choose_verdict1, choose_offset);
  assign way0_valid = choose_from_update[0] ? update_entry.valid : choose_way0.valid;
  assign way1_valid = choose_from_update[1] ? update_entry.valid : choose_way1.valid;
  assign way0_confidence = choose_from_update[0] ? update_entry.confidence : choose_way0.confidence;
  assign way1_confidence = choose_from_update[1] ? update_entry.confidence : choose_way1.confidence;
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
      updated.tag = choose_tag;
      updated.last = choose_offset;
    end
  end

  // A push keeps or sets the stride to the line delta of its way, so the distance to the
  // candidate is depth * delta. The judge stage works it out for each delta, and the hit
  // only selects it here.
  logic signed [9:0] distance;

  always_comb begin
    if (outcome1.hit) begin
      distance = choose_from_update[1] ? choose_distance_previous : choose_distance1;
    end else begin
      distance = choose_from_update[0] ? choose_distance_previous : choose_distance0;
    end
  end

  // Update, and the one behind it, kept for forwarding. The loop of the choose stage reads
  // update_entry alone, and an equal copy serves the forwarding and the write-back, so
  // that the loop register drives few loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_push <= 1'b0;
    end else begin
      update_valid <= choose_valid;
      update_push <= choose_valid && push;
    end
    if (choose_valid) begin
      update_set <= choose_set;
      update_way <= way;
      update_entry <= updated;
      update_copy <= updated;
      update_line <= choose_line;
      update_upper_next <= choose_line[LINE_BITS-1:10] + 1'b1;
      update_upper_previous <= choose_line[LINE_BITS-1:10] - 1'b1;
      update_distance <= distance;
    end
    if (update_valid) begin
      history_entry <= update_copy;
    end
  end

  // write back, or clear during the sweep
  assign way0_write_enable = sweep_active || (update_valid && !update_way);
  assign way1_write_enable = sweep_active || (update_valid && update_way);
  assign way_write_address = sweep_active ? sweep_set : update_set;
  assign way_write_data = sweep_active ? 64'd0 : update_copy;

  // Candidate line. Adding the signed distance changes the line bits above the low ten by at
  // most one, so both neighbours of those bits are formed a cycle early and the carry of
  // the low sum only selects among them.
  logic [10:0]          candidate_low_sum;
  logic [LINE_BITS-11:0] candidate_upper;

  assign candidate_low_sum = {1'b0, update_line[9:0]} + {1'b0, update_distance};

  always_comb begin
    case ({update_distance[9], candidate_low_sum[10]})
      2'b01: candidate_upper = update_upper_next;
      2'b10: candidate_upper = update_upper_previous;
      default: candidate_upper = update_line[LINE_BITS-1:10];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= update_push;
    end
    if (update_push) begin
      candidate_line <= {candidate_upper, candidate_low_sum[9:0]};
    end
  end

endmodule
