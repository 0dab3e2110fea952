// Priority matrix of the window, one flop for each pair of entries.
// A new entry ranks behind every demand entry already held and ahead of every
// prefetch if it is a demand itself, so the matrix gives age order with every
// demand entry ahead of every prefetch, which is the order in which both
// pickers rank.
module grebe_channel_age_matrix #(
  parameter int ENTRIES = 64
) (
  input  logic               clk,
  input  logic               scan_en,

  input  logic [ENTRIES-1:0] insert,
  input  logic               insert_prefetch,
  input  logic [ENTRIES-1:0] prefetch,

  // ahead[i][j]: entry i ranks ahead of entry j
  output logic [ENTRIES-1:0] ahead [ENTRIES]
);

  logic matrix_clk;

  grebe_clock_gate u_gate (
    .clk(clk),
    .enable(|insert),
    .test_enable(scan_en),
    .gated_clk(matrix_clk)
  );

  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    for (genvar column = 0; column < ENTRIES; column++) begin : g_column
      if (row < column) begin : g_pair
        logic rank;

        always_ff @(posedge matrix_clk) begin
          if (insert[column]) begin
            rank <= !prefetch[row] || insert_prefetch;
          end else if (insert[row]) begin
            rank <= prefetch[column] && !insert_prefetch;
          end
        end

        assign ahead[row][column] = rank;
        assign ahead[column][row] = !rank;
      end else if (row == column) begin : g_self
        assign ahead[row][column] = 1'b0;
      end
    end
  end

endmodule
