// Dispatch to one channel partition: a read queue and a write queue after the address map,
// credit counters for each request kind, and the dispatch register next to the partition.
// A demand request for an idle channel passes its empty queue and reaches the dispatch
// register in the cycle after its handshake. Reads and writes take turns when both can go,
// and a prefetch goes only when no demand request can. The top decides the prefetch grant
// from this unit's registered state, so that the prefetch queue's pop stays next to it.
module grebe_dispatch
  import grebe_pkg::*;
#(
  parameter int REQUEST_BITS = 1 + CHANNEL_LINE_BITS + ID_BITS + BUCKET_BITS + SEQUENCE_BITS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // demand requests accepted in this cycle: {map, line, id, bucket, sequence}
  input  logic                         read_valid,
  input  logic [REQUEST_BITS-1:0]      read_request,
  input  logic                         write_valid,
  input  logic [REQUEST_BITS-1:0]      write_request,
  output logic                         read_room,
  output logic                         write_room,

  // Prefetch candidate. Open means that a prefetch can go unless a demand request arrives
  // that has a credit, and the credit flags tell the top which arrivals have one.
  output logic                         prefetch_open,
  output logic                         read_credit_left,
  output logic                         write_credit_left,
  input  logic                         prefetch_grant,
  input  logic [CHANNEL_LINE_BITS-1:0] prefetch_line,
  input  logic                         prefetch_map,

  // credits returned by the partition
  input  logic                         credit_read,
  input  logic                         credit_write,
  input  logic                         credit_prefetch,

  // partition request port
  output logic                         req_valid,
  output logic [1:0]                   req_kind,
  output logic                         req_map,
  output logic [1:0]                   req_bank_group,
  output logic [1:0]                   req_bank,
  output logic [ROW_BITS-1:0]          req_row,
  output logic [COLUMN_BITS-1:0]       req_column,
  output logic [HIGH_BITS-1:0]         req_high,
  output logic [ID_BITS-1:0]           req_id,
  output logic [BUCKET_BITS-1:0]       req_bucket,
  output logic [SEQUENCE_BITS-1:0]     req_sequence
);

  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // Ready is registered, so after the room check up to three requests can still reach one
  // queue: the one leaving the intake now, the one taken in this cycle and the one taken next.
  localparam int ROOM_LIMIT = QUEUE_DEPTH - 3;

  logic                         read_empty;
  logic [REQUEST_BITS-1:0]      read_head;
  logic [COUNT_BITS-1:0]        read_count;
  logic                         write_empty;
  logic [REQUEST_BITS-1:0]      write_head;
  logic [COUNT_BITS-1:0]        write_count;
  logic                         read_candidate_valid;
  logic [REQUEST_BITS-1:0]      read_candidate;
  logic                         write_candidate_valid;
  logic [REQUEST_BITS-1:0]      write_candidate;
  logic [7:0]                   read_credits;
  logic [7:0]                   write_credits;
  logic [4:0]                   prefetch_credits;
  logic                         read_ready;
  logic                         write_ready;
  logic                         grant_read;
  logic                         grant_write;
  logic                         grant_prefetch;
  logic                         last_write;
  logic [REQUEST_BITS-1:0]      selected;
  logic [1:0]                   selected_kind;
  logic                         selected_map;
  logic [CHANNEL_LINE_BITS-1:0] selected_line;
  logic [ID_BITS-1:0]           selected_id;
  logic [BUCKET_BITS-1:0]       selected_bucket;
  logic [SEQUENCE_BITS-1:0]     selected_sequence;
  logic [1:0]                   mapped_bank_group;
  logic [1:0]                   mapped_bank;
  logic [ROW_BITS-1:0]          mapped_row;
  logic [COLUMN_BITS-1:0]       mapped_column;
  logic [HIGH_BITS-1:0]         mapped_high;

  // request queues
  grebe_dispatch_queue #(
    .WIDTH(REQUEST_BITS),
    .DEPTH(QUEUE_DEPTH)
  ) u_read_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(read_valid && !(read_empty && grant_read)),
    .push_data(read_request),
    .pop(grant_read && !read_empty),
    .empty(read_empty),
    .head(read_head),
    .count(read_count)
  );

  grebe_dispatch_queue #(
    .WIDTH(REQUEST_BITS),
    .DEPTH(QUEUE_DEPTH)
  ) u_write_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(write_valid && !(write_empty && grant_write)),
    .push_data(write_request),
    .pop(grant_write && !write_empty),
    .empty(write_empty),
    .head(write_head),
    .count(write_count)
  );

  assign read_room = read_count <= COUNT_BITS'(ROOM_LIMIT);
  assign write_room = write_count <= COUNT_BITS'(ROOM_LIMIT);

  // an empty queue is passed by the request arriving in this cycle
  assign read_candidate_valid = !read_empty || read_valid;
  assign read_candidate = read_empty ? read_request : read_head;
  assign write_candidate_valid = !write_empty || write_valid;
  assign write_candidate = write_empty ? write_request : write_head;

  // arbiter
  assign read_credit_left = read_credits != 8'd0;
  assign write_credit_left = write_credits != 8'd0;
  assign read_ready = read_candidate_valid && read_credit_left;
  assign write_ready = write_candidate_valid && write_credit_left;
  assign grant_read = read_ready && (!write_ready || last_write);
  assign grant_write = write_ready && (!read_ready || !last_write);

  // prefetch, granted by the top only when no demand request can go
  assign prefetch_open = prefetch_credits != 5'd0 && !(!read_empty && read_credit_left)
                       && !(!write_empty && write_credit_left);
  assign grant_prefetch = prefetch_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
    end else if (grant_read || grant_write) begin
      last_write <= grant_write;
    end
  end

  // Credits. The returned credit is added ahead of the grant, which arrives late and only
  // chooses between two counts.
  logic [7:0] read_credits_kept;
  logic [7:0] write_credits_kept;
  logic [4:0] prefetch_credits_kept;
  logic [7:0] read_credits_spent;
  logic [7:0] write_credits_spent;
  logic [4:0] prefetch_credits_spent;

  assign read_credits_kept = credit_read ? read_credits + 8'd1 : read_credits;
  assign read_credits_spent = credit_read ? read_credits : read_credits - 8'd1;
  assign write_credits_kept = credit_write ? write_credits + 8'd1 : write_credits;
  assign write_credits_spent = credit_write ? write_credits : write_credits - 8'd1;
  assign prefetch_credits_kept = credit_prefetch ? prefetch_credits + 5'd1 : prefetch_credits;
  assign prefetch_credits_spent = credit_prefetch ? prefetch_credits : prefetch_credits - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_credits <= 8'(READ_CREDITS);
      write_credits <= 8'(WRITE_CREDITS);
      prefetch_credits <= 5'(PREFETCH_CREDITS);
    end else begin
      read_credits <= grant_read ? read_credits_spent : read_credits_kept;
      write_credits <= grant_write ? write_credits_spent : write_credits_kept;
      prefetch_credits <= grant_prefetch ? prefetch_credits_spent : prefetch_credits_kept;
    end
  end

  // selected request and its address fields
  always_comb begin
    if (grant_read) begin
      selected = read_candidate;
      selected_kind = KIND_READ;
    end else if (grant_write) begin
      selected = write_candidate;
      selected_kind = KIND_WRITE;
    end else begin
      selected = {prefetch_map, prefetch_line, {(ID_BITS + BUCKET_BITS + SEQUENCE_BITS){1'b0}}};
      selected_kind = KIND_PREFETCH;
    end
  end

  assign {selected_map, selected_line, selected_id, selected_bucket, selected_sequence} = selected;

  grebe_address_map u_address_map (
    .line(selected_line),
    .map_select(selected_map),
    .bank_group(mapped_bank_group),
    .bank(mapped_bank),
    .row(mapped_row),
    .column(mapped_column),
    .high(mapped_high)
  );

  // dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_kind <= KIND_READ;
      req_map <= 1'b0;
      req_bank_group <= '0;
      req_bank <= '0;
      req_row <= '0;
      req_column <= '0;
      req_high <= '0;
      req_id <= '0;
      req_bucket <= '0;
      req_sequence <= '0;
    end else begin
      req_valid <= grant_read || grant_write || grant_prefetch;
      if (grant_read || grant_write || grant_prefetch) begin
        req_kind <= selected_kind;
        req_map <= selected_map;
        req_bank_group <= mapped_bank_group;
        req_bank <= mapped_bank;
        req_row <= mapped_row;
        req_column <= mapped_column;
        req_high <= mapped_high;
        req_id <= selected_id;
        req_bucket <= selected_bucket;
        req_sequence <= selected_sequence;
      end
    end
  end

`ifndef SYNTHESIS
  // Checks start once a reset has been held for eight cycles, because a simulation from a
  // random state starts with the reset released, and the random stages of the reset
  // pipeline can read as a reset of up to four cycles.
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && prefetch_grant) begin
      assert (prefetch_credits != 5'd0 && !read_ready && !write_ready)
        else $error("prefetch granted while a demand request can go or no credit is left");
    end
  end
`endif

endmodule
