// AXI4 address intake of one direction, with a registered ready signal.
// Ready promises that the intake register can take a request in the next cycle: it will be
// empty then, or its request will leave. The incoming ID is only captured, so after a
// handshake ready stays high only if no bucket of this direction is full or being filled,
// which lets the new request leave whatever its bucket. A request that would be its
// bucket's 64th outstanding therefore waits in the intake register with ready low. The address
// map in force at the handshake is captured with the request, which keeps it while it waits.
module grebe_axi_intake
  import grebe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // AXI4 address channel
  input  logic                   axi_valid,
  output logic                   axi_ready,
  input  logic [39:0]            axi_addr,
  input  logic [ID_BITS-1:0]     axi_id,
  input  logic                   map_select,

  // scheduler enabled, channels recovered and every queue of this direction has room
  input  logic                   accept_enable,

  // some bucket is full or being filled, and a request of the waiting request's bucket retires
  input  logic                   bucket_full_or_filling,
  input  logic                   head_retiring,

  // intake register, with its bucket also as a one-hot select
  output logic                   head_valid,
  output logic                   head_map,
  output logic [LINE_BITS-1:0]   head_line,
  output logic [ID_BITS-1:0]     head_id,
  output logic [BUCKET_BITS-1:0] head_bucket,
  output logic [(1<<BUCKET_BITS)-1:0] head_select,
  input  logic                   head_pop
);

  logic                   push;
  logic                   free_next;
  logic [BUCKET_BITS-1:0] incoming_bucket;

  assign push = axi_valid && axi_ready;

  // free in the next cycle, since a request that does not leave now waits for its bucket
  assign free_next = push ? !bucket_full_or_filling : (!head_valid || head_pop || head_retiring);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_ready <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      axi_ready <= accept_enable && free_next;
      head_valid <= push || (head_valid && !head_pop);
    end
  end

  // While ready is high the register is empty or its request leaves in this cycle, so the
  // port is captured on ready alone and axi_valid stays off the enable of these flops.
  assign incoming_bucket = axi_id[5:0] ^ {2'b00, axi_id[9:6]};

  always_ff @(posedge clk) begin
    if (axi_ready) begin
      head_map <= map_select;
      head_line <= axi_addr[39:7];
      head_id <= axi_id;
      head_bucket <= incoming_bucket;
      for (int bucket = 0; bucket < (1 << BUCKET_BITS); bucket++) begin
        head_select[bucket] <= incoming_bucket == BUCKET_BITS'(bucket);
      end
    end
  end

endmodule
