// Partition input register, backlog bypass and window reservations.
// A read or write goes straight into the window only while its backlog is
// empty, no pop of its kind is in flight and the window has room for it;
// otherwise it is pushed into its backlog. A pop reserves its window entry
// when the register-file read starts and waits in the pop register until the
// window's insertion port is free. The request in the input register has the
// port first, and it is never of the kind of a pop in flight, so each kind
// still enters the window in order.
module grebe_channel_intake
  import grebe_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // requests from the top
  input  logic                     req_valid,
  input  logic [1:0]               req_kind,
  input  logic                     req_map,
  input  logic [1:0]               req_bank_group,
  input  logic [1:0]               req_bank,
  input  logic [ROW_BITS-1:0]      req_row,
  input  logic [COLUMN_BITS-1:0]   req_column,
  input  logic [HIGH_BITS-1:0]     req_high,
  input  logic [ID_BITS-1:0]       req_id,
  input  logic [BUCKET_BITS-1:0]   req_bucket,
  input  logic [SEQUENCE_BITS-1:0] req_sequence,

  // backlogs
  output logic                     read_push,
  output logic                     write_push,
  output logic [53:0]              push_data,
  output logic                     read_pop,
  output logic                     write_pop,
  input  logic [53:0]              read_pop_data,
  input  logic [53:0]              write_pop_data,
  input  logic [7:0]               read_backlog_count,
  input  logic [7:0]               write_backlog_count,

  // entries leaving the window
  input  logic                     leave_valid,
  input  logic                     leave_write,
  input  logic                     leave_prefetch,

  // time base for entry ages, one tick every 16 cycles
  output logic                     age_tick,

  // direction of the current batch
  input  logic                     write_mode,

  // window insertion port
  output logic                     insert,
  output logic                     insert_write,
  output logic                     insert_prefetch,
  output logic                     insert_map,
  output logic [1:0]               insert_bank_group,
  output logic [1:0]               insert_bank,
  output logic [ROW_BITS-1:0]      insert_row,
  output logic [COLUMN_BITS-1:0]   insert_column,
  output logic [HIGH_BITS-1:0]     insert_high,
  output logic [ID_BITS-1:0]       insert_id,
  output logic [BUCKET_BITS-1:0]   insert_bucket,
  output logic [SEQUENCE_BITS-1:0] insert_predecessor,

  output logic                     crd_read,
  output logic                     crd_write,
  output logic                     crd_prefetch,
  output logic                     prefetch_drop,
  output logic [7:0]               queued_writes,
  output logic                     empty
);

  localparam int COUNT_BITS = $clog2(WINDOW_ENTRIES + 1);
  localparam int SUM_BITS = COUNT_BITS + 2;
  localparam int KEEP_ENTRIES = 16;

  // input register
  logic        request_valid;
  logic [1:0]  request_kind;
  logic [53:0] request_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_kind <= req_kind;
    request_word <= {req_map, req_bank_group, req_bank, req_row, req_column, req_high, req_id,
                     req_bucket, req_sequence};
  end

  logic request_read;
  logic request_write;
  logic request_prefetch;

  assign request_read = request_valid && request_kind == KIND_READ;
  assign request_write = request_valid && request_kind == KIND_WRITE;
  assign request_prefetch = request_valid && request_kind == KIND_PREFETCH;

  // age time base
  logic [3:0] tick_divider;

  assign age_tick = tick_divider == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_divider <= '0;
    end else begin
      tick_divider <= tick_divider + 4'd1;
    end
  end

  // Window occupancy by kind, counting reserved entries. The room flags are
  // registered from the next counts, for no pop and for a pop of either kind
  // in the cycle, so the decisions below start from flops.
  logic [COUNT_BITS-1:0] read_entries;
  logic [COUNT_BITS-1:0] write_entries;
  logic [COUNT_BITS-1:0] prefetch_entries;
  logic [COUNT_BITS-1:0] read_entries_next;
  logic [COUNT_BITS-1:0] write_entries_next;
  logic [COUNT_BITS-1:0] prefetch_entries_next;

  function automatic logic has_room(input logic [COUNT_BITS-1:0] reads,
                                    input logic [COUNT_BITS-1:0] writes,
                                    input logic [COUNT_BITS-1:0] prefetches,
                                    input logic keep_reads,
                                    input logic keep_writes);
    logic [SUM_BITS-1:0] needed;
    needed = SUM_BITS'(reads) + SUM_BITS'(writes) + SUM_BITS'(prefetches);
    if (keep_reads && reads < COUNT_BITS'(READ_RESERVED)) begin
      needed = needed + SUM_BITS'(COUNT_BITS'(READ_RESERVED) - reads);
    end
    if (keep_writes && writes < COUNT_BITS'(WRITE_RESERVED)) begin
      needed = needed + SUM_BITS'(COUNT_BITS'(WRITE_RESERVED) - writes);
    end
    return needed < SUM_BITS'(WINDOW_ENTRIES);
  endfunction

  // room[pop][kind]: pop 0 none, 1 read, 2 write; kind 0 read, 1 write, 2 prefetch
  logic [2:0] room [3];

  always_ff @(posedge clk) begin
    for (int pop = 0; pop < 3; pop++) begin
      logic [COUNT_BITS-1:0] reads;
      logic [COUNT_BITS-1:0] writes;
      reads = read_entries_next + COUNT_BITS'(pop == 1);
      writes = write_entries_next + COUNT_BITS'(pop == 2);
      room[pop][0] <= has_room(reads, writes, prefetch_entries_next, 1'b0, 1'b1);
      room[pop][1] <= has_room(reads, writes, prefetch_entries_next, 1'b1, 1'b0);
      room[pop][2] <= has_room(reads, writes, prefetch_entries_next, 1'b1, 1'b1);
    end
  end

  // pop pipeline: register-file output, then the pop register
  logic        read_stage_valid;
  logic        read_stage_write;
  logic        pop_valid;
  logic        pop_is_write;
  logic [53:0] pop_word;
  logic        bypass;
  logic        pop_insert;
  logic        read_stage_moves;
  logic        read_stage_free;
  logic        pop_turn_write;
  logic        read_in_flight;
  logic        write_in_flight;

  assign pop_insert = pop_valid && !bypass;
  assign read_stage_moves = read_stage_valid && (!pop_valid || pop_insert);
  // A new read may start only when the register-file output is sure to move
  // on, and that must not wait for the insertion decision, which itself waits
  // for the pop's reservation.
  assign read_stage_free = !read_stage_valid || !pop_valid;
  assign read_in_flight = (read_stage_valid && !read_stage_write) || (pop_valid && !pop_is_write);
  assign write_in_flight = (read_stage_valid && read_stage_write) || (pop_valid && pop_is_write);

  // One pop a cycle. When both backlogs can pop, the current direction goes
  // first once the other direction holds KEEP_ENTRIES entries, which are
  // enough to start its next batch. Only the current direction's entries
  // leave during a batch, so plain alternation would fill the window with the
  // other direction and starve the batch.
  logic read_pop_possible;
  logic write_pop_possible;

  assign read_pop_possible = read_backlog_count != '0 && room[0][0] && read_stage_free;
  assign write_pop_possible = write_backlog_count != '0 && room[0][1] && read_stage_free;
  assign read_pop = read_pop_possible && (!write_pop_possible || !pop_turn_write);
  assign write_pop = write_pop_possible && (!read_pop_possible || pop_turn_write);

  // bypass or push
  logic [2:0] room_after_pop;
  logic       read_bypass;
  logic       write_bypass;
  logic       prefetch_insert;

  assign room_after_pop = read_pop ? room[1] : (write_pop ? room[2] : room[0]);
  assign read_bypass = request_read && read_backlog_count == '0 && !read_in_flight
                       && room_after_pop[0];
  assign write_bypass = request_write && write_backlog_count == '0 && !write_in_flight
                        && room_after_pop[1];
  assign prefetch_insert = request_prefetch && room_after_pop[2];
  assign bypass = read_bypass || write_bypass || prefetch_insert;

  assign read_push = request_read && !read_bypass;
  assign write_push = request_write && !write_bypass;
  assign push_data = request_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      read_stage_write <= 1'b0;
      pop_valid <= 1'b0;
      pop_is_write <= 1'b0;
      pop_turn_write <= 1'b0;
    end else begin
      if (read_pop || write_pop) begin
        read_stage_valid <= 1'b1;
        read_stage_write <= write_pop;
      end else if (read_stage_moves) begin
        read_stage_valid <= 1'b0;
      end
      if (read_stage_moves) begin
        pop_valid <= 1'b1;
        pop_is_write <= read_stage_write;
      end else if (pop_insert) begin
        pop_valid <= 1'b0;
      end
      pop_turn_write <= write_mode ? read_entries_next >= COUNT_BITS'(KEEP_ENTRIES)
                                   : write_entries_next < COUNT_BITS'(KEEP_ENTRIES);
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage_moves) begin
      pop_word <= read_stage_write ? write_pop_data : read_pop_data;
    end
  end

  // insertion port
  logic [53:0]              insert_word;
  logic [SEQUENCE_BITS-1:0] insert_sequence;

  assign insert = bypass || pop_valid;
  assign insert_word = bypass ? request_word : pop_word;
  assign insert_write = bypass ? request_kind == KIND_WRITE : pop_is_write;
  assign insert_prefetch = bypass && request_kind == KIND_PREFETCH;
  assign {insert_map, insert_bank_group, insert_bank, insert_row, insert_column, insert_high,
          insert_id, insert_bucket, insert_sequence} = insert_word;
  assign insert_predecessor = insert_sequence - SEQUENCE_BITS'(1);

  // reservations
  assign read_entries_next = read_entries + COUNT_BITS'(read_pop) + COUNT_BITS'(read_bypass)
                             - COUNT_BITS'(leave_valid && !leave_write && !leave_prefetch);
  assign write_entries_next = write_entries + COUNT_BITS'(write_pop) + COUNT_BITS'(write_bypass)
                              - COUNT_BITS'(leave_valid && leave_write);
  assign prefetch_entries_next = prefetch_entries + COUNT_BITS'(prefetch_insert)
                                 - COUNT_BITS'(leave_valid && leave_prefetch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_entries <= '0;
      write_entries <= '0;
      prefetch_entries <= '0;
    end else begin
      read_entries <= read_entries_next;
      write_entries <= write_entries_next;
      prefetch_entries <= prefetch_entries_next;
    end
  end

  // Credits. A prefetch can be dropped in the cycle that another leaves the
  // window, so prefetch credits owed are counted and returned one a cycle.
  logic [4:0] prefetch_credits_owed;
  logic [5:0] prefetch_credits_due;
  logic       prefetch_dropped;

  assign prefetch_dropped = request_prefetch && !prefetch_insert;
  assign prefetch_credits_due = 6'(prefetch_credits_owed) + 6'(prefetch_dropped)
                                + 6'(leave_valid && leave_prefetch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_read <= 1'b0;
      crd_write <= 1'b0;
      crd_prefetch <= 1'b0;
      prefetch_credits_owed <= '0;
      prefetch_drop <= 1'b0;
      queued_writes <= '0;
    end else begin
      crd_read <= read_bypass || (pop_insert && !pop_is_write);
      crd_write <= write_bypass || (pop_insert && pop_is_write);
      crd_prefetch <= prefetch_credits_due != '0;
      prefetch_credits_owed <= (prefetch_credits_due != '0) ? 5'(prefetch_credits_due - 6'd1) : 5'd0;
      prefetch_drop <= prefetch_dropped;
      queued_writes <= 8'(write_entries_next) + write_backlog_count + 8'(write_push)
                       - 8'(write_pop);
    end
  end

  assign empty = !request_valid && read_entries == '0 && write_entries == '0
                 && prefetch_entries == '0 && read_backlog_count == '0 && write_backlog_count == '0;

endmodule
