// Capture registers for the configuration inputs
module grebe_channel_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_enable,
  input  logic        cfg_refresh_enable,
  input  logic [1:0]  cfg_refresh_burst,
  input  logic        cfg_refresh_request,
  input  logic        cfg_precharge_request,
  input  logic [3:0]  cfg_t_ccd_s,
  input  logic [3:0]  cfg_t_ccd_l,
  input  logic [3:0]  cfg_t_rrd_s,
  input  logic [3:0]  cfg_t_rrd_l,
  input  logic [3:0]  cfg_t_rtp,
  input  logic [5:0]  cfg_t_faw,
  input  logic [5:0]  cfg_t_rcd,
  input  logic [5:0]  cfg_t_rp,
  input  logic [6:0]  cfg_t_ras,
  input  logic [6:0]  cfg_t_rc,
  input  logic [4:0]  cfg_t_wtr_s,
  input  logic [4:0]  cfg_t_wtr_l,
  input  logic [4:0]  cfg_t_rtw,
  input  logic [5:0]  cfg_t_wr,
  input  logic [8:0]  cfg_t_rfcab,
  input  logic [15:0] cfg_t_refi,
  input  logic [7:0]  cfg_write_high,
  input  logic [7:0]  cfg_write_low,
  input  logic [9:0]  cfg_write_batch,
  input  logic [9:0]  cfg_read_batch,
  input  logic [7:0]  cfg_starve_age,
  input  logic [7:0]  cfg_write_age,
  input  logic [7:0]  cfg_read_age,

  output logic        enable,
  output logic        refresh_enable,
  output logic [1:0]  refresh_burst,
  output logic        refresh_request,
  output logic        precharge_request,
  output logic [3:0]  t_ccd_s,
  output logic [3:0]  t_ccd_l,
  output logic [3:0]  t_rrd_s,
  output logic [3:0]  t_rrd_l,
  output logic [3:0]  t_rtp,
  output logic [5:0]  t_faw,
  output logic [5:0]  t_rcd,
  output logic [5:0]  t_rp,
  output logic [6:0]  t_ras,
  output logic [6:0]  t_rc,
  output logic [4:0]  t_wtr_s,
  output logic [4:0]  t_wtr_l,
  output logic [4:0]  t_rtw,
  output logic [5:0]  t_wr,
  output logic [8:0]  t_rfcab,
  output logic [15:0] t_refi,
  output logic [7:0]  write_high,
  output logic [7:0]  write_low,
  output logic [9:0]  write_batch,
  output logic [9:0]  read_batch,
  output logic [7:0]  starve_age,
  output logic [7:0]  write_age,
  output logic [7:0]  read_age
);

  // The register map in the top survives a core reset, so only the two
  // request pulses are cleared here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_request <= 1'b0;
      precharge_request <= 1'b0;
    end else begin
      refresh_request <= cfg_refresh_request;
      precharge_request <= cfg_precharge_request;
    end
  end

  always_ff @(posedge clk) begin
    enable <= cfg_enable;
    refresh_enable <= cfg_refresh_enable;
    refresh_burst <= cfg_refresh_burst;
    t_ccd_s <= cfg_t_ccd_s;
    t_ccd_l <= cfg_t_ccd_l;
    t_rrd_s <= cfg_t_rrd_s;
    t_rrd_l <= cfg_t_rrd_l;
    t_rtp <= cfg_t_rtp;
    t_faw <= cfg_t_faw;
    t_rcd <= cfg_t_rcd;
    t_rp <= cfg_t_rp;
    t_ras <= cfg_t_ras;
    t_rc <= cfg_t_rc;
    t_wtr_s <= cfg_t_wtr_s;
    t_wtr_l <= cfg_t_wtr_l;
    t_rtw <= cfg_t_rtw;
    t_wr <= cfg_t_wr;
    t_rfcab <= cfg_t_rfcab;
    t_refi <= cfg_t_refi;
    write_high <= cfg_write_high;
    write_low <= cfg_write_low;
    write_batch <= cfg_write_batch;
    read_batch <= cfg_read_batch;
    starve_age <= cfg_starve_age;
    write_age <= cfg_write_age;
    read_age <= cfg_read_age;
  end

endmodule
