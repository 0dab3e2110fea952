// Scan outputs at 0 while scan_en is low
module grebe_scan_monitor
  import grebe_ref_pkg::*;
(
  input  logic        clk,
  input  logic        pclk,
  input  longint      cycle,
  input  logic        checking,
  input  logic        scan_en,
  input  logic [36:0] scan_out,
  output longint      core_checks,
  output longint      apb_checks,
  output longint      misses
);

  // A chain tail that reaches the port without the gate can miss in every cycle, so
  // only the first few misses are reported, and the rest are counted.
  localparam int REPORTED_MISSES = 8;

  initial begin
    core_checks = 0;
    apb_checks = 0;
    misses = 0;
  end

  function automatic void miss(string edge_name);
    if (misses < REPORTED_MISSES) begin
      report_failure("scan output", cycle,
                     $sformatf("scan_out 0x%h at a %s edge while scan_en is %b", scan_out, edge_name,
                               scan_en));
    end
    misses++;
  endfunction

  // Chains 35 to 0 shift on clk and chain 36 on pclk, but every bit is checked at the
  // edges of both clocks, because a gated output must stay low whichever clock samples it.
  always @(posedge clk) begin
    if (checking && scan_en !== 1'b1) begin
      core_checks++;
      if (scan_out !== '0) miss("clk");
    end
  end

  always @(posedge pclk) begin
    if (checking && scan_en !== 1'b1) begin
      apb_checks++;
      if (scan_out !== '0) miss("pclk");
    end
  end

endmodule
