Release 1.1 fine start: design file

diff --git a/design.json b/design.json
index 7bd0a08..5e2d758 100644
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
