Release 1.1 fine start: case generator

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 49340cd..1f86efa 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,6 +11,7 @@ import numpy as np
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
+import notch  # noqa: E402
 import radio  # noqa: E402
 import rxbb  # noqa: E402
 
@@ -25,7 +26,7 @@ OP = {
     "RESET": 0x0B, "ERROR": 0x0C, "MARK": 0x0D, "SYNC": 0x0E, "COEF": 0x0F,
     "WATCHDOG": 0x10, "COLLIDE": 0x11, "PAYLOAD_SENT": 0x12, "PEAKS": 0x13,
     "ARM_MISSED": 0x14, "CAPTURE_ADC": 0x15, "SYMBOLS_GAP": 0x16, "PROBE": 0x17,
-    "COEF_BIN": 0x18, "COEF_PEAKS": 0x19,
+    "COEF_BIN": 0x18, "COEF_PEAKS": 0x19, "FRACTION": 0x1A,
 }
 
 # Register map
@@ -51,6 +52,8 @@ PAYLOAD_MORE = 0x08
 ARM_MISSED = 0x10
 
 CONFIG_NAMES = {0x028: "demod", 0x02C: "front_end", 0x030: "detector", 0x034: "notch"}
+NOTCH_CONFIG = 0x034
+COARSE_START = 1 << 22
 WINDOW_SAMPLE = 0x014
 NOTCH_STATUS = 0x078
 DETECTOR_STATUS = 0x074
@@ -121,6 +124,7 @@ class Case:
         self.events = []
         self.modelled = True
         self.window_count = 0
+        self.fine_checks = []
 
     # script lines
     def op(self, name, cycle=0, argument=0, data=0, extra=0):
@@ -149,6 +153,12 @@ class Case:
         if address in CONFIG_NAMES:
             self.events.append((self.cycle, "config." + CONFIG_NAMES[address], data))
 
+    def write_first(self, address, data):
+        """Write ahead of everything else without moving the cursor, so that the case keeps its timing."""
+        self.op("WRITE", argument=address, data=data)
+        if address in CONFIG_NAMES:
+            self.events.append((self.cycle, "config." + CONFIG_NAMES[address], data))
+
     def read(self, address, expected, mask=0xFFFFFFFF):
         self.op("READ", argument=address, data=expected, extra=mask)
         self.advance(READ_CYCLES)
@@ -331,8 +341,8 @@ class Case:
         self.lines.insert(0, (0, OP["WATCHDOG"], 0, self.watchdog, 0))
         self.lines.append((0, OP["END"], 0, 0, 0))
 
-    def write_files(self):
-        folder = CASES / self.name
+    def write_files(self, root=None):
+        folder = (root or CASES) / self.name
         if folder.exists():
             shutil.rmtree(folder)
         folder.mkdir(parents=True)
@@ -349,6 +359,19 @@ class Case:
               f"{len(self.symbols)} symbols, {len(self.payload)} payload words, watchdog {self.watchdog}")
 
 
+def trace_coefficients(receiver):
+    """Record the strobe and the three coefficients after every window sample of the model."""
+    trace = []
+    sample = receiver.sample
+
+    def traced(window, output, mod_value, strobe):
+        sample(window, output, mod_value, strobe)
+        trace.append((strobe, receiver.notch.coefficients()))
+
+    receiver.sample = traced
+    return trace
+
+
 def model_checks(results, info, arming):
     """Bit-exact checks of one window against the top model."""
     windows = results["windows"]
@@ -359,7 +382,7 @@ def model_checks(results, info, arming):
     lines = [("READ", WINDOW_SAMPLE, window.first_sample, 0xFFFFFF)]
     if window.arm is not None and window.arm["arm"]:
         lines.append(("READ", ARM_CYCLES, window.arm["arm_cycles"], 0x8000FFFF))
-        lines.append(("READ", PEAKS, receiver.peaks_register(window), 0x7FFFF))
+        lines.append(("READ", PEAKS, receiver.peaks_register(window), 0xFFFFFFFF))
         lines.append(("READ", NOTCH_STATUS, window.notch_status, 0x7FFF))
         armed = sum(1 for other in windows[:info["window"] + 1] if other.arm is not None and other.arm["arm"])
         status = (window.arm["mean"] << 8) | (window.arm["candidates"] << 16) | ((armed & 0xFF) << 24)
@@ -429,8 +452,10 @@ def workload():
     return case
 
 
