diff --git a/rtl/channel/grebe_channel_config.sv b/rtl/channel/grebe_channel_config.sv
index 9b2486a..1561d71 100644
--- a/rtl/channel/grebe_channel_config.sv
+++ b/rtl/channel/grebe_channel_config.sv
@@ -2,6 +2,7 @@
 module grebe_channel_config (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        cfg_enable,
   input  logic        cfg_refresh_enable,
@@ -74,7 +75,29 @@ module grebe_channel_config (
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The configuration changes only when software writes a register in the
+  // top, so the capture registers are clocked only while an input differs
+  // from its copy here, and in reset, which sets every copy from power-up on.
+  logic changed;
+  logic capture_clk;
+
+  assign changed = {cfg_enable, cfg_refresh_enable, cfg_refresh_burst, cfg_t_ccd_s, cfg_t_ccd_l,
+                    cfg_t_rrd_s, cfg_t_rrd_l, cfg_t_rtp, cfg_t_faw, cfg_t_rcd, cfg_t_rp, cfg_t_ras,
+                    cfg_t_rc, cfg_t_wtr_s, cfg_t_wtr_l, cfg_t_rtw, cfg_t_wr, cfg_t_rfcab, cfg_t_refi,
+                    cfg_write_high, cfg_write_low, cfg_write_batch, cfg_read_batch, cfg_starve_age,
+                    cfg_write_age, cfg_read_age}
+                   != {enable, refresh_enable, refresh_burst, t_ccd_s, t_ccd_l, t_rrd_s, t_rrd_l, t_rtp,
+                       t_faw, t_rcd, t_rp, t_ras, t_rc, t_wtr_s, t_wtr_l, t_rtw, t_wr, t_rfcab, t_refi,
+                       write_high, write_low, write_batch, read_batch, starve_age, write_age, read_age};
+
+  grebe_clock_gate u_gate (
+    .clk(clk),
+    .enable(changed || !rst_n),
+    .test_enable(scan_en),
+    .gated_clk(capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
     enable <= cfg_enable;
     refresh_enable <= cfg_refresh_enable;
     refresh_burst <= cfg_refresh_burst;
diff --git a/rtl/grebe_channel.sv b/rtl/grebe_channel.sv
index 2c7fc4d..56b7cb1 100644
--- a/rtl/grebe_channel.sv
+++ b/rtl/grebe_channel.sv
@@ -152,6 +152,7 @@ module grebe_channel
   grebe_channel_config u_config (
     .clk(clk),
     .rst_n(reset_n),
+    .scan_en(scan_en),
     .cfg_enable(cfg_enable),
     .cfg_refresh_enable(cfg_refresh_enable),
     .cfg_refresh_burst(cfg_refresh_burst),
