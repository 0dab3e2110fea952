// Retired-sequence table and the retirement broadcast.
// The table holds the last retired sequence of each of 64 buckets in each
// direction and is written from the four broadcast slots. A request entering
// the window is eligible when its sequence follows its bucket's entry, or when
// a slot of the same cycle retires its predecessor, because that slot reaches
// the table only at the end of the cycle.
module grebe_channel_retired_table
  import grebe_pkg::*;
#(
  parameter int COPIES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // broadcast from the top
  input  logic [3:0]                 ord_valid,
  input  logic [3:0]                 ord_write,
  input  logic [4*BUCKET_BITS-1:0]   ord_bucket,
  input  logic [4*SEQUENCE_BITS-1:0] ord_sequence,

  // registered broadcast for the window entries, in copies that each drive a
  // part of the window
  output logic [3:0]                 retire_valid [COPIES],
  output logic [3:0]                 retire_write [COPIES],
  output logic [BUCKET_BITS-1:0]     retire_bucket [COPIES][4],
  output logic [SEQUENCE_BITS-1:0]   retire_sequence [COPIES][4],

  // lookup for the request being inserted, by its predecessor's sequence
  input  logic                       lookup_write,
  input  logic [BUCKET_BITS-1:0]     lookup_bucket,
  input  logic [SEQUENCE_BITS-1:0]   lookup_predecessor,
  output logic                       lookup_eligible
);

  localparam int ROWS = 2 << BUCKET_BITS;

  // Broadcast capture. Every entry of the window compares all four slots, so
  // the capture flops are copied to keep their loads small.
  logic [3:0]               table_valid;
  logic [3:0]               table_write;
  logic [BUCKET_BITS-1:0]   table_bucket [4];
  logic [SEQUENCE_BITS-1:0] table_sequence [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
      for (int copy = 0; copy < COPIES; copy++) begin
        retire_valid[copy] <= '0;
      end
    end else begin
      table_valid <= ord_valid;
      for (int copy = 0; copy < COPIES; copy++) begin
        retire_valid[copy] <= ord_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    table_write <= ord_write;
    for (int slot = 0; slot < 4; slot++) begin
      table_bucket[slot] <= ord_bucket[slot*BUCKET_BITS +: BUCKET_BITS];
      table_sequence[slot] <= ord_sequence[slot*SEQUENCE_BITS +: SEQUENCE_BITS];
    end
    for (int copy = 0; copy < COPIES; copy++) begin
      retire_write[copy] <= ord_write;
      for (int slot = 0; slot < 4; slot++) begin
        retire_bucket[copy][slot] <= ord_bucket[slot*BUCKET_BITS +: BUCKET_BITS];
        retire_sequence[copy][slot] <= ord_sequence[slot*SEQUENCE_BITS +: SEQUENCE_BITS];
      end
    end
  end

  // slot decode, read rows first and write rows above them
  logic [ROWS-1:0] slot_row [4];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_row[slot] = '0;
      slot_row[slot][{table_write[slot], table_bucket[slot]}] = table_valid[slot];
    end
  end

  // A bucket's next request becomes eligible only after its predecessor's
  // report has passed the top, so two slots never name one row in a cycle
  // and the slot values can be ORed.
  logic [SEQUENCE_BITS-1:0] retired [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic                     update;
    logic [SEQUENCE_BITS-1:0] update_value;

    always_comb begin
      update = 1'b0;
      update_value = '0;
      for (int slot = 0; slot < 4; slot++) begin
        update = update || slot_row[slot][row];
        update_value = update_value | (slot_row[slot][row] ? table_sequence[slot] : '0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        retired[row] <= '1;
      end else if (update) begin
        retired[row] <= update_value;
      end
    end
  end

  // lookup
  logic freed_now;

  always_comb begin
    freed_now = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (table_valid[slot] && table_write[slot] == lookup_write
          && table_bucket[slot] == lookup_bucket && table_sequence[slot] == lookup_predecessor) begin
        freed_now = 1'b1;
      end
    end
  end

  assign lookup_eligible = retired[{lookup_write, lookup_bucket}] == lookup_predecessor || freed_now;

endmodule
