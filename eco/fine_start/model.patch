Release 1.1 fine start: reference model

diff --git a/model/detector.py b/model/detector.py
index 4a39dbd..8ac0fe0 100644
--- a/model/detector.py
+++ b/model/detector.py
@@ -23,6 +23,12 @@ PEAKS_READY = 1133
 
 CONFIG_RESET = 0x0058_1802
 
+# Fraction estimate: quotient bits of the ratio, and the fraction range in sixteenths of a bin
+QUOTIENT_BITS = 4
+FRACTION_STEPS = 16
+FRACTION_MIN = -7
+FRACTION_MAX = 8
+
 
 def sine_table():
     return [math.floor(TWIDDLE_ONE * math.sin(2 * math.pi * m / POINTS) + 0.5) for m in range(POINTS // 4 + 1)]
@@ -60,6 +66,70 @@ def log_magnitude(value):
     return 16 * exponent + mantissa
 
 
+def kernel_level(offset):
+    """Log power of a bin at this offset from a tone, on the log scale of log_magnitude, for the unwindowed FFT."""
+    if abs(offset) < 1e-12:
+        return 0.0
+    gain = abs(math.sin(math.pi * offset) / (POINTS * math.sin(math.pi * offset / POINTS)))
+    return 16 * math.log2(gain)
+
+
+def kernel_ratio(fraction):
+    """(L+ - L-) / (2 L0 - L- - L+) of a noiseless tone at this fraction of a bin above the peak bin."""
+    rise = kernel_level(fraction) - kernel_level(fraction + 1)
+    fall = kernel_level(fraction) - kernel_level(fraction - 1)
+    return (rise - fall) / (rise + fall)
+
+
+def kernel_fraction(ratio):
+    """Inverse of kernel_ratio on 0 to one half, by bisection."""
+    low, high = 0.0, 0.5
+    for _ in range(60):
+        middle = (low + high) / 2
+        if kernel_ratio(middle) < ratio:
+            low = middle
+        else:
+            high = middle
+    return (low + high) / 2
+
+
+def fraction_table(quotient_bits=QUOTIENT_BITS):
+    """Fraction for each sign and quotient of the ratio: the middle of the fractions that give the quotient."""
+    steps = 1 << quotient_bits
+    table = {}
+    for quotient in range(steps):
+        low = kernel_fraction(quotient / steps)
+        high = 0.5 if quotient == steps - 1 else kernel_fraction((quotient + 1) / steps)
+        value = math.floor(FRACTION_STEPS * (low + high) / 2 + 0.5)
+        table[0, quotient] = min(value, FRACTION_MAX)
+        table[1, quotient] = max(-value, FRACTION_MIN)
+    return table
+
+
+FRACTION_TABLE = fraction_table()
+
+
+def ratio_quotient(rise, fall, quotient_bits):
+    """Restoring divide of |rise - fall| by rise + fall, as the peak pick does it."""
+    remainder = abs(rise - fall)
+    divisor = rise + fall
+    quotient = 0
+    for _ in range(quotient_bits):
+        trial = 2 * remainder - divisor
+        quotient = 2 * quotient + (trial >= 0)
+        remainder = trial if trial >= 0 else 2 * remainder
+    return quotient
+
+
+def estimate_fraction(below, level, above, bin_index):
+    """Fraction of a bin from a peak and its two neighbours; a peak on an edge bin takes its centre."""
+    if bin_index in (0, BINS - 1):
+        return 0
+    rise = level - below
+    fall = level - above
+    return FRACTION_TABLE[int(rise < fall), ratio_quotient(rise, fall, QUOTIENT_BITS)]
+
+
 def decode_config(config):
     return {"average_shift": config & 7, "threshold": (config >> 8) & 0xFF, "floor": (config >> 16) & 0xFF}
 
@@ -80,6 +150,7 @@ class Detector:
         self.valid = np.zeros(CHANNELS, dtype=bool)
         self.peak_valid = [0, 0, 0]
         self.peak_bin = [0, 0, 0]
+        self.peak_fraction = [0, 0, 0]
 
     def fft(self, samples):
         samples = np.asarray(samples)
@@ -140,7 +211,8 @@ class Detector:
                 candidates.append((-int(value), b))
         candidates.sort()
         peaks = [b for _, b in candidates[:3]]
-        return peaks, mean, len(candidates)
+        fractions = [estimate_fraction(padded[b], padded[b + 1], padded[b + 2], b) for b in peaks]
+        return peaks, fractions, mean, len(candidates)
 
     def run_window(self, samples, channel, notch_enable, config, end_cycle=None):
         """end_cycle: window end in cycles after the last captured strobe (<= 0 ends the capture)."""
@@ -150,6 +222,7 @@ class Detector:
             "arm_missed": True,
             "peak_valid": [0, 0, 0],
             "peak_bin": [0, 0, 0],
+            "peak_fraction": [0, 0, 0],
             "arm_offset_samples": ARM_OFFSET_SAMPLES,
             "arm_cycles": ARM_CYCLES,
             "history_written": "none",
@@ -176,19 +249,22 @@ class Detector:
         self.history[channel] = new
         self.valid[channel] = True
         result["history_written"] = "full"
-        peaks, mean, count = self.pick_peaks(new, fields["threshold"], fields["floor"], level)
+        peaks, fractions, mean, count = self.pick_peaks(new, fields["threshold"], fields["floor"], level)
         result["mean"] = mean
         result["candidates"] = count
         if end_cycle is not None and end_cycle <= ARM_CYCLES:
             return result
 
+        # the list shows without notch_enable too, and only arms with it
         peak_valid = [0, 0, 0]
         peak_bin = [0, 0, 0]
-        if notch_enable:
-            for n, b in enumerate(peaks):
-                peak_bin[n] = b
-                peak_valid[n] = 1
-        result.update(arm=True, arm_missed=False, peak_valid=peak_valid, peak_bin=peak_bin)
+        peak_fraction = [0, 0, 0]
+        for n, b in enumerate(peaks):
+            peak_bin[n] = b
+            peak_fraction[n] = fractions[n]
+            peak_valid[n] = int(bool(notch_enable))
+        result.update(arm=True, arm_missed=False, peak_valid=peak_valid, peak_bin=peak_bin,
+                      peak_fraction=peak_fraction)
         return result
 
 
@@ -219,10 +295,45 @@ def write_sine_module(path):
         handle.write("\n".join(lines))
 
 
+def write_fraction_module(path):
+    width = QUOTIENT_BITS + 1
+    lines = [
+        "// Fraction of a bin from the quotient of the level ratio",
+        "// Generated by model/detector.py --write-fraction; edit the generator, not this file.",
+        "",
+        "module rx_detector_fraction (",
+        "  input  logic       negative,",
+        f"  input  logic [{QUOTIENT_BITS - 1}:0] quotient,",
+        "  output logic [3:0] fraction",
+        ");",
+        "",
+        "  always_comb begin",
+        "    case ({negative, quotient})",
+    ]
+    for negative in (0, 1):
+        for quotient in range(1 << QUOTIENT_BITS):
+            code = FRACTION_TABLE[negative, quotient] & (FRACTION_STEPS - 1)
+            lines.append(f"      {width}'d{(negative << QUOTIENT_BITS) | quotient}: fraction = 4'd{code};")
+    lines += [
+        "      default: fraction = 4'd0;",
+        "    endcase",
+        "  end",
+        "",
+        "endmodule",
+        "",
+    ]
+    with open(path, "w") as handle:
+        handle.write("\n".join(lines))
+
+
 if __name__ == "__main__":
     if len(sys.argv) == 3 and sys.argv[1] == "--write-sine":
         write_sine_module(sys.argv[2])
         print(f"wrote {sys.argv[2]}")
+    elif len(sys.argv) == 3 and sys.argv[1] == "--write-fraction":
+        write_fraction_module(sys.argv[2])
+        print(f"wrote {sys.argv[2]}")
     else:
         print("usage: detector.py --write-sine rtl/rx_detector_sine.sv")
+        print("       detector.py --write-fraction rtl/rx_detector_fraction.sv")
         sys.exit(1)
diff --git a/model/notch.py b/model/notch.py
index 4249455..3564227 100644
--- a/model/notch.py
+++ b/model/notch.py
@@ -8,6 +8,7 @@ CHANNELS = 80
 BINS = 32
 POINTS = 256
 SAMPLE_CYCLES = 18
+FRACTION_STEPS = 16
 
 COEFFICIENT_ONE = 1 << 14
 FRACTION = 10
@@ -46,8 +47,19 @@ def bin_edge(m):
     return rounded(COEFFICIENT_ONE * math.sin(2 * math.pi * (m - 16.5) / POINTS))
 
 
+def start_coefficient(b, fraction):
+    angle = 2 * math.pi * (b - 16 + fraction / FRACTION_STEPS) / POINTS
+    return rounded(COEFFICIENT_ONE * math.cos(angle)), rounded(COEFFICIENT_ONE * math.sin(angle))
+
+
 BIN_COEFFICIENT = [bin_coefficient(b) for b in range(BINS)]
 BIN_EDGE = [bin_edge(m) for m in range(BINS + 1)]
+START_COEFFICIENT = {(b, f): start_coefficient(b, f) for b in range(BINS) for f in range(-7, 9)}
+
+
+def fraction_value(code):
+    """Fraction of a 4-bit code: 0 to 8 as they are, 9 to 15 for -7 to -1."""
+    return code - FRACTION_STEPS if code > FRACTION_STEPS // 2 else code
 
 
 def saturate(value, low=-SAMPLE_LIMIT, high=SAMPLE_LIMIT):
@@ -116,6 +128,7 @@ class NotchConfig:
         self.acquisition_samples = ((word >> 14) & 0xF) * 16
         self.payload_pole_step = (word >> 18) & 3
         self.payload_mu_step = (word >> 20) & 3
+        self.coarse_start = (word >> 22) & 1
 
     def pole(self, payload):
         return min(self.pole_shift + self.payload_pole_step, 15) if payload else self.pole_shift
@@ -167,7 +180,7 @@ class NotchBank:
                               check_failed=self.valid[address] and not checked))
         return words
 
