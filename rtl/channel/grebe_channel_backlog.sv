// 128-deep request FIFO in one 128x64 register file
module grebe_channel_backlog #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic [7:0]       count
);

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 7'd1;
      end
      count <= count + 8'(push) - 8'(pop);
    end
  end

  // The read data appears in the cycle after the pop and stays until the
  // next pop.
  grebe_sram_128x64 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(pop),
    .read_address(read_pointer),
    .read_data(read_word),
    .write_enable(push),
    .write_address(write_pointer),
    .write_data(64'(push_data))
  );

  assign pop_data = read_word[WIDTH-1:0];

  // spare bits, written 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] spare_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign spare_bits = read_word;

endmodule
