diff --git a/designs/grebe_channel.json b/designs/grebe_channel.json
index 700ea61..ff17a07 100644
--- a/designs/grebe_channel.json
+++ b/designs/grebe_channel.json
@@ -56,6 +56,7 @@
       "tb/grebe_data_model.sv",
       "tb/grebe_latency_monitor.sv",
       "tb/grebe_x_monitor.sv",
+      "tb/grebe_scan_monitor.sv",
       "tb/grebe_tb.sv"
     ],
     "inc": [],
@@ -84,7 +85,7 @@
   ],
   "platform": "asap7",
   "flow": {
-    "config": "flow/grebe_channel/config.mk",
+    "config": "flow/grebe_channel_power/config.mk",
     "sdc": [
       "constraints/grebe_channel.sdc"
     ]
