// Down-counter for one command spacing
module grebe_channel_timer #(
  parameter int WIDTH = 6,
  parameter bit KEEP_LONGER = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [WIDTH-1:0] spacing,
  output logic             ready_next
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] decremented;
  logic [WIDTH-1:0] load_value;
  logic             longer;

  // The grant that loads the timer is one cycle old when it arrives here,
  // so we load one less than the spacing and call the timer ready at one.
  assign decremented = (count == '0) ? '0 : count - 1'b1;
  assign load_value = (spacing == '0) ? '0 : spacing - 1'b1;
  assign longer = !KEEP_LONGER || load_value > decremented;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (load && longer) begin
      count <= load_value;
    end else begin
      count <= decremented;
    end
  end

  // The flag is formed from the count and the spacing directly, so that it
  // does not wait for the comparison of the two.
  logic count_short;
  logic spacing_short;

  assign count_short = count <= WIDTH'(2);
  assign spacing_short = spacing <= WIDTH'(2);

  if (KEEP_LONGER) begin : g_longer
    assign ready_next = count_short && (!load || spacing_short);
  end else begin : g_replace
    assign ready_next = load ? spacing_short : count_short;
  end

endmodule
