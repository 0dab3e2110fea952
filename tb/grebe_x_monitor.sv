// Unknown values on the control outputs once each domain's reset has acted
module grebe_x_monitor
  import grebe_ref_pkg::*;
(
  input  logic          clk,
  input  logic          pclk,
  input  longint        cycle,
  input  logic          core_checked,
  input  logic          apb_checked,
  input  logic          s_axi_arready,
  input  logic          s_axi_awready,
  input  logic [3:0]    cpl_valid,
  input  logic [3:0]    phy_row_valid,
  input  logic [3:0]    phy_col_valid,
  input  logic          apb_pready,
  input  logic          apb_pslverr,
  input  logic          apb_psel,
  input  logic          apb_penable
);

  always @(posedge clk) begin
    if (core_checked && $isunknown({s_axi_arready, s_axi_awready, cpl_valid, phy_row_valid,
                                    phy_col_valid})) begin
      report_failure("unknown output", cycle,
                     $sformatf("arready %b awready %b cpl_valid %b phy_row_valid %b phy_col_valid %b",
                               s_axi_arready, s_axi_awready, cpl_valid, phy_row_valid,
                               phy_col_valid));
    end
  end

  // pslverr is a control output only in the access phase
  always @(posedge pclk) begin
    if (apb_checked && ($isunknown(apb_pready)
                        || (apb_psel && apb_penable && apb_pready && $isunknown(apb_pslverr)))) begin
      report_failure("unknown output", cycle,
                     $sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
    end
  end

endmodule