-    def arm(self, channel, peak_valid, peak_bin, config):
+    def arm(self, channel, peak_valid, peak_bin, config, peak_fraction=(0, 0, 0)):
         self.config = NotchConfig(config)
         self.channel = channel
         self.samples = 0
@@ -188,7 +201,8 @@ class NotchBank:
                         choice = index
                         break
             if choice is None:
-                real, imaginary = BIN_COEFFICIENT[peak_bin[section]]
+                fraction = 0 if self.config.coarse_start else peak_fraction[section]
+                real, imaginary = START_COEFFICIENT[peak_bin[section], fraction]
                 self.accumulator[section] = (real << FRACTION, imaginary << FRACTION)
             else:
                 taken[choice] = True
@@ -282,17 +296,20 @@ def write_rom(stream):
     lines = ["// Notch bin tables", "// Generated by model/notch.py rom. Do not edit.", "",
              "module rx_notch_rom (",
              "  input  logic [4:0]         bin,",
+             "  input  logic [3:0]         fraction,",
              "  input  logic [5:0]         edge_index,",
              "  output logic signed [15:0] coefficient_re,",
              "  output logic signed [15:0] coefficient_im,",
              "  output logic signed [15:0] edge_value",
              ");", "",
-             "  always_comb begin", "    case (bin)"]
-    for b, (real, imaginary) in enumerate(BIN_COEFFICIENT):
-        lines.append(f"      5'd{b}: begin")
-        lines.append(f"        coefficient_re = {'-' if real < 0 else ''}16'sd{abs(real)};")
-        lines.append(f"        coefficient_im = {'-' if imaginary < 0 else ''}16'sd{abs(imaginary)};")
-        lines.append("      end")
+             "  always_comb begin", "    case ({bin, fraction})"]
+    for b in range(BINS):
+        for code in range(FRACTION_STEPS):
+            real, imaginary = START_COEFFICIENT[b, fraction_value(code)]
+            lines.append(f"      9'd{b * FRACTION_STEPS + code}: begin")
+            lines.append(f"        coefficient_re = {'-' if real < 0 else ''}16'sd{abs(real)};")
+            lines.append(f"        coefficient_im = {'-' if imaginary < 0 else ''}16'sd{abs(imaginary)};")
+            lines.append("      end")
     lines += ["      default: begin", "        coefficient_re = '0;", "        coefficient_im = '0;", "      end",
               "    endcase", "  end", "",
               "  always_comb begin", "    case (edge_index)"]
