diff --git a/rtl/channel/grebe_channel_bank_state.sv b/rtl/channel/grebe_channel_bank_state.sv
index c52bfa0..08f4bce 100644
--- a/rtl/channel/grebe_channel_bank_state.sv
+++ b/rtl/channel/grebe_channel_bank_state.sv
@@ -126,6 +126,7 @@ module grebe_channel_bank_state
     grebe_channel_timer #(.WIDTH(6)) u_rcd (
       .clk(clk),
       .rst_n(rst_n),
+      .scan_en(scan_en),
       .load(activate && row_bank_hot[bank]),
       .spacing(t_rcd),
       .ready_next(rcd_ready_next[bank])
@@ -139,6 +140,7 @@ module grebe_channel_bank_state
     grebe_channel_timer #(.WIDTH(7), .KEEP_LONGER(1'b1)) u_cycle (
       .clk(clk),
       .rst_n(rst_n),
+      .scan_en(scan_en),
       .load((row_valid && row_bank_hot[bank] && (activate || precharge)) || precharge_all),
       .spacing(cycle_spacing),
       .ready_next(cycle_ready_next[bank])
@@ -157,6 +159,7 @@ module grebe_channel_bank_state
     grebe_channel_timer #(.WIDTH(7), .KEEP_LONGER(1'b1)) u_precharge (
       .clk(clk),
       .rst_n(rst_n),
+      .scan_en(scan_en),
       .load((activate && row_bank_hot[bank]) || (column_valid && column_bank_hot[bank])),
       .spacing(precharge_spacing[bank]),
       .ready_next(precharge_ready_next[bank])
@@ -171,19 +174,32 @@ module grebe_channel_bank_state
   for (genvar bank = 0; bank < 16; bank++) begin : g_recent
     logic [3:0] count;
     logic [3:0] count_next;
+    logic       recent_clk;
+    logic       recent;
 
     assign count_next = (column_valid && column_bank_hot[bank]) ? 4'(RECENT_CYCLES)
                         : (count == '0) ? '0 : count - 4'd1;
 
-    always_ff @(posedge clk) begin
+    // The count and its flag rest at zero, so they are clocked only while the
+    // count runs, at a column command to the bank and in reset.
+    grebe_clock_gate u_gate (
+      .clk(clk),
+      .enable(!rst_n || (column_valid && column_bank_hot[bank]) || count != '0),
+      .test_enable(scan_en),
+      .gated_clk(recent_clk)
+    );
+
+    always_ff @(posedge recent_clk) begin
       if (!rst_n) begin
         count <= '0;
-        recent_column[bank] <= 1'b0;
+        recent <= 1'b0;
       end else begin
         count <= count_next;
-        recent_column[bank] <= count_next != '0;
+        recent <= count_next != '0;
       end
     end
+
+    assign recent_column[bank] = recent;
   end
 
   // bank group timers
@@ -195,6 +211,7 @@ module grebe_channel_bank_state
     grebe_channel_timer #(.WIDTH(4)) u_ccd_long (
       .clk(clk),
       .rst_n(rst_n),
+      .scan_en(scan_en),
       .load(column_valid && column_group_hot[group]),
       .spacing(t_ccd_l),
       .ready_next(ccd_long_ready_next[group])
@@ -203,6 +220,7 @@ module grebe_channel_bank_state
     grebe_channel_timer #(.WIDTH(5)) u_wtr_long (
       .clk(clk),
       .rst_n(rst_n),
+      .scan_en(scan_en),
       .load(write_command && column_group_hot[group]),
       .spacing(t_wtr_l),
       .ready_next(wtr_long_ready_next[group])
@@ -211,6 +229,7 @@ module grebe_channel_bank_state
     grebe_channel_timer #(.WIDTH(4)) u_rrd_long (
       .clk(clk),
       .rst_n(rst_n),
+      .scan_en(scan_en),
       .load(activate && row_group_hot[group]),
       .spacing(t_rrd_l),
       .ready_next(rrd_long_ready_next[group])
@@ -226,6 +245,7 @@ module grebe_channel_bank_state
   grebe_channel_timer #(.WIDTH(4)) u_ccd_short (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .load(column_valid),
     .spacing(t_ccd_s),
     .ready_next(ccd_short_ready_next)
@@ -234,6 +254,7 @@ module grebe_channel_bank_state
   grebe_channel_timer #(.WIDTH(5)) u_wtr_short (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .load(write_command),
     .spacing(t_wtr_s),
     .ready_next(wtr_short_ready_next)
@@ -242,6 +263,7 @@ module grebe_channel_bank_state
   grebe_channel_timer #(.WIDTH(5)) u_rtw (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .load(read_command),
     .spacing(t_rtw),
     .ready_next(rtw_ready_next)
@@ -250,6 +272,7 @@ module grebe_channel_bank_state
   grebe_channel_timer #(.WIDTH(4)) u_rrd_short (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .load(activate),
     .spacing(t_rrd_s),
     .ready_next(rrd_short_ready_next)
@@ -274,6 +297,7 @@ module grebe_channel_bank_state
     grebe_channel_timer #(.WIDTH(6)) u_faw (
       .clk(clk),
       .rst_n(rst_n),
+      .scan_en(scan_en),
       .load(activate && faw_slot == 2'(slot)),
       .spacing(t_faw),
       .ready_next(faw_ready_next[slot])
diff --git a/rtl/channel/grebe_channel_timer.sv b/rtl/channel/grebe_channel_timer.sv
index e0b1164..8d3ee6e 100644
--- a/rtl/channel/grebe_channel_timer.sv
+++ b/rtl/channel/grebe_channel_timer.sv
@@ -5,6 +5,7 @@ module grebe_channel_timer #(
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic             load,
   input  logic [WIDTH-1:0] spacing,
   output logic             ready_next
@@ -21,7 +22,18 @@ module grebe_channel_timer #(
   assign load_value = (spacing == '0) ? '0 : spacing - 1'b1;
   assign longer = !KEEP_LONGER || load_value > decremented;
 
-  always_ff @(posedge clk) begin
+  // A timer at zero stays there until it is loaded, so it is clocked only
+  // while it counts, at a load and in reset.
+  logic timer_clk;
+
+  grebe_clock_gate u_gate (
+    .clk(clk),
+    .enable(!rst_n || load || count != '0),
+    .test_enable(scan_en),
+    .gated_clk(timer_clk)
+  );
+
+  always_ff @(posedge timer_clk) begin
     if (!rst_n) begin
       count <= '0;
     end else if (load && longer) begin