-def interferers():
-    case = Case("interferers", seed=12)
+def interferers(name="interferers", notch_config=None):
+    case = Case(name, seed=12)
+    if notch_config is not None:
+        case.write_first(NOTCH_CONFIG, notch_config)
     plan = [
         (9, []),
         (31, [(7, 500.0)]),
@@ -526,6 +551,7 @@ PROBE_CORE_EARLY = 2
 PROBE_CORE_FIRST = 3
 PROBE_CORE_HOST = 4
 PROBE_ADC = 5
+PROBE_TIE = 7
 
 
 def mid_payload_cycle(info, fraction=0.5):
@@ -637,10 +663,126 @@ def notch_tracking():
         case.advance(3 * READ_CYCLES)
     case.stop(case.cycle + MARGIN, info)
     case.check_window(info)
+
+    # release 1.0 host software writes the tuned setting with the unused bits clear, which leaves coarse_start at 0
+    case.write(NOTCH_CONFIG, TUNED_NOTCH_CONFIG)
+
+    # first visit with a tone three eighths of a bin above bin 9
+    packet = radio.Packet("DH1", body=list(range(20)), seed=73)
+    info = case.window(27, packet, tones=[(9.375, 300.0)], tag=4)
+    fine_start_checks(case, info, [(9, 9.375)])
+
+    # NOTCH_CONFIG holds from arming, so coarse_start and other payload steps written after it change nothing
+    case.write(NOTCH_CONFIG, (TUNED_NOTCH_CONFIG & ~0x3C_0000) | 0x14_0000 | COARSE_START)
+    case.stop_after_packet(info)
+    case.check_window(info, peaks=[9])
+    case.write(NOTCH_CONFIG, TUNED_NOTCH_CONFIG)
+
+    # two tones appear on a channel whose history was written flat and without them, so the neighbours stand only
+    # about 5 dB below the peak. The averaged peak stands a quarter as high above the mean, so the threshold is
+    # lowered.
+    case.write(DETECTOR_CONFIG, REVISIT_DETECTOR_CONFIG)
+    info = case.window(36, None, noise_rms=0.0, tag=5)
+    case.stop(info["start_cycle"] + 6600, info)
+    case.check_window(info, peaks=[])
+    packet = radio.Packet("DH1", body=list(range(20)), seed=74)
+    info = case.window(36, packet, tones=[(21.1, 600.0), (6.8, 600.0)], tag=6)
+    fine_start_checks(case, info, [(21, 21.1), (7, 6.8)])
+    case.stop_after_packet(info)
+    case.check_window(info, peaks=[21, 7])
+
+    # a tone half-way between bins 12 and 13 ties the two, so the peak is bin 12 at +8/16
+    info = case.window(38, None, tones=[(12.5, 600.0)], tag=7)
+    fine_start_checks(case, info, [(12, 12.5)])
+    case.stop(info["start_cycle"] + 6600, info)
+    case.check_window(info, peaks=[12])
+
+    # four tones with the weakest on the highest bin, so the last candidate falls below all three listed peaks
+    info = case.window(46, None, tones=[(5, 900.0), (12, 700.0), (20, 500.0), (27, 300.0)], tag=11)
+    case.stop(info["start_cycle"] + 6600, info)
+    case.check_window(info, peaks=[5, 12, 20], exact_peaks=True)
+
+    # tones on the two edge bins, which have one neighbour, so PEAKS shows the bin centre
+    for tag, (channel, position, bin_index) in enumerate(((39, 0.3, 0), (45, 31.2, 31))):
+        info = case.window(channel, None, tones=[(position, 600.0)], tag=8 + tag)
+        case.op("FRACTION", cycle=info["start_cycle"] + FINE_READ_CYCLES, data=bin_index * 256, extra=0)
+        case.advance(READ_CYCLES)
+        case.stop(info["start_cycle"] + 6600, info)
+        case.check_window(info, peaks=[bin_index])
     case.finish()
+    check_fine_starts(case)
     return case
 
 
+# Host software of release 1.0 writes this tuned notch setting
+TUNED_NOTCH_CONFIG = 0x0028_2BB7
+
+# Detector setting with the reset floor and average, and a threshold of 10 in place of 24
+REVISIT_DETECTOR_CONFIG = 0x0058_0A02
+
+# A fine start is read back this long after the start, a few samples after arming, within an angle of 24/65536 of
+# a turn (about 0.1 bin). A tone at least 0.3 bin from its bin centre then fails the check from a coarse start.
+FINE_READ_CYCLES = 6000
+FINE_ANGLE_TOLERANCE = 24
+FINE_MIN_OFFSET = 0.3
+
+# PEAKS holds the tone's position within 2/16 of a bin, counted in 1/256 of a bin
+FRACTION_TOLERANCE = 32
+
+
+def tone_angle(position):
+    """Coefficient angle of a tone at a fractional bin, in 1/65536 of a turn."""
+    return round((position - 16) * 256)
+
+
+def fine_start_checks(case, info, tones):
+    """Check the fraction and the started coefficient of each (bin, tone position) soon after arming."""
+    read_cycle = info["start_cycle"] + FINE_READ_CYCLES
+    for bin_index, position in tones:
+        case.op("FRACTION", cycle=read_cycle, data=round(position * 256), extra=FRACTION_TOLERANCE)
+        case.advance(READ_CYCLES)
+        if abs(position - round(position)) >= FINE_MIN_OFFSET:
+            angle = (tone_angle(position) & 0xFFFF) | (FINE_ANGLE_TOLERANCE << 16)
+            case.op("COEF_BIN", argument=bin_index, data=angle, extra=UNIT_RADIUS)
+            case.advance(2 * READ_CYCLES)
+            case.fine_checks.append((read_cycle, bin_index, position))
+        read_cycle = case.cycle + 2
+
+
+def section_angle(trace, window, bin_index, first, last):
+    """Angles of the section that holds bin_index at the strobes from first to last, in 1/65536 of a turn."""
+    section = window.arm["peak_bin"].index(bin_index)
+    return [math.atan2(coefficients[section][1], coefficients[section][0]) * 65536 / (2 * math.pi)
+            for strobe, coefficients in trace if first <= strobe <= last]
+
+
+def angle_error(angle, expected):
+    return (angle - expected + 32768) % 65536 - 32768
+
+
+def check_fine_starts(case):
+    """Every fine start check holds on the model, and fails when the same case sets coarse_start."""
+    adc_i, adc_q = radio.adc_stream(case.segments, seed=case.seed)
+    coarse_events = [(cycle, name, value | COARSE_START if name == "config.notch" else value)
+                     for cycle, name, value in case.events]
+    for label, events, expect_pass in (("fine", case.events, True), ("coarse", coarse_events, False)):
+        receiver = rxbb.Receiver(adc_i, adc_q)
+        trace = trace_coefficients(receiver)
+        windows = receiver.run(events, FIRST_TAKEN_SAMPLE, len(adc_i))
+        for read_cycle, bin_index, position in case.fine_checks:
+            window = next(window for window in windows if window.start_cycle < read_cycle < window.end_cycle)
+            angles = section_angle(trace, window, bin_index, read_cycle - FRONT_END_CYCLES, read_cycle + 60)
+            errors = [angle_error(angle, tone_angle(position)) for angle in angles]
+            inside = all(abs(error) <= FINE_ANGLE_TOLERANCE for error in errors)
+            outside = all(abs(error) > FINE_ANGLE_TOLERANCE for error in errors)
+            print(f"gen_cases: {case.name}: {label} start, bin {bin_index}, tone at {position}: angle error "
+                  f"{min(errors):.1f} to {max(errors):.1f} of 65536 around cycle {read_cycle}")
+            if expect_pass and not inside:
+                raise ValueError(f"{case.name}: the model's fine start misses the check at bin {bin_index}")
+            if not expect_pass and not outside:
+                raise ValueError(f"{case.name}: a coarse start would pass the check at bin {bin_index}")
+
+
 def strobe_after(cycle):
     """First front-end strobe at or after core cycle cycle; strobes fall on cycles 16 mod 18 after the first reset."""
     return cycle + (16 - cycle) % FRONT_END_CYCLES
@@ -805,12 +947,19 @@ def capture_window(case, channel, tag, probe_phase=None, tap=0, tones=()):
     case.write(CTRL, RX_ENABLE | NOTCH_ENABLE)
 
 
+TIE_TONE_CYCLE = 12000 * SAMPLE_CYCLES
+
+
 def stimulus_only(name, seed):
     """ADC stimulus for the directed runs: noise and tones on a few channels."""
     case = Case(name, seed=seed, watchdog=200_000)
     for channel, tones in ((5, [(9, 300.0)]), (40, []), (63, [(4, 200.0), (27, 200.0)])):
         case.tune(channel, noise_rms=300.0, tones=[(bin_offset_hz(b), level) for b, level in tones])
         case.sample_cursor += 4000
+
+    # a clean tone half-way between bins 12 and 13 from core cycle TIE_TONE_CYCLE on, for the directed start checks
+    case.tune(44, noise_rms=4.0, tones=[(bin_offset_hz(12.5), 600.0)])
+    case.sample_cursor += 4000
     case.close_segment()
     case.finish(tail_cycles=0)
     return case
@@ -830,6 +979,7 @@ def config_reset_checks(case):
 def registers():
     case = stimulus_only("registers", 19)
     config_reset_checks(case)
+    case.lines.insert(len(case.lines) - 1, (0, OP["PROBE"], PROBE_TIE, TIE_TONE_CYCLE, 0))
     return case
 
 
@@ -839,15 +989,26 @@ def reset_crossings():
     return case
 
 
+def coarse_start():
+    """The interferers case with coarse_start set, which must give release 1.0's results unchanged.
+
+    It is kept out of the default set, so that regenerating the cases from a later model leaves the expected data
+    that the release 1.0 model wrote. Its stimulus, symbols and payload equal those of the release 1.0 interferers case.
+    """
+    return interferers("coarse_start", notch.CONFIG_RESET | COARSE_START)
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("names", nargs="*")
+    parser.add_argument("--out", type=Path, help="case root to write instead of tests/cases")
     arguments = parser.parse_args()
     builders = {builder.__name__: builder for builder in (workload, interferers, edr_offset, payload, windows,
                                                           backpressure, notch_tracking, resets, registers,
                                                           reset_crossings, revisits)}
+    frozen = {"coarse_start": coarse_start}
     for name in arguments.names or builders:
-        builders[name]().write_files()
+        (builders.get(name) or frozen[name])().write_files(arguments.out)
 
 
 if __name__ == "__main__":
