// Column-command reports, one cycle behind the PHY port
module grebe_channel_completion
  import grebe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         column_valid,
  input  logic                         column_write,
  input  logic                         column_prefetch,
  input  logic [1:0]                   column_beat,
  input  logic                         column_map,
  input  logic [1:0]                   column_bank_group,
  input  logic [1:0]                   column_bank,
  input  logic [ROW_BITS-1:0]          column_row,
  input  logic [COLUMN_BITS-1:0]       column_line,
  input  logic [HIGH_BITS-1:0]         column_high,
  input  logic [ID_BITS-1:0]           column_id,
  input  logic [BUCKET_BITS-1:0]       column_bucket,
  input  logic [SEQUENCE_BITS-1:0]     column_sequence,

  output logic                         cpl_valid,
  output logic                         cpl_write,
  output logic                         cpl_prefetch,
  output logic                         cpl_last,
  output logic [1:0]                   cpl_beat,
  output logic [ID_BITS-1:0]           cpl_id,
  output logic [CHANNEL_LINE_BITS-1:0] cpl_line,
  output logic [BUCKET_BITS-1:0]       cpl_bucket,
  output logic [SEQUENCE_BITS-1:0]     cpl_sequence
);

  // stage beside the PHY register
  logic                     report_valid;
  logic                     report_write;
  logic                     report_prefetch;
  logic [1:0]               report_beat;
  logic                     report_map;
  logic [1:0]               report_bank_group;
  logic [1:0]               report_bank;
  logic [ROW_BITS-1:0]      report_row;
  logic [COLUMN_BITS-1:0]   report_line;
  logic [HIGH_BITS-1:0]     report_high;
  logic [ID_BITS-1:0]       report_id;
  logic [BUCKET_BITS-1:0]   report_bucket;
  logic [SEQUENCE_BITS-1:0] report_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid) begin
      report_write <= column_write;
      report_prefetch <= column_prefetch;
      report_beat <= column_beat;
      report_map <= column_map;
      report_bank_group <= column_bank_group;
      report_bank <= column_bank;
      report_row <= column_row;
      report_line <= column_line;
      report_high <= column_high;
      report_id <= column_id;
      report_bucket <= column_bucket;
      report_sequence <= column_sequence;
    end
  end

  // Map 0 stores the bank XORed with row bits 1:0 (address bits 18:17), so
  // the XOR is applied again to rebuild address bits 16:15.
  logic [1:0]                   address_bank;
  logic [CHANNEL_LINE_BITS-1:0] line_address;

  assign address_bank = report_map ? report_bank : report_bank ^ report_row[1:0];
  assign line_address = {report_high, report_row, address_bank, report_line, report_bank_group};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_write <= 1'b0;
      cpl_prefetch <= 1'b0;
      cpl_last <= 1'b0;
      cpl_beat <= '0;
      cpl_id <= '0;
      cpl_line <= '0;
      cpl_bucket <= '0;
      cpl_sequence <= '0;
    end else begin
      cpl_valid <= report_valid;
      cpl_write <= report_valid && report_write;
      cpl_prefetch <= report_valid && report_prefetch;
      cpl_last <= report_valid && report_beat == 2'd3;
      cpl_beat <= report_valid ? report_beat : 2'd0;
      cpl_id <= report_valid ? report_id : '0;
      cpl_line <= report_valid ? line_address : '0;
      cpl_bucket <= report_valid ? report_bucket : '0;
      cpl_sequence <= report_valid ? report_sequence : '0;
    end
  end

endmodule