diff --git a/model/rxbb.py b/model/rxbb.py
index 6c54780..3d15ec8 100644
--- a/model/rxbb.py
+++ b/model/rxbb.py
@@ -186,7 +186,8 @@ class Receiver:
             window.arm = self.detector.run_window(samples, window.channel, notch_enable, self.config["detector"],
                                                   end_cycle=end)
         if window.arm is not None and window.arm["arm"] and index == window.arm["arm_offset_samples"]:
-            self.notch.arm(window.channel, window.arm["peak_valid"], window.arm["peak_bin"], self.config["notch"])
+            self.notch.arm(window.channel, window.arm["peak_valid"], window.arm["peak_bin"], self.config["notch"],
+                           window.arm["peak_fraction"])
 
         notch_output = self.notch.push(*output, sync_found=self.demod.sync_seen(index))
         window.notch_out.append(notch_output)
@@ -229,7 +230,10 @@ class Receiver:
         arm = window.arm
         valid = arm["peak_valid"] if arm is not None else [0, 0, 0]
         bins = arm["peak_bin"] if arm is not None else [0, 0, 0]
+        fractions = arm["peak_fraction"] if arm is not None else [0, 0, 0]
         value = sum(int(bit) << index for index, bit in enumerate(valid))
         for index, bin_index in enumerate(bins):
             value |= (int(bin_index) & 0x1F) << (4 + 5 * index)
+        for index, fraction in enumerate(fractions):
+            value |= (int(fraction) & 0xF) << (20 + 4 * index)
         return value
diff --git a/model/tune_notch.py b/model/tune_notch.py
index 5d43acf..97c6312 100644
--- a/model/tune_notch.py
+++ b/model/tune_notch.py
@@ -83,8 +83,8 @@ class RecordingNotchBank(notch_model.NotchBank):
         self.trace = []
         self.tones = tones
 
-    def arm(self, channel, peak_valid, peak_bin, config):
-        super().arm(channel, peak_valid, peak_bin, config)
+    def arm(self, channel, peak_valid, peak_bin, config, peak_fraction=(0, 0, 0)):
+        super().arm(channel, peak_valid, peak_bin, config, peak_fraction)
         if self.tones is None:
             return
 
