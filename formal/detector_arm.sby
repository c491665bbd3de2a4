# Detector arm proof

[tasks]
proof
reversed

[options]
mode prove
timeout 600

[engines]
abc pdr

[script]
proof: read_slang --top rx_detector detector.sv detector_butterfly.sv detector_history.sv detector_peak.sv detector_sine.sv detector_twiddle.sv detector_arm_check.sv
reversed: read_slang -D DETECTOR_ARM_REVERSED=1 --top rx_detector detector.sv detector_butterfly.sv detector_history.sv detector_peak.sv detector_sine.sv detector_twiddle.sv detector_arm_check.sv
prep -top rx_detector

[files]
# Paths are relative to the repository root, where make runs sby
detector.sv rtl/rx_detector.sv
detector_butterfly.sv rtl/rx_detector_butterfly.sv
detector_history.sv rtl/rx_detector_history.sv
detector_peak.sv rtl/rx_detector_peak.sv
detector_sine.sv rtl/rx_detector_sine.sv
detector_twiddle.sv rtl/rx_detector_twiddle.sv
detector_arm_check.sv formal/detector_arm_check.sv
