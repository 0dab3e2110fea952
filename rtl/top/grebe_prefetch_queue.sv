// Prefetch candidate queue: a 128-entry FIFO in one register file with a three-entry output
// buffer in flops. A candidate that finds the queue full is dropped and counted. The register
// file's read data goes straight into the output buffer, and a read is started only when the
// buffer has room for it. Turning prefetch off stops the pushes, and queued candidates still
// leave.
module grebe_prefetch_queue
  import grebe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,

  // candidates from the stream table
  input  logic                 push_valid,
  input  logic [LINE_BITS-1:0] push_line,
  output logic                 drop,

  // register file ports
  output logic                 read_enable,
  output logic [6:0]           read_address,
  input  logic [63:0]          read_data,
  output logic                 write_enable,
  output logic [6:0]           write_address,
  output logic [63:0]          write_data,

  // head of the queue
  output logic                 head_valid,
  output logic [LINE_BITS-1:0] head_line,
  input  logic                 head_pop
);

  localparam int BUFFER_DEPTH = 3;

  logic [7:0] stored;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic       read_pending;
  logic       buffer_empty;
  logic [1:0] buffer_count;

  // writes
  assign write_enable = push_valid && enable && stored != 8'd128;
  assign write_address = write_pointer;
  assign write_data = {{(64 - LINE_BITS){1'b0}}, push_line};
  assign drop = push_valid && enable && stored == 8'd128;

  // reads, with room in the buffer for the one in flight
  assign read_enable = stored != 8'd0 && 3'(buffer_count) + 3'(read_pending) <= 3'(BUFFER_DEPTH - 1);
  assign read_address = read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      stored <= stored + 8'(write_enable) - 8'(read_enable);
      write_pointer <= write_pointer + 7'(write_enable);
      read_pointer <= read_pointer + 7'(read_enable);
      read_pending <= read_enable;
    end
  end

  // output buffer
  grebe_dispatch_queue #(
    .WIDTH(LINE_BITS),
    .DEPTH(BUFFER_DEPTH)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .push(read_pending),
    .push_data(read_data[LINE_BITS-1:0]),
    .pop(head_pop),
    .empty(buffer_empty),
    .head(head_line),
    .count(buffer_count)
  );

  assign head_valid = !buffer_empty;

endmodule
