Release 1.1 fine start: design file

diff --git a/design.json b/design.json
index 7bd0a08..c1a14e2 100644
--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
     "rtl/rx_demod_taps.sv",
     "rtl/rx_detector.sv",
     "rtl/rx_detector_butterfly.sv",
+    "rtl/rx_detector_fraction.sv",
     "rtl/rx_detector_history.sv",
     "rtl/rx_detector_peak.sv",
     "rtl/rx_detector_sine.sv",
@@ -103,7 +104,8 @@
       "+test=resets",
       "+test=reset_crossings",
       "+test=registers",
-      "+test=revisits"
+      "+test=revisits",
+      "+test=coarse_start"
     ]
   },
   "spec": "doc/plan.rst",
