// Line address to bank group, bank, row and line within the row, for either address map
module grebe_address_map
  import grebe_pkg::*;
(
  input  logic [CHANNEL_LINE_BITS-1:0] line,
  input  logic                         map_select,
  output logic [1:0]                   bank_group,
  output logic [1:0]                   bank,
  output logic [ROW_BITS-1:0]          row,
  output logic [COLUMN_BITS-1:0]       column,
  output logic [HIGH_BITS-1:0]         high
);

  // line is addr[39:9]: the channel bits addr[8:7] are already taken off
  assign bank_group = line[1:0];
  assign column = line[5:2];
  assign row = line[23:8];
  assign high = line[30:24];

  // map 0 folds the low row bits into the bank
  assign bank = map_select ? line[7:6] : line[7:6] ^ line[9:8];

endmodule
