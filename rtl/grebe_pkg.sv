// Shared widths, encodings and configuration defaults
package grebe_pkg;

  // request and address fields
  localparam int ID_BITS = 10;
  localparam int BUCKET_BITS = 6;
  localparam int SEQUENCE_BITS = 6;
  localparam int ROW_BITS = 16;
  localparam int COLUMN_BITS = 4;
  localparam int HIGH_BITS = 7;
  localparam int CHANNEL_LINE_BITS = 31;
  localparam int LINE_BITS = 33;
  localparam int CHANNELS = 4;

  // request kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_PREFETCH = 2'd2;

  // row commands on phy_row_cmd
  localparam logic [1:0] ROW_ACT = 2'd0;
  localparam logic [1:0] ROW_PRE = 2'd1;
  localparam logic [1:0] ROW_PREAB = 2'd2;
  localparam logic [1:0] ROW_REFAB = 2'd3;

  // refresh burst codes
  localparam logic [1:0] BURST_SINGLE = 2'd0;
  localparam logic [1:0] BURST_FOUR = 2'd1;
  localparam logic [1:0] BURST_EIGHT = 2'd2;

  // credits held by the top for each channel
  localparam int READ_CREDITS = 128;
  localparam int WRITE_CREDITS = 128;
  localparam int PREFETCH_CREDITS = 16;

  // window reservations
  localparam int READ_RESERVED = 8;
  localparam int WRITE_RESERVED = 8;

  // default timing set, in core cycles
  localparam logic [3:0] DEFAULT_T_CCD_S = 4'd1;
  localparam logic [3:0] DEFAULT_T_CCD_L = 4'd2;
  localparam logic [3:0] DEFAULT_T_RRD_S = 4'd2;
  localparam logic [3:0] DEFAULT_T_RRD_L = 4'd3;
  localparam logic [3:0] DEFAULT_T_RTP = 4'd4;
  localparam logic [5:0] DEFAULT_T_FAW = 6'd11;
  localparam logic [5:0] DEFAULT_T_RCD = 6'd18;
  localparam logic [5:0] DEFAULT_T_RP = 6'd18;
  localparam logic [6:0] DEFAULT_T_RAS = 7'd32;
  localparam logic [6:0] DEFAULT_T_RC = 7'd50;
  localparam logic [4:0] DEFAULT_T_WTR_S = 5'd6;
  localparam logic [4:0] DEFAULT_T_WTR_L = 5'd10;
  localparam logic [4:0] DEFAULT_T_RTW = 5'd10;
  localparam logic [5:0] DEFAULT_T_WR = 6'd20;
  localparam logic [8:0] DEFAULT_T_RFCAB = 9'd237;
  localparam logic [15:0] DEFAULT_T_REFI = 16'd2137;

  // default scheduling thresholds
  localparam logic [7:0] DEFAULT_WRITE_HIGH = 8'd64;
  localparam logic [7:0] DEFAULT_WRITE_LOW = 8'd4;
  localparam logic [9:0] DEFAULT_WRITE_BATCH = 10'd256;
  localparam logic [9:0] DEFAULT_READ_BATCH = 10'd768;
  localparam logic [7:0] DEFAULT_STARVE_AGE = 8'd32;
  localparam logic [7:0] DEFAULT_WRITE_AGE = 8'd64;
  localparam logic [7:0] DEFAULT_READ_AGE = 8'd64;

  // default prefetch settings
  localparam logic [2:0] DEFAULT_PREFETCH_CONFIDENCE = 3'd2;
  localparam logic [2:0] DEFAULT_PREFETCH_DEPTH = 3'd2;

endpackage
