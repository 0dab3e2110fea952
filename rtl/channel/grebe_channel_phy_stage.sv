// PHY output registers, with every field zero when its command is not valid
module grebe_channel_phy_stage
  import grebe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   row_valid,
  input  logic [1:0]             row_command,
  input  logic [3:0]             row_bank,
  input  logic [ROW_BITS-1:0]    row_address,

  input  logic                   column_valid,
  input  logic                   column_write,
  input  logic [3:0]             column_bank,
  input  logic [COLUMN_BITS-1:0] column_line,
  input  logic [1:0]             column_beat,

  output logic                   phy_row_valid,
  output logic [1:0]             phy_row_cmd,
  output logic [3:0]             phy_row_bank,
  output logic [ROW_BITS-1:0]    phy_row_addr,
  output logic                   phy_col_valid,
  output logic                   phy_col_write,
  output logic [3:0]             phy_col_bank,
  output logic [5:0]             phy_col_addr
);

  logic row_names_bank;
  logic row_is_activate;

  assign row_names_bank = row_valid && (row_command == ROW_ACT || row_command == ROW_PRE);
  assign row_is_activate = row_valid && row_command == ROW_ACT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_row_valid <= 1'b0;
      phy_row_cmd <= '0;
      phy_row_bank <= '0;
      phy_row_addr <= '0;
      phy_col_valid <= 1'b0;
      phy_col_write <= 1'b0;
      phy_col_bank <= '0;
      phy_col_addr <= '0;
    end else begin
      phy_row_valid <= row_valid;
      phy_row_cmd <= row_valid ? row_command : 2'd0;
      phy_row_bank <= row_names_bank ? row_bank : 4'd0;
      phy_row_addr <= row_is_activate ? row_address : '0;
      phy_col_valid <= column_valid;
      phy_col_write <= column_valid && column_write;
      phy_col_bank <= column_valid ? column_bank : 4'd0;
      phy_col_addr <= column_valid ? {column_line, column_beat} : 6'd0;
    end
  end

endmodule
