// AXI4 address intake of one direction, with a registered ready signal.
// Ready promises that the intake register can take a request in the next cycle: it will be
// empty then, or its request will leave. The ordering unit tells from the buckets as they
// will stand in the next cycle whether the incoming request, or the one waiting, can leave.
// A request that would be its bucket's 64th outstanding waits in the intake register, and
// ready stays low until it leaves.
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

  // scheduler enabled, channels recovered and every queue of this direction has room
  input  logic                   accept_enable,

  // whether the incoming request, or the one in the intake register, will wait next cycle
  output logic [BUCKET_BITS-1:0] incoming_bucket,
  input  logic                   incoming_blocked,
  input  logic                   head_blocked_next,

  // intake register
  output logic                   head_valid,
  output logic [LINE_BITS-1:0]   head_line,
  output logic [ID_BITS-1:0]     head_id,
  output logic [BUCKET_BITS-1:0] head_bucket,
  input  logic                   head_pop
);

  logic push;
  logic free_next;

  assign incoming_bucket = axi_id[5:0] ^ {2'b00, axi_id[9:6]};
  assign push = axi_valid && axi_ready;

  // free in the next cycle
  assign free_next = push ? !incoming_blocked : (!head_valid || head_pop || !head_blocked_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_ready <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      axi_ready <= accept_enable && free_next;
      head_valid <= push || (head_valid && !head_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      head_line <= axi_addr[39:7];
      head_id <= axi_id;
      head_bucket <= incoming_bucket;
    end
  end

endmodule
