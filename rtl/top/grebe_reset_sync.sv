// Reset synchronizer with asynchronous assertion and synchronous release
module grebe_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic clear_n;
  logic first_stage;
  logic second_stage;

  // test mode holds the reset inactive so that scan controls every flop
  assign clear_n = reset_in_n | test_mode;

  // The only asynchronous reset in the design. The first stage is not scanned.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset_out_n = second_stage | test_mode;

endmodule
