--- a/designs/grebe.json
+++ b/designs/grebe.json
@@ -68,6 +68,7 @@
       "tb/grebe_data_model.sv",
       "tb/grebe_latency_monitor.sv",
       "tb/grebe_x_monitor.sv",
+      "tb/grebe_scan_monitor.sv",
       "tb/grebe_tb.sv"
     ],
     "inc": [],
--- a/tb/grebe_scan_monitor.sv
+++ b/tb/grebe_scan_monitor.sv
@@ -0,0 +1,51 @@
+// Scan outputs at 0 while scan_en is low
+module grebe_scan_monitor
+  import grebe_ref_pkg::*;
+(
+  input  logic        clk,
+  input  logic        pclk,
+  input  longint      cycle,
+  input  logic        checking,
+  input  logic        scan_en,
+  input  logic [36:0] scan_out,
+  output longint      core_checks,
+  output longint      apb_checks,
+  output longint      misses
+);
+
+  // A chain tail that reaches the port without the gate can miss in every cycle, so
+  // only the first few misses are reported, and the rest are counted.
+  localparam int REPORTED_MISSES = 8;
+
+  initial begin
+    core_checks = 0;
+    apb_checks = 0;
+    misses = 0;
+  end
+
+  function automatic void miss(string edge_name);
+    if (misses < REPORTED_MISSES) begin
+      report_failure("scan output", cycle,
+                     $sformatf("scan_out 0x%h at a %s edge while scan_en is %b", scan_out, edge_name,
+                               scan_en));
+    end
+    misses++;
+  endfunction
+
+  // Chains 35 to 0 shift on clk and chain 36 on pclk, but every bit is checked at the
+  // edges of both clocks, because a gated output must stay low whichever clock samples it.
+  always @(posedge clk) begin
+    if (checking && scan_en !== 1'b1) begin
+      core_checks++;
+      if (scan_out !== '0) miss("clk");
+    end
+  end
+
+  always @(posedge pclk) begin
+    if (checking && scan_en !== 1'b1) begin
+      apb_checks++;
+      if (scan_out !== '0) miss("pclk");
+    end
+  end
+
+endmodule
--- a/tb/grebe_tb.sv
+++ b/tb/grebe_tb.sv
@@ -158,12 +158,33 @@
   always @(posedge clk) rst_n_was_high <= rst_n_sampled;
 
   // Nothing is judged before the first core reset has acted, because a netlist starts
-  // from random or all-ones state.
+  // from random or all-ones state. A scan shift scrambles the state again, so the
+  // checkers stand down from its first cycle until the next core reset has acted. That
+  // reset counts only with scan_en and test_mode low, since test mode holds the
+  // design's resets off.
+  logic scan_active;
+  logic reset_acted;
+  logic powered_up;
   logic armed;
   logic armed_after_reset;
-  initial armed_after_reset = 1'b0;
-  always @(posedge clk) if (core_reset_taken) armed_after_reset <= 1'b1;
-  assign armed = armed_after_reset || core_reset_taken;
+  logic scan_scrambled;
+
+  assign scan_active = scan_en !== 1'b0 || test_mode !== 1'b0;
+  assign reset_acted = core_reset_taken && !scan_active;
+
+  initial begin
+    armed_after_reset = 1'b0;
+    scan_scrambled = 1'b0;
+  end
+
+  always @(posedge clk) begin
+    if (reset_acted) armed_after_reset <= 1'b1;
+    if (scan_active) scan_scrambled <= 1'b1;
+    else if (reset_acted) scan_scrambled <= 1'b0;
+  end
+
+  assign powered_up = armed_after_reset || reset_acted;
+  assign armed = (armed_after_reset && !scan_scrambled) || reset_acted;
 
   // ------------------------------------------------------------------
   // register shadow, working map and the settings the checkers follow
@@ -508,7 +529,7 @@
   // The unknown-output check of the checker itself sees arready unknown for one cycle.
   assign x_arready = (inject == "unknown" && cycle == 1000) ? 1'bx : s_axi_arready;
 
-  assign core_x_checked = core_quiet || (rst_n_sampled && cycle > 2 * RESET_SETTLE_CYCLES);
+  assign core_x_checked = armed && (core_quiet || (rst_n_sampled && cycle > 2 * RESET_SETTLE_CYCLES));
 
   grebe_x_monitor u_x_monitor (
     .clk(clk),
@@ -527,7 +548,8 @@
     .apb_penable(apb_penable)
   );
 
-  // The APB side counts as reset once presetn has been low for two of its clocks.
+  // The APB side counts as reset once presetn has been low for two of its clocks, and a
+  // scan shift scrambles it until then.
   int apb_low_samples;
   initial begin
     apb_low_samples = 0;
@@ -535,9 +557,33 @@
   end
   always @(posedge pclk) begin
     apb_low_samples <= presetn ? 0 : apb_low_samples + 1;
-    if (apb_low_samples >= 2) apb_x_checked <= 1'b1;
+    if (scan_active) apb_x_checked <= 1'b0;
+    else if (apb_low_samples >= 2) apb_x_checked <= 1'b1;
   end
 
+  longint scan_out_core_checks;
+  longint scan_out_apb_checks;
+  longint scan_out_misses;
+  logic [36:0] scan_out_seen;
+
+  // The scan-output check of the checker itself sees bit 32 high in cycle 1000.
+  always_comb begin
+    scan_out_seen = scan_out;
+    if (inject == "scan_out" && cycle == 1000) scan_out_seen[32] = 1'b1;
+  end
+
+  grebe_scan_monitor u_scan_monitor (
+    .clk(clk),
+    .pclk(pclk),
+    .cycle(cycle),
+    .checking(powered_up),
+    .scan_en(scan_en),
+    .scan_out(scan_out_seen),
+    .core_checks(scan_out_core_checks),
+    .apb_checks(scan_out_apb_checks),
+    .misses(scan_out_misses)
+  );
+
   // +trace prints every command, handshake and completion, for debugging a failed run
   logic trace;
   initial trace = $test$plusargs("trace");
@@ -1066,6 +1112,9 @@
     wait_drained(20000);
     wait_cycles(16);
     $display("FIGURE cycles %0d", cycle);
+    $display("FIGURE scan_out_gating_cycles %0d", scan_out_core_checks);
+    $display("FIGURE scan_out_gating_pclk_cycles %0d", scan_out_apb_checks);
+    $display("FIGURE scan_out_gating_misses %0d", scan_out_misses);
     $display("run %s: %0d lines accepted, %0d completed, %0d prefetch lines, %0d demand beats checked",
              test_name, accepted_lines, completed_lines, prefetch_lines, demand_reads_checked);
     if (failures == 0) $display("BENCH PASS");
@@ -1595,6 +1644,101 @@
     wait_cycles(4 * RESET_SETTLE_CYCLES);
   endtask
 
+  // Both resets off the clock edge, the APB side released first. The shadow and the
+  // working map take their reset values at once.
+  task automatic reset_both_domains();
+    @(posedge clk);
+    #(period_ns * 0.3ns);
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    reset_shadow();
+    working_map = 1'b0;
+    wait_cycles(40);
+    presetn = 1'b1;
+    wait_cycles(10);
+    rst_n = 1'b1;
+  endtask
+
+  // Scan shift after traffic, then a reset of both domains, after which the block must
+  // work again. Every scan_out bit must read 0 from the cycle in which scan_en falls.
+  localparam int SCAN_SHIFT_CYCLES = 300;
+  localparam int SCAN_CAPTURE_CYCLES = 8;
+
+  task automatic scan_shift_case();
+    longint shifted;
+    longint ones;
+    longint low_checked;
+    longint start;
+    longint completed_before;
+
+    // traffic with scan_en low
+    register_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 0, 1'b0, 1'b0));
+    wait_ready(3000);
+    random_traffic(40, 4'hF, 4, 30, 8, 1);
+    wait_drained(10000);
+
+    // Shift a random pattern and count the ones that reach scan_out. The scan controls
+    // change off the clock edge, as the resets do, because in a zero-delay netlist a
+    // change at the edge races the clock tree, and a monitor then sees scan_en low
+    // before the gates have followed it.
+    shifted = 0;
+    ones = 0;
+    @(posedge clk);
+    #(period_ns * 0.3ns);
+    scan_en = 1'b1;
+    test_mode = 1'b1;
+    scan_in = {5'($urandom), 32'($urandom)};
+    for (int step = 1; step <= SCAN_SHIFT_CYCLES; step++) begin
+      @(posedge clk);
+      shifted++;
+      #(period_ns * 0.3ns);
+      if (step < SCAN_SHIFT_CYCLES) begin
+        ones += longint'($countones(scan_out));
+        scan_in = {5'($urandom), 32'($urandom)};
+      end else begin
+        scan_en = 1'b0;
+        scan_in = '0;
+      end
+    end
+
+    // scan_en low with test_mode still high
+    low_checked = 0;
+    repeat (SCAN_CAPTURE_CYCLES) begin
+      #(period_ns * 0.1ns);
+      if (scan_out !== '0) begin
+        fail("scan output", $sformatf("scan_out 0x%h %0d cycles after scan_en fell", scan_out,
+                                      low_checked));
+      end
+      low_checked++;
+      @(posedge clk);
+      #(period_ns * 0.3ns);
+    end
+    test_mode = 1'b0;
+    wait_cycles(2);
+
+    // reset, then the registers and a read and a write on every channel
+    reset_both_domains();
+    wait_cycles(100);
+    check_register_defaults("after a scan shift and a reset of both domains");
+    start_scheduler(short_refresh_timing(), 1'b0, 0, 1'b0, 1'b0);
+    start = cycle;
+    completed_before = completed_lines;
+    for (int c = 0; c < CHANNELS; c++) begin
+      send_read(address_of(c, 1, 2, 99, 7), 10'(10'h3F3 + c));
+      send_write(address_of(c, 2, 1, 99, 3), 10'(10'h3F3 + c));
+    end
+    for (int c = 0; c < CHANNELS; c++) begin
+      wait_line_done(1'b0, 10'(10'h3F3 + c), start, 2000, "read after the scan shift");
+      wait_line_done(1'b1, 10'(10'h3F3 + c), start, 2000, "write after the scan shift");
+    end
+    wait_drained(3000);
+
+    $display("FIGURE scan_shift_cycles %0d", shifted);
+    $display("FIGURE scan_out_low_after_shift %0d", low_checked);
+    $display("FIGURE scan_out_ones_in_shift %0d", ones);
+    $display("FIGURE scan_reset_lines_done %0d", completed_lines - completed_before);
+  endtask
+
   task automatic run_reset_core();
     longint refreshes;
     logic [31:0] data;
@@ -1677,16 +1821,7 @@
       random_traffic(100, 4'hF, 4, 30, 8, 0);
       begin
         wait_cycles(60);
-        @(posedge clk);
-        #(period_ns * 0.3ns);
-        rst_n = 1'b0;
-        presetn = 1'b0;
-        reset_shadow();
-        working_map = 1'b0;
-        wait_cycles(40);
-        presetn = 1'b1;
-        wait_cycles(10);
-        rst_n = 1'b1;
+        reset_both_domains();
       end
     join
     wait_cycles(100);
@@ -1703,6 +1838,8 @@
     wait_drained(10000);
     register_write(REG_CTRL, 32'd0);
     for (int step = 0; step < 20; step++) apb_cut_off_case(0.5 * step);
+
+    scan_shift_case();
   endtask
 
   task automatic check_register_defaults(string when);
