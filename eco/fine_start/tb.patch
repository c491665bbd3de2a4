Release 1.1 fine start: testbench and unit benches

diff --git a/tb/rxbb_tb.sv b/tb/rxbb_tb.sv
index 20f78f5..8ea7cc8 100644
--- a/tb/rxbb_tb.sv
+++ b/tb/rxbb_tb.sv
@@ -216,7 +216,9 @@ module rxbb_tb;
       bench_fail("no +test=NAME given");
       finish_run();
     end
-    case_folder = {"tests/cases/", test_name};
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
+    case_folder = {case_folder, "/", test_name};
     $display("bench: test %s, clk_core period %0.3f ns", test_name, period_ns);
 
     case (test_name)
diff --git a/tb/rxbb_tb_directed.svh b/tb/rxbb_tb_directed.svh
index 873c742..a446422 100644
--- a/tb/rxbb_tb_directed.svh
+++ b/tb/rxbb_tb_directed.svh
@@ -17,6 +17,9 @@ typedef struct {
 
 localparam int REGISTER_COUNT = 22;
 
+// A case that holds a clean tone at bin 12.5 on channels 44 and 48 gives the core cycle it starts on
+longint tie_tone_cycle = 0;
+
 function automatic register_t register_entry(input int index);
   register_t entry;
   entry.reset_mask = 32'hFFFFFFFF;
@@ -156,6 +159,18 @@ task automatic run_registers();
   end
   expect_error(PAYLOAD, 1, 3'd2);
   expect_error(12'h7FC, 1, 3'd2);
+
+  // an ERROR with the next read already in its address phase, to a register and to the payload buffer
+  host_clear();
+  host_queue(0, ID + 12'd1, 0);
+  host_queue(0, ID, 0);
+  host_queue(1, CTRL + 12'd2, 32'h37);
+  host_queue(0, PAYLOAD, 0);
+  host_queue(0, 12'h100, 0);
+  host_queue(0, ID, 0);
+  host_run();
+  if (response_data[1] !== ID_VALUE || response_data[5] !== ID_VALUE)
+    bench_fail($sformatf("ID reads %08h and %08h right after an ERROR", response_data[1], response_data[5]));
   host_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the ERROR responses");
   check_reset_values("after refused transfers");
 
@@ -176,6 +191,48 @@ task automatic run_registers();
 
   $display("bench: every transfer gets ERROR while the core is in reset");
   check_core_reset_errors();
+
+  // release 1.0's case has no half-bin tone, so its run leaves these checks out
+  if (tie_tone_cycle > 0) begin
+    $display("bench: a fresh section starts between bins at a half-bin tie, and on the bin centre with coarse_start");
+    check_tie_start();
+  end else begin
+    $display("bench: the case has no half-bin tone, so the start checks are not run");
+  end
+endtask
+
+localparam logic [31:0] TUNED_NOTCH_CONFIG = 32'h0028_2BB7;
+localparam logic [31:0] COARSE_START = 32'h0040_0000;
+
+// Both bins read equal, so the peak is bin 12 at +8/16; the fine start sits on the tone and the coarse one on bin 12
+task automatic check_tie_start();
+  watchdog_cycles = tie_tone_cycle + 40_000;
+  while (core_cycle < tie_tone_cycle + 600)
+    @(negedge clk_core);
+  host_write(CTRL, 32'h0000_0003);
+  host_write(NOTCH_CONFIG, TUNED_NOTCH_CONFIG);
+  tie_window(44, 16'(-896));
+  host_write(NOTCH_CONFIG, TUNED_NOTCH_CONFIG | COARSE_START);
+  tie_window(48, 16'(-1024));
+  host_write(CTRL, 32'h0);
+endtask
+
+// PEAKS: peak 0 valid on bin 12 with fraction +8 (4'b1000), and no other peak
+localparam logic [31:0] TIE_PEAKS = 32'h0080_00C1;
+
+task automatic tie_window(input int channel, input logic [15:0] angle);
+  longint start;
+  link_start(channel, core_cycle + 2);
+  start = core_cycle;
+
+  // arming ends within 6,000 cycles of the start; read before the section moves far
+  while (core_cycle < start + 6100)
+    @(negedge clk_core);
+  host_expect(PEAKS, TIE_PEAKS, 32'hFFFF_FFFF, $sformatf("PEAKS on channel %0d", channel));
+  check_coefficient(NOTCH_COEF0, {16'd24, angle}, 32'h0148_4000);
+  link_stop(core_cycle + 2);
+  repeat (40)
+    @(negedge clk_core);
 endtask
 
 logic [11:0] unmapped_addresses [6] = '{12'h100, 12'h200, 12'h3FC, 12'h800, 12'hC00, 12'hFFC};
@@ -305,6 +362,7 @@ localparam int PROBE_CORE_FIRST = 3;
 localparam int PROBE_CORE_HOST = 4;
 localparam int PROBE_ADC = 5;
 localparam int PROBE_ALL = 6;
+localparam int PROBE_TIE = 7;
 
 int adc_resume_sample = -1;
 int adc_stop_sample = -1;
@@ -323,6 +381,8 @@ task automatic run_probe(input int kind, input logic [31:0] data, input logic [3
       probe_adc(int'(data));
     PROBE_ALL:
       pulse_resets(3'b111, RESET_CORE_CYCLES > RESET_HOST_CYCLES ? RESET_CORE_CYCLES : RESET_HOST_CYCLES);
+    PROBE_TIE:
+      tie_tone_cycle = longint'(data);
     default:
       bench_fail($sformatf("unknown probe %0d", kind));
   endcase
diff --git a/tb/rxbb_tb_script.svh b/tb/rxbb_tb_script.svh
index 2fcc0f0..400ce2c 100644
--- a/tb/rxbb_tb_script.svh
+++ b/tb/rxbb_tb_script.svh
@@ -30,6 +30,7 @@ localparam logic [7:0] OP_SYMBOLS_GAP = 8'h16;
 localparam logic [7:0] OP_PROBE    = 8'h17;
 localparam logic [7:0] OP_COEF_BIN = 8'h18;
 localparam logic [7:0] OP_COEF_PEAKS = 8'h19;
+localparam logic [7:0] OP_FRACTION = 8'h1A;
 
 logic [127:0] script [SCRIPT_DEPTH];
 logic [7:0]   expect_symbols [EXPECT_SYMBOL_DEPTH];
@@ -132,6 +133,8 @@ task automatic play_script();
         check_coefficient_bin(argument[4:0], data, extra);
       OP_COEF_PEAKS:
         check_coefficient_peaks(data[15:0], extra);
+      OP_FRACTION:
+        check_fraction(int'(data), int'(extra));
       default:
         bench_fail($sformatf("script line %0d has unknown op %02h", index, op));
     endcase
@@ -486,3 +489,31 @@ task automatic check_coefficient_peaks(input logic [15:0] tolerance, input logic
       check_coefficient(NOTCH_COEF0 + 12'(slot * 4), {tolerance, 16'((int'(bin_index) - 16) * 256)}, radius);
   end
 endtask
+
+// Fraction of a peak in sixteenths of a bin, from -7 to +8
+function automatic int peak_fraction(input logic [3:0] field);
+  return field == 4'b1000 ? 8 : int'($signed(field));
+endfunction
+
+// Some valid peak, bin plus fraction, lies within tolerance of the tone (both in 1/256 of a bin)
+task automatic check_fraction(input int position, input int tolerance);
+  logic [31:0] peaks;
+  int best;
+  host_read(PEAKS, peaks);
+  best = -1;
+  for (int slot = 0; slot < 3; slot++) begin
+    int estimate;
+    int error;
+    if (!peaks[slot])
+      continue;
+    estimate = int'(peaks[4 + slot * 5 +: 5]) * 256 + peak_fraction(peaks[20 + slot * 4 +: 4]) * 16;
+    error = estimate > position ? estimate - position : position - estimate;
+    if (best < 0 || error < best)
+      best = error;
+  end
+  if (best < 0 || best > tolerance)
+    bench_fail($sformatf("PEAKS reads %08h, no peak within %0d/256 bin of the tone at %0d/256", peaks, tolerance,
+                         position));
+  else
+    $display("bench: PEAKS reads %08h, nearest estimate %0d/256 bin from the tone", peaks, best);
+endtask
diff --git a/tests/unit/detector_cases.py b/tests/unit/detector_cases.py
index e6a1e65..6f39477 100644
--- a/tests/unit/detector_cases.py
+++ b/tests/unit/detector_cases.py
@@ -14,6 +14,16 @@ import detector  # noqa: E402
 FLOOR_AT_LEVEL = {"floor_equal_level": "level", "floor_equal_history": "history"}
 
 STRIDE = 12 + detector.POINTS
+
+# Threshold of 8 over the mean, so that a tone that appears on a revisit passes the averaged history
+REVISIT_CONFIG = 0x0058_0802
+
+# Windows whose peaks must estimate their tones within three sixteenths of a bin. The averaged revisit keeps the ratio
+# of the level steps only to the rounding of the average, so it is held to the tone and not to the first visit. Each
+# tone's leakage moves the other's neighbour levels, and the first visit of the 7.8 tone reads 7.94 with four
+# quotient bits.
+NEAR_TONE = ("revisit_tone_appears", "first_visit_same_tones")
+FRACTION_TOLERANCE = 3
 END_NONE = 0
 END_CAPTURE = 1
 END_CYCLE = 2
@@ -74,6 +84,10 @@ def build_windows(rng):
         ("floor_quiet_visit", 64, 1, config, END_NONE, 0, 0, [], 10),
         ("floor_equal_level", 64, 1, (config & ~0xFF00) | 0x0800, END_NONE, 0, 0, [(13, 400)], 10),
         ("floor_equal_history", 64, 1, (config & ~0xFF07) | 0x0807, END_NONE, 0, 0, [], 10),
+        ("revisit_flat", 70, 1, config, END_NONE, 0, 0, [], 0),
+        ("revisit_tone_appears", 70, 1, REVISIT_CONFIG, END_NONE, 0, 0, [(20.3, 9000), (7.8, 6000)], 0),
+        ("first_visit_same_tones", 71, 1, REVISIT_CONFIG, END_NONE, 0, 0, [(20.3, 9000), (7.8, 6000)], 0),
+        ("tie_half_bin", 72, 1, config, END_NONE, 0, 0, [(14.5, 9000)], 0),
     ]
 
     # Add random windows on a few channels, so that most of them revisit one
@@ -144,6 +158,7 @@ def main():
         for n in range(3):
             peak_word |= result["peak_valid"][n] << (16 + n)
             peak_word |= result["peak_bin"][n] << (5 * n)
+            peak_word |= (result["peak_fraction"][n] & 0xF) << (20 + 4 * n)
         status_word = 0
         if "mean" in result and (end_cycle is None or end_cycle > detector.PEAKS_READY):
             status_word = (1 << 31) | (result["candidates"] << 16) | (result["mean"] << 8)
@@ -155,8 +170,23 @@ def main():
         expected += block_words + fft_words
         names.append(name)
         peaks = [result["peak_bin"][n] for n in range(3) if result["peak_valid"][n]]
+        fractions = [result["peak_fraction"][n] for n in range(3) if result["peak_valid"][n]]
         print(f"case {len(names) - 1:2d} {name:26s} channel {channel:2d} arm {int(result['arm'])} "
-              f"history {result['history_written']:4s} peaks {peaks}")
+              f"history {result['history_written']:4s} peaks {peaks} fractions {fractions}")
+
+        # hold the model to the rules that these windows are built for
+        if name in NEAR_TONE:
+            positions = sorted(position for position, _ in specification)
+            estimates = sorted(b + f / detector.FRACTION_STEPS for b, f in zip(peaks, fractions))
+            if len(estimates) != len(positions) or any(abs(estimate - position) * detector.FRACTION_STEPS >
+                                                       FRACTION_TOLERANCE for estimate, position in
+                                                       zip(estimates, positions)):
+                raise ValueError(f"{name}: estimates {estimates} for tones at {positions}")
+        if name == "tie_half_bin":
+            history = model.history[channel]
+            tied = [n for n, b in enumerate(peaks) if b < detector.BINS - 1 and history[b] == history[b + 1]]
+            if not tied or fractions[tied[0]] != detector.FRACTION_MAX:
+                raise ValueError(f"{name}: no tie with +8/16 among peaks {peaks} fractions {fractions}")
 
     def write(path, values):
         with open(out / path, "w") as handle:
diff --git a/tests/unit/detector_run.sh b/tests/unit/detector_run.sh
index ff24aaa..69ea20d 100755
--- a/tests/unit/detector_run.sh
+++ b/tests/unit/detector_run.sh
@@ -6,18 +6,38 @@ out=${DETECTOR_OUT:-build/detector/unit}
 rtl=${DETECTOR_RTL:-rtl}
 sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 
+# Build and run the bench on the detector RTL in $1, and report the bench's verdict in the exit code
+run_bench() {
+  echo "building the bench on $1"
+  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
+    +define+FUNCTIONAL --top-module detector_tb -Mdir "$2/obj" -o detector_tb \
+    tests/unit/detector_tb.sv "$1"/rx_detector*.sv rtl/rx_sram_2p_256x32.sv rtl/rx_sram_1p_256x64.sv \
+    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
+    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
+    > "$2/build.log" 2>&1 || { tail -30 "$2/build.log"; echo "DETECTOR FAIL: build"; exit 1; }
+  echo "running $windows windows"
+  "$2/obj/detector_tb" +verilator+quiet +cases="$out" +windows="$windows" | tee "$2/run.log"
+  grep -q "^DETECTOR PASS" "$2/run.log" && ! grep -q "^DETECTOR FAIL\|^ERROR" "$2/run.log"
+}
+
 echo "generating cases"
 python3 tests/unit/detector_cases.py "$out"
 windows=$(wc -l < "$out/cases.txt")
 
-echo "building the bench"
-verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
-  +define+FUNCTIONAL --top-module detector_tb -Mdir "$out/obj" -o detector_tb \
-  tests/unit/detector_tb.sv "$rtl"/rx_detector*.sv rtl/rx_sram_2p_256x32.sv rtl/rx_sram_1p_256x64.sv \
-  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
-  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
-  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "DETECTOR FAIL: build"; exit 1; }
+if [ "$1" != "fault" ]; then
+  run_bench "$rtl" "$out"
+  exit $?
+fi
 
-echo "running $windows windows"
-"$out/obj/detector_tb" +verilator+quiet +cases="$out" +windows="$windows" | tee "$out/run.log"
-grep -q "^DETECTOR PASS" "$out/run.log" && ! grep -q "^DETECTOR FAIL\|^ERROR" "$out/run.log"
+# Give the half-bin tie +7/16 in place of +8/16; the tie window must then fail
+fault="$out/fault"
+mkdir -p "$fault/rtl"
+cp "$rtl"/rx_detector*.sv "$fault/rtl/"
+sed -i "s/fraction = 4'd8;/fraction = 4'd7;/" "$fault/rtl/rx_detector_fraction.sv"
+grep -q "fraction = 4'd7;" "$fault/rtl/rx_detector_fraction.sv" && ! grep -q "fraction = 4'd8;" "$fault/rtl/rx_detector_fraction.sv" \
+  || { echo "DETECTOR FAIL: the fault was not applied"; exit 1; }
+if run_bench "$fault/rtl" "$fault"; then
+  echo "DETECTOR FAIL: the bench passed a half-bin tie at +7/16"
+  exit 1
+fi
+echo "detector fault: the bench rejected a half-bin tie at +7/16"
diff --git a/tests/unit/detector_tb.sv b/tests/unit/detector_tb.sv
index 7c45359..d34df15 100644
--- a/tests/unit/detector_tb.sv
+++ b/tests/unit/detector_tb.sv
@@ -58,6 +58,7 @@ module detector_tb;
   logic        arm;
   logic [2:0]  arm_peak_valid;
   logic [14:0] arm_peak_bin;
+  logic [11:0] arm_peak_fraction;
   logic [15:0] arm_cycles;
   logic        arm_cycles_load;
   logic        arm_missed;
@@ -81,6 +82,7 @@ module detector_tb;
   int errors = 0;
   logic [2:0]  seen_peak_valid;
   logic [14:0] seen_peak_bin;
+  logic [11:0] seen_peak_fraction;
   logic [15:0] seen_arm_cycles;
   logic [2:0]  ready_peak_valid;
   logic [14:0] ready_peak_bin;
@@ -176,6 +178,7 @@ module detector_tb;
       arm_cycle <= cycle;
       seen_peak_valid <= arm_peak_valid;
       seen_peak_bin <= arm_peak_bin;
+      seen_peak_fraction <= arm_peak_fraction;
       seen_arm_cycles <= arm_cycles;
       if (!arm_cycles_load) begin
         $display("ERROR cycle %0d: arm without arm_cycles_load", cycle);
@@ -282,7 +285,9 @@ module detector_tb;
       check("arm cycle", 64'(arm_cycle - (start_cycle + SAMPLE_CYCLES * 255)), 64'(expected[base+2]));
       check("arm_cycles", 64'(seen_arm_cycles), 64'(expected[base+2]));
       check("peak valid", 64'(seen_peak_valid), 64'(expected[base+1][18:16]));
-      check("peak bins", 64'(seen_peak_bin & {{5{seen_peak_valid[2]}}, {5{seen_peak_valid[1]}}, {5{seen_peak_valid[0]}}}), 64'(expected[base+1][14:0]));
+      // the list shows with notch_enable low too, so bins and fractions are compared whatever the valid bits
+      check("peak bins", 64'(seen_peak_bin), 64'(expected[base+1][14:0]));
+      check("peak fractions", 64'(seen_peak_fraction), 64'(expected[base+1][31:20]));
     end
     if (expected[base+3][31]) begin
       check("mean", 64'(status[15:8]), 64'(expected[base+3][15:8]));
@@ -303,8 +308,9 @@ module detector_tb;
         check($sformatf("fft bin %0d", n), 64'(u_fft0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[n]), 64'(expected[base+12+n]));
       end
     end
-    $display("window %0d channel %0d: arm %0d missed %0d peaks %b %h, %s", window, window_channel, arm_count,
-             missed_count, seen_peak_valid, seen_peak_bin, errors == errors_before ? "ok" : "MISMATCH");
+    $display("window %0d channel %0d: arm %0d missed %0d peaks %b %h fractions %h, %s", window, window_channel,
+             arm_count, missed_count, seen_peak_valid, seen_peak_bin, seen_peak_fraction,
+             errors == errors_before ? "ok" : "MISMATCH");
   endtask
 
   initial begin
diff --git a/tests/unit/notch_cases.py b/tests/unit/notch_cases.py
index 5734b2e..dc03619 100644
--- a/tests/unit/notch_cases.py
+++ b/tests/unit/notch_cases.py
@@ -16,6 +16,8 @@ CONFIG = notch.CONFIG_RESET
 CONFIG_FAST = 0x0000_0345
 CONFIG_FAST_NO_NORMALIZE = 0x0000_0245
 PAYLOAD_STEP_LIMIT = 0x003F_2BEE
+TUNED = 0x0028_2BB7
+COARSE_START = 1 << 22
 
 
 def tones(length, start, components, noise, rng):
@@ -41,22 +43,27 @@ class Case:
         self.slots.append(dict(reset=1))
 
     def window(self, channel, components, noise, before_arm, after_arm, peaks, config=CONFIG,
-               end_offset=None, corrupt=None, sync_after=None):
+               end_offset=None, corrupt=None, sync_after=None, fractions=None):
         """One window: start, samples before the arm strobe, arm, tracking, end."""
         samples = tones(before_arm + after_arm, self.time, components, noise, self.rng)
         self.time += len(samples)
         listed = peaks or []
         valid = [1 if index < len(listed) else 0 for index in range(3)]
         bins = [listed[index] if index < len(listed) else 0 for index in range(3)]
+        fractions = list(fractions or []) + [0] * (3 - len(fractions or []))
         for index, sample in enumerate(samples):
             slot = dict(sample=sample, channel=channel, config=config)
+
+            # hold the peaks through the window, as the detector holds them from well before arming
+            if peaks is not None:
+                slot.update(peak_valid=valid, peak_bin=bins, peak_fraction=fractions)
             if sync_after is not None and index >= before_arm + sync_after:
                 slot["sync"] = 1
             if index == 0:
                 slot["start"] = 1
                 slot["corrupt"] = corrupt
             if index == before_arm and peaks is not None:
-                slot.update(arm=1, peak_valid=valid, peak_bin=bins)
+                slot["arm"] = 1
             if index == len(samples) - 1:
                 slot["end"] = notch.SAMPLE_CYCLES - 2 if end_offset is None else end_offset
             self.slots.append(slot)
@@ -75,7 +82,7 @@ def expected(case, multipliers):
         if slot.get("reset"):
             bank.reset()
             bank.memory = dict(bank.memory)
-            lines.append(("1 0 0 0 0 0 0 ff 0 0 0 0", "0 0 0 0 0 0 0 0 0 0"))
+            lines.append(("1 0 0 0 0 0 0 ff 0 0 0 0 0", "0 0 0 0 0 0 0 0 0 0"))
             tracking = False
             continue
         if slot.get("start"):
@@ -85,7 +92,7 @@ def expected(case, multipliers):
             saved = dict(bank.memory)
             if corrupt != NO_CORRUPT:
                 bank.memory = {address: word ^ (1 << corrupt) for address, word in saved.items()}
-            bank.arm(slot["channel"], slot["peak_valid"], slot["peak_bin"], slot["config"])
+            bank.arm(slot["channel"], slot["peak_valid"], slot["peak_bin"], slot["config"], slot["peak_fraction"])
             bank.memory = saved
             tracking = True
             events.append(("arm", list(bank.source), list(bank.check_failed)))
@@ -98,12 +105,13 @@ def expected(case, multipliers):
                 output = revised
                 busy = bank.busy
             events.append(("end", bank.coefficients()))
-        stimulus = "0 {} {} {:x} {:x} {:x} {:x} {:x} {:x} {:x} {:x} {}".format(
+        stimulus = "0 {} {} {:x} {:x} {:x} {:x} {:x} {:x} {:x} {:x} {} {:x}".format(
             slot.get("start", 0), slot.get("arm", 0),
             sum(v << index for index, v in enumerate(slot.get("peak_valid", [0, 0, 0]))),
             sum(b << (5 * index) for index, b in enumerate(slot.get("peak_bin", [0, 0, 0]))),
             slot["config"], end, corrupt if slot.get("start") else NO_CORRUPT, slot["channel"],
-            slot["sample"][0] & 0xFFFF, slot["sample"][1] & 0xFFFF, slot.get("sync", 0))
+            slot["sample"][0] & 0xFFFF, slot["sample"][1] & 0xFFFF, slot.get("sync", 0),
+            sum((f & 0xF) << (4 * index) for index, f in enumerate(slot.get("peak_fraction", [0, 0, 0]))))
         coefficients = ["{:08x}".format(((re & 0xFFFF) << 16) | (im & 0xFFFF)) for re, im in bank.coefficients()]
         armed = sum(int(a) << index for index, a in enumerate(bank.armed))
         mask = 0x7FFF if tracking else 0x01FF
@@ -180,6 +188,16 @@ def build_cases():
         case.window(50, [(14.6, 9000, 0.2), (17.3, 4000, 0.7)], 300, 5, 60, [15, 17], end_offset=offset)
         case.window(50, [(14.6, 9000, 0.2), (17.3, 4000, 0.7)], 300, 5, 3, [15, 17])
     cases.append(case)
+
+    # fresh sections start between bins, each of the three on its own code; coarse_start puts them on their bin
+    # centres; a revisit restores its stored words and leaves the fractions unused
+    case = Case("fine_start", 10)
+    tones_three = [(9.375, 9000, 0.0), (14.5, 6000, 1.0), (26.5625, 5000, 2.0)]
+    case.window(23, tones_three, 300, 10, 200, [9, 14, 27], config=TUNED, fractions=[6, 8, -7])
+    case.window(24, tones_three, 300, 10, 200, [9, 14, 27], config=TUNED | COARSE_START, fractions=[6, 8, -7])
+    case.window(23, tones_three, 300, 10, 100, [9, 14, 27], config=TUNED, fractions=[-3, 8, 5])
+    case.window(25, [(3.9375, 8000, 0.5)], 300, 10, 100, [4, 20, 30], config=TUNED, fractions=[-1, 7, 1])
+    cases.append(case)
     return cases
 
 
@@ -214,6 +232,11 @@ def check_claims(case, lines, events):
         print(f"  payload_mode: {differ} slots differ from the same windows without sync_found")
         if differ == 0:
             failures.append("sync_found changes nothing")
+    if case.name == "fine_start":
+        sources = [arm[1] for arm in arms]
+        print(f"  fine_start: sources per window {sources}")
+        if sources[:3] != [[0, 0, 0], [0, 0, 0], [1, 2, 3]]:
+            failures.append(f"restore decisions {sources}")
     if case.name == "restore_and_reset":
         sources = [arm[1][0] for arm in arms]
         failed = [arm[2] for arm in arms]
diff --git a/tests/unit/notch_tb.sv b/tests/unit/notch_tb.sv
index b07d29a..3c2a985 100644
--- a/tests/unit/notch_tb.sv
+++ b/tests/unit/notch_tb.sv
@@ -21,6 +21,7 @@ module notch_tb;
   logic        arm = 1'b0;
   logic [2:0]  arm_peak_valid = '0;
   logic [14:0] arm_peak_bin = '0;
+  logic [11:0] arm_peak_fraction = '0;
   logic [31:0] configuration = '0;
   logic        sync_found = 1'b0;
 
@@ -61,6 +62,7 @@ module notch_tb;
     .arm_peak_valid        (arm_peak_valid),
     .sync_found            (sync_found),
     .arm_peak_bin          (arm_peak_bin),
+    .arm_peak_fraction     (arm_peak_fraction),
     .configuration         (configuration),
     .notch_state_enable    (state_enable),
     .notch_state_write     (state_write),
@@ -130,6 +132,7 @@ module notch_tb;
     int arm_flag;
     int peak_valid_value;
     int peak_bin_value;
+    int peak_fraction_value;
     int end_cycle;
     int corrupt_bit;
     int channel;
@@ -170,10 +173,10 @@ module notch_tb;
     #1 rst_n = 1'b1;
 
     forever begin
-      count = $fscanf(stimulus_file, "%d %d %d %h %h %h %h %h %h %h %h %d", reset_slot, start_flag, arm_flag,
+      count = $fscanf(stimulus_file, "%d %d %d %h %h %h %h %h %h %h %h %d %h", reset_slot, start_flag, arm_flag,
                       peak_valid_value, peak_bin_value, config_value, end_cycle, corrupt_bit, channel,
-                      sample_i, sample_q, sync_flag);
-      if (count != 12) begin
+                      sample_i, sample_q, sync_flag, peak_fraction_value);
+      if (count != 13) begin
         break;
       end
       count = $fscanf(expect_file, "%d %h %h %h %h %h %h %h %h %h", compare, want_i, want_q,
@@ -213,6 +216,7 @@ module notch_tb;
             arm = arm_flag != 0;
             arm_peak_valid = 3'(peak_valid_value);
             arm_peak_bin = 15'(peak_bin_value);
+            arm_peak_fraction = 12'(peak_fraction_value);
             if (start_flag != 0) begin
               corrupt_mask = corrupt_bit == 'hff ? '0 : 64'd1 << corrupt_bit;
             end
diff --git a/tests/unit/peak_cases.py b/tests/unit/peak_cases.py
new file mode 100644
index 0000000..a313430
--- /dev/null
+++ b/tests/unit/peak_cases.py
@@ -0,0 +1,129 @@
+#!/usr/bin/env python3
+"""Peak pick and fraction estimate unit bench cases."""
+
+import sys
+from pathlib import Path
+
+import numpy as np
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
+import detector  # noqa: E402
+
+# Kinds of trial, each held to the model and to its own rule on the RTL outputs
+PLAIN = 0
+SCALED = 1
+TIE = 2
+EDGE = 3
+
+WORDS = 12
+BACKGROUND = 40
+
+
+def tone_levels(position, peak_level):
+    """History levels of a noiseless tone at a fractional bin, with the unwindowed FFT's leakage."""
+    levels = []
+    for b in range(detector.BINS):
+        offset = b - position
+        gain = detector.kernel_level(offset) if abs(offset) > 1e-9 else 0.0
+        levels.append(peak_level + gain)
+    return np.clip(np.round(levels), BACKGROUND, 255).astype(np.int64)
+
+
+def snap(levels, base, step):
+    """Move every level onto base plus a multiple of step, so that the average scales it exactly."""
+    return base + step * np.round((levels - base) / step).astype(np.int64)
+
+
+def scaled(levels, base, shift):
+    """History after one revisit on a flat history at base, as the detector averages it."""
+    model = detector.Detector()
+    old = np.full(detector.BINS, base, dtype=np.int64)
+    return model.average(old, levels, shift, first=False)
+
+
+def trial(kind, history, threshold=0, reference=0):
+    history = np.asarray(history, dtype=np.int64)
+    if history.min() < 0 or history.max() > 255:
+        raise ValueError("history level outside 8 bits")
+    peaks, fractions, mean, count = detector.Detector().pick_peaks(history, threshold, 0, history)
+    return dict(kind=kind, history=history, threshold=threshold, reference=reference, peaks=peaks,
+                fractions=fractions, mean=mean, count=count)
+
+
+def build_trials(rng):
+    trials = []
+
+    # a tone swept across one bin, first on a flat history, then on its revisit with each average shift
+    for step in range(-32, 33):
+        position = 13 + step / 64
+        for shift in (1, 2, 3):
+            first = snap(tone_levels(position, 200), BACKGROUND, 1 << shift)
+            trials.append(trial(PLAIN, first))
+            reference = len(trials) - 1
+            trials.append(trial(SCALED, scaled(first, BACKGROUND, shift), reference=reference))
+
+    # a peak that ties with its upper neighbour goes to the lower bin, half a bin below the tone
+    for level in (60, 120, 200, 255):
+        for below in (1, 9, 40):
+            history = np.full(detector.BINS, 20, dtype=np.int64)
+            bin_index = int(rng.integers(2, 29))
+            history[bin_index - 1] = level - below
+            history[bin_index] = level
+            history[bin_index + 1] = level
+            trials.append(trial(TIE, history))
+
+    # a peak on either edge bin has one neighbour and takes its centre
+    for bin_index in (0, 31):
+        for position in (-0.4, 0.0, 0.3):
+            history = tone_levels(bin_index + position, 200)
+            trials.append(trial(EDGE, history))
+
+    # random histories with up to three peaks, held to the model alone
+    for _ in range(120):
+        history = rng.integers(0, 256, detector.BINS)
+        trials.append(trial(PLAIN, history, threshold=int(rng.integers(0, 40))))
+    return trials
+
+
+def peaks_word(result):
+    word = 0
+    for slot, (bin_index, fraction) in enumerate(zip(result["peaks"], result["fractions"])):
+        word |= 1 << slot
+        word |= bin_index << (4 + 5 * slot)
+        word |= (fraction & 0xF) << (20 + 4 * slot)
+    return word
+
+
+def main():
+    out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/peak/unit")
+    out.mkdir(parents=True, exist_ok=True)
+    trials = build_trials(np.random.default_rng(20261226))
+    words = []
+    for index, item in enumerate(trials):
+        history = item["history"]
+        words.append(item["kind"] | (item["threshold"] << 8) | (item["reference"] << 16))
+        for base in range(0, detector.BINS, 4):
+            words.append(sum(int(history[base + n]) << (8 * n) for n in range(4)))
+        words.append(peaks_word(item))
+        words.append(item["mean"] | (item["count"] << 8))
+        words.append(int(history.sum()))
+
+        # the rules must hold on the model before the RTL is held to them
+        if item["kind"] == SCALED and item["fractions"][:1] != trials[item["reference"]]["fractions"][:1]:
+            raise ValueError(f"trial {index}: the model's fraction moves with the average")
+        if item["kind"] == TIE and item["fractions"][:1] != [detector.FRACTION_MAX]:
+            raise ValueError(f"trial {index}: the model does not give the tie +8/16")
+        if item["kind"] == EDGE and item["fractions"][:1] != [0]:
+            raise ValueError(f"trial {index}: the model moves an edge peak off its centre")
+    with open(out / "trials.hex", "w") as handle:
+        handle.write("// generated by tests/unit/peak_cases.py\n")
+        handle.writelines(f"{word:08x}\n" for word in words)
+    with open(out / "trials.txt", "w") as handle:
+        handle.write(f"{len(trials)}\n")
+    counts = {name: sum(1 for item in trials if item["kind"] == kind)
+              for name, kind in (("plain", PLAIN), ("scaled", SCALED), ("tie", TIE), ("edge", EDGE))}
+    print(f"wrote {len(trials)} trials to {out}: {counts}")
+
+
+if __name__ == "__main__":
+    main()
diff --git a/tests/unit/peak_run.sh b/tests/unit/peak_run.sh
new file mode 100755
index 0000000..dc7309a
--- /dev/null
+++ b/tests/unit/peak_run.sh
@@ -0,0 +1,39 @@
+#!/bin/sh
+# Peak pick and fraction unit bench
+set -e
+cd "$(dirname "$0")/../.."
+out=${PEAK_OUT:-build/peak/unit}
+rtl=${PEAK_RTL:-rtl}
+mkdir -p "$out"
+
+# Build and run the bench on the RTL in $1, and report the bench's verdict in the exit code
+run_bench() {
+  echo "building the bench on $1"
+  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module peak_tb -Mdir "$2/obj" -o peak_tb \
+    tests/unit/peak_tb.sv "$1"/rx_detector_peak.sv "$1"/rx_detector_fraction.sv \
+    > "$2/build.log" 2>&1 || { tail -30 "$2/build.log"; echo "PEAK FAIL: build"; exit 1; }
+  echo "running the trials"
+  "$2/obj/peak_tb" +verilator+quiet +cases="$out" | tee "$2/run.log"
+  grep -q "^PEAK PASS" "$2/run.log" && ! grep -q "^PEAK FAIL" "$2/run.log"
+}
+
+echo "generating trials"
+python3 tests/unit/peak_cases.py "$out"
+
+if [ "$1" != "fault" ]; then
+  run_bench "$rtl" "$out"
+  exit $?
+fi
+
+# Divide the level difference by a constant in place of 2 L0 - L- - L+, as a table on the level
+# differences would; the averaged revisits must then fail
+fault="$out/fault"
+mkdir -p "$fault/rtl"
+cp "$rtl"/rx_detector_peak.sv "$rtl"/rx_detector_fraction.sv "$fault/rtl/"
+sed -i 's/^\(    assign divisor = \).*;/\19'"'"'d64;/' "$fault/rtl/rx_detector_peak.sv"
+grep -q "assign divisor = 9'd64;" "$fault/rtl/rx_detector_peak.sv" || { echo "PEAK FAIL: the fault was not applied"; exit 1; }
+if run_bench "$fault/rtl" "$fault"; then
+  echo "PEAK FAIL: the bench passed an estimate from the level difference alone"
+  exit 1
+fi
+echo "peak fault: the bench rejected an estimate from the level difference alone"
diff --git a/tests/unit/peak_tb.sv b/tests/unit/peak_tb.sv
new file mode 100644
index 0000000..f36e970
--- /dev/null
+++ b/tests/unit/peak_tb.sv
@@ -0,0 +1,164 @@
+// Peak pick and fraction unit testbench
+
+`timescale 1ns / 1ps
+
+module peak_tb;
+
+  localparam int TRIALS_MAX = 1024;
+  localparam int WORDS = 12;
+  localparam int PLAIN = 0;
+  localparam int SCALED = 1;
+  localparam int TIE = 2;
+  localparam int EDGE = 3;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        flush = 1'b0;
+  logic        start = 1'b0;
+  logic [12:0] sum = '0;
+  logic [7:0]  threshold = '0;
+  logic [7:0]  floor = '0;
+  logic        bin_reaches_floor = 1'b1;
+  logic [63:0] word_a;
+  logic [63:0] word_b;
+  logic [2:0]  peak_valid;
+  logic [14:0] peak_bin;
+  logic [11:0] peak_fraction;
+  logic [7:0]  mean;
+  logic [4:0]  candidates;
+  logic        streaming;
+
+  logic [31:0] trials [WORDS*TRIALS_MAX];
+  logic [7:0]  history [32];
+  logic [3:0]  first_fraction [TRIALS_MAX];
+  int          position = 40;
+  int          errors = 0;
+
+  always #3.472 clk = ~clk;
+
+  rx_detector_peak dut (.*);
+
+  // Stream the history as the spectrum banks do, eight bins a word, bank 1 from bin 16
+  always_comb begin
+    for (int n = 0; n < 8; n++) begin
+      word_a[8 * n +: 8] = history[(position % 16 >= 8 ? 8 : 0) + n];
+      word_b[8 * n +: 8] = history[16 + (position % 16 >= 8 ? 8 : 0) + n];
+    end
+  end
+
+  always @(posedge clk) begin
+    if (start)
+      position <= 0;
+    else if (position != 40)
+      position <= position + 1;
+  end
+
+  // Fraction in sixteenths of a bin, from -7 to +8, as PEAKS shows it
+  function automatic int decoded(input logic [3:0] field);
+    return field == 4'b1000 ? 8 : int'($signed(field));
+  endfunction
+
+  task automatic check(input int index, input string what, input logic [31:0] seen, input logic [31:0] want);
+    if (seen !== want) begin
+      $display("ERROR trial %0d %s: got %h, expected %h", index, what, seen, want);
+      errors++;
+    end
+  endtask
+
+  task automatic run_trial(input int index);
+    int base;
+    int kind;
+    int reference;
+    logic [31:0] want;
+    logic [31:0] seen;
+    logic [31:0] valid_mask;
+    base = WORDS * index;
+    kind = int'(trials[base][7:0]);
+    reference = int'(trials[base][31:16]);
+    for (int n = 0; n < 32; n++)
+      history[n] = trials[base + 1 + n / 4][8 * (n % 4) +: 8];
+    threshold = trials[base][15:8];
+    sum = trials[base + 11][12:0];
+
+    // Start the pick and wait for the divide to finish
+    @(negedge clk);
+    start = 1'b1;
+    @(negedge clk);
+    start = 1'b0;
+    while (position != 40)
+      @(negedge clk);
+    @(negedge clk);
+
+    // Compare with the model
+    want = trials[base + 9];
+    valid_mask = {{4{want[2]}}, {4{want[1]}}, {4{want[0]}}, 1'b0, {5{want[2]}}, {5{want[1]}}, {5{want[0]}}, 4'hF};
+    seen = {peak_fraction, 1'b0, peak_bin, 1'b0, peak_valid} & valid_mask;
+    check(index, "peaks", seen, want);
+    check(index, "mean", 32'(mean), 32'(trials[base + 10][7:0]));
+    check(index, "candidates", 32'(candidates), 32'(trials[base + 10][12:8]));
+    first_fraction[index] = peak_fraction[3:0];
+
+    // Hold the RTL to the rule of the trial
+    case (kind)
+      SCALED:
+        if (peak_fraction[3:0] !== first_fraction[reference]) begin
+          $display("ERROR trial %0d: fraction %0d on the averaged revisit, %0d on the first visit (trial %0d)", index,
+                   decoded(peak_fraction[3:0]), decoded(first_fraction[reference]), reference);
+          errors++;
+        end
+      TIE:
+        if (!peak_valid[0] || decoded(peak_fraction[3:0]) != 8) begin
+          $display("ERROR trial %0d: tie with the upper neighbour gives fraction %0d, expected +8", index,
+                   decoded(peak_fraction[3:0]));
+          errors++;
+        end
+      EDGE:
+        if (!peak_valid[0] || peak_fraction[3:0] !== 4'd0) begin
+          $display("ERROR trial %0d: peak on edge bin %0d gives fraction %0d, expected 0", index, peak_bin[4:0],
+                   decoded(peak_fraction[3:0]));
+          errors++;
+        end
+      default:
+        ;
+    endcase
+  endtask
+
+  initial begin
+    string directory;
+    int count;
+    int file;
+    if (!$value$plusargs("cases=%s", directory))
+      directory = "build/peak/unit";
+    file = $fopen({directory, "/trials.txt"}, "r");
+    if (file == 0 || $fscanf(file, "%d", count) != 1) begin
+      $display("PEAK FAIL: no trial count in %s", directory);
+      $finish;
+    end
+    $fclose(file);
+    $readmemh({directory, "/trials.hex"}, trials);
+    $display("running %0d trials from %s", count, directory);
+
+    repeat (3)
+      @(negedge clk);
+    rst_n = 1'b1;
+    for (int index = 0; index < count; index++) begin
+      run_trial(index);
+      if (index % 100 == 99)
+        $display("trial %0d, %0d errors so far", index + 1, errors);
+    end
+
+    if (errors == 0)
+      $display("PEAK PASS: %0d trials", count);
+    else
+      $display("PEAK FAIL: %0d errors", errors);
+    $finish;
+  end
+
+  // Stop a hung run
+  initial begin
+    #20ms;
+    $display("PEAK FAIL: watchdog");
+    $finish;
+  end
+
+endmodule
diff --git a/tests/unit/tables_cases.py b/tests/unit/tables_cases.py
new file mode 100644
index 0000000..315f027
--- /dev/null
+++ b/tests/unit/tables_cases.py
@@ -0,0 +1,58 @@
+#!/usr/bin/env python3
+"""Start coefficient and fraction table expectations, from their definitions."""
+
+import math
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
+import detector  # noqa: E402
+
+ONE = 1 << 14
+POINTS = 256
+
+
+def fraction_of_code(code):
+    """Codes 0 to 8 are 0 to +8 sixteenths of a bin, and codes 9 to 15 are -7 to -1."""
+    return code - 16 if code > 8 else code
+
+
+def start(bin_index, code):
+    """Unit-circle coefficient of the bin centre plus the fraction, rounded half up in each part."""
+    angle = 2 * math.pi * (bin_index - 16 + fraction_of_code(code) / 16) / POINTS
+    return math.floor(ONE * math.cos(angle) + 0.5), math.floor(ONE * math.sin(angle) + 0.5)
+
+
+def main():
+    out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/tables/unit")
+    out.mkdir(parents=True, exist_ok=True)
+    words = []
+    for bin_index in range(32):
+        for code in range(16):
+            real, imaginary = start(bin_index, code)
+            words.append(((real & 0xFFFF) << 16) | (imaginary & 0xFFFF))
+
+    # the fraction rises with the ratio on each side, reaches +8 only at the tie and stays within -7 to +8
+    quotients = 1 << detector.QUOTIENT_BITS
+    fractions = []
+    for negative in (0, 1):
+        side = [detector.FRACTION_TABLE[negative, quotient] for quotient in range(quotients)]
+        ordered = all(b >= a for a, b in zip(side, side[1:])) if not negative else \
+            all(b <= a for a, b in zip(side, side[1:]))
+        if not ordered or min(side) < -7 or max(side) > 8 or (negative and max(side) > 0) or \
+                (not negative and min(side) < 0):
+            raise ValueError(f"fraction table side {negative} breaks its rules: {side}")
+        fractions += side
+    if fractions[quotients - 1] != 8:
+        raise ValueError("the tie (largest quotient, L+ up to L0) does not give +8/16")
+    words += [value & 0xF for value in fractions]
+    with open(out / "tables.hex", "w") as handle:
+        handle.write("// generated by tests/unit/tables_cases.py\n")
+        handle.writelines(f"{word:08x}\n" for word in words)
+    with open(out / "quotient_bits.txt", "w") as handle:
+        handle.write(f"{detector.QUOTIENT_BITS}\n")
+    print(f"wrote 512 start coefficients and {len(fractions)} fraction codes to {out}")
+
+
+if __name__ == "__main__":
+    main()
diff --git a/tests/unit/tables_run.sh b/tests/unit/tables_run.sh
new file mode 100755
index 0000000..10cefb6
--- /dev/null
+++ b/tests/unit/tables_run.sh
@@ -0,0 +1,53 @@
+#!/bin/sh
+# Start coefficient and fraction table bench
+set -e
+cd "$(dirname "$0")/../.."
+out=${TABLES_OUT:-build/tables/unit}
+rtl=${TABLES_RTL:-rtl}
+mkdir -p "$out"
+
+# Build and run the bench on the tables in $1, and report the bench's verdict in the exit code
+run_bench() {
+  echo "building the bench on $1"
+  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tables_tb -Mdir "$2/obj" -o tables_tb \
+    -GQUOTIENT_BITS="$(cat "$out/quotient_bits.txt")" \
+    tests/unit/tables_tb.sv "$1"/rx_notch_rom.sv "$1"/rx_detector_fraction.sv \
+    > "$2/build.log" 2>&1 || { tail -30 "$2/build.log"; echo "TABLES FAIL: build"; exit 1; }
+  echo "reading every entry"
+  "$2/obj/tables_tb" +verilator+quiet +cases="$out" | tee "$2/run.log"
+  grep -q "^TABLES PASS" "$2/run.log" && ! grep -q "^TABLES FAIL" "$2/run.log"
+}
+
+echo "generating expected entries"
+python3 tests/unit/tables_cases.py "$out"
+
+if [ "$1" != "fault" ]; then
+  run_bench "$rtl" "$out"
+  exit $?
+fi
+
+# Read fraction code 8 as -8/16 in the start table, as the first draft did; the bench must then fail
+fault="$out/fault"
+mkdir -p "$fault/rtl"
+cp "$rtl"/rx_notch_rom.sv "$rtl"/rx_detector_fraction.sv "$fault/rtl/"
+python3 - "$fault/rtl/rx_notch_rom.sv" <<'PYTHON'
+import math
+import sys
+path = sys.argv[1]
+text = open(path).read()
+for b in range(32):
+    angle = 2 * math.pi * (b - 16 - 0.5) / 256
+    real = math.floor(16384 * math.cos(angle) + 0.5)
+    imaginary = math.floor(16384 * math.sin(angle) + 0.5)
+    entry = f"      9'd{16 * b + 8}: begin\n"
+    start = text.index(entry) + len(entry)
+    end = text.index("      end\n", start)
+    text = text[:start] + (f"        coefficient_re = {'-' if real < 0 else ''}16'sd{abs(real)};\n"
+                           f"        coefficient_im = {'-' if imaginary < 0 else ''}16'sd{abs(imaginary)};\n") + text[end:]
+open(path, "w").write(text)
+PYTHON
+if run_bench "$fault/rtl" "$fault"; then
+  echo "TABLES FAIL: the bench passed code 8 read as -8/16"
+  exit 1
+fi
+echo "tables fault: the bench rejected code 8 read as -8/16"
diff --git a/tests/unit/tables_tb.sv b/tests/unit/tables_tb.sv
new file mode 100644
index 0000000..d2be2c8
--- /dev/null
+++ b/tests/unit/tables_tb.sv
@@ -0,0 +1,80 @@
+// Start coefficient and fraction table testbench
+
+`timescale 1ns / 1ps
+
+module tables_tb #(
+  parameter int QUOTIENT_BITS = 4
+);
+
+  localparam int CODES = 2 << QUOTIENT_BITS;
+
+  logic [4:0]         bin;
+  logic [3:0]         fraction_code;
+  logic signed [15:0] coefficient_re;
+  logic signed [15:0] coefficient_im;
+  logic signed [15:0] edge_value;
+  logic               negative;
+  logic [QUOTIENT_BITS-1:0] quotient;
+  logic [3:0]         fraction;
+  logic [31:0]        expected [512 + CODES];
+  int                 errors = 0;
+
+  rx_notch_rom u_rom (
+    .bin           (bin),
+    .fraction      (fraction_code),
+    .edge_index    (6'd0),
+    .coefficient_re(coefficient_re),
+    .coefficient_im(coefficient_im),
+    .edge_value    (edge_value)
+  );
+
+  rx_detector_fraction u_fraction (
+    .negative(negative),
+    .quotient(quotient),
+    .fraction(fraction)
+  );
+
+  initial begin
+    string directory;
+    if (!$value$plusargs("cases=%s", directory))
+      directory = "build/tables/unit";
+    for (int index = 0; index < 512 + CODES; index++)
+      expected[index] = 'x;
+    $readmemh({directory, "/tables.hex"}, expected);
+    if ($isunknown(expected[511 + CODES])) begin
+      $display("TABLES FAIL: %s/tables.hex is short", directory);
+      $finish;
+    end
+
+    // Read every start coefficient
+    $display("checking 512 start coefficients");
+    for (int index = 0; index < 512; index++) begin
+      {bin, fraction_code} = 9'(index);
+      #1;
+      if ({coefficient_re, coefficient_im} !== expected[index]) begin
+        $display("ERROR bin %0d code %0d: start (%0d, %0d), expected (%0d, %0d)", bin, fraction_code, coefficient_re,
+                 coefficient_im, $signed(expected[index][31:16]), $signed(expected[index][15:0]));
+        errors++;
+      end
+    end
+
+    // Read every fraction code
+    $display("checking %0d fraction codes", CODES);
+    for (int index = 0; index < CODES; index++) begin
+      {negative, quotient} = (QUOTIENT_BITS + 1)'(index);
+      #1;
+      if (fraction !== expected[512 + index][3:0]) begin
+        $display("ERROR negative %0d quotient %0d: code %0d, expected %0d", negative, quotient, fraction,
+                 expected[512 + index][3:0]);
+        errors++;
+      end
+    end
+
+    if (errors == 0)
+      $display("TABLES PASS: %0d entries", 512 + CODES);
+    else
+      $display("TABLES FAIL: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
