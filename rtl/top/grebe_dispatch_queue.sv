// Small request queue in flops, shifting toward a registered head
module grebe_dispatch_queue #(
  parameter int WIDTH = 54,
  parameter int DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic                         empty,
  output logic [WIDTH-1:0]             head,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_BITS-1:0]       write_slot;

  // a push in the cycle of a pop lands one slot lower
  assign write_slot = pop ? count - COUNT_BITS'(1) : count;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && write_slot == COUNT_BITS'(slot)) begin
        entry[slot] <= push_data;
      end else if (pop && slot < DEPTH - 1) begin
        entry[slot] <= entry[slot + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      case ({push, pop})
        2'b10: count <= count + COUNT_BITS'(1);
        2'b01: count <= count - COUNT_BITS'(1);
        default: count <= count;
      endcase
    end
  end

  assign empty = count == '0;
  assign head = entry[0];

endmodule
