--- a/design.json
+++ b/design.json
@@ -1,22 +1,22 @@
 {
   "top": "toyon_tld",
   "files": [
-    "rtl/tld_sync.sv",
-    "rtl/tld_reset_sync.sv",
-    "rtl/tld_clock_mux.sv",
-    "rtl/tld_clock_gate.sv",
-    "rtl/tld_sram_128x64.sv",
-    "rtl/tld_flit_unpack.sv",
-    "rtl/tld_header_decode.sv",
-    "rtl/tld_addr_restore.sv",
-    "rtl/tld_record_format.sv",
-    "rtl/tld_direction.sv",
-    "rtl/tld_tag_tracker.sv",
-    "rtl/tld_latency_out.sv",
-    "rtl/tld_ts_sync.sv",
-    "rtl/tld_control.sv",
-    "rtl/tld_region_enable.sv",
-    "rtl/toyon_tld.sv"
+    "build/eco1/src/rtl/tld_sync.sv",
+    "build/eco1/src/rtl/tld_reset_sync.sv",
+    "build/eco1/src/rtl/tld_clock_mux.sv",
+    "build/eco1/src/rtl/tld_clock_gate.sv",
+    "build/eco1/src/rtl/tld_sram_128x64.sv",
+    "build/eco1/src/rtl/tld_flit_unpack.sv",
+    "build/eco1/src/rtl/tld_header_decode.sv",
+    "build/eco1/src/rtl/tld_addr_restore.sv",
+    "build/eco1/src/rtl/tld_record_format.sv",
+    "build/eco1/src/rtl/tld_direction.sv",
+    "build/eco1/src/rtl/tld_tag_tracker.sv",
+    "build/eco1/src/rtl/tld_latency_out.sv",
+    "build/eco1/src/rtl/tld_ts_sync.sv",
+    "build/eco1/src/rtl/tld_control.sv",
+    "build/eco1/src/rtl/tld_region_enable.sv",
+    "build/eco1/src/rtl/toyon_tld.sv"
   ],
   "inc": [],
   "clocks": [
@@ -56,9 +56,9 @@
   "bench": {
     "top": "toyon_tld_tb",
     "files": [
-      "model/tld_ref_model.sv",
-      "tb/tld_tb_pkg.sv",
-      "tb/toyon_tld_tb.sv"
+      "build/eco1/src/model/tld_ref_model.sv",
+      "build/eco1/src/tb/tld_tb_pkg.sv",
+      "build/eco1/src/tb/toyon_tld_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -79,7 +79,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/tld_ref_model.sv",
+  "model": "build/eco1/src/model/tld_ref_model.sv",
   "macros": [
     "fakeregfile_128x64"
   ],
