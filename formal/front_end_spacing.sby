# Front-end strobe spacing proof

[tasks]
adc_locked
adc_loose
reach
overclaim

[options]
~reach: mode prove
reach: mode cover
reach: depth 80
timeout 600

[engines]
~reach: abc pdr
reach: smtbmc yices

[script]
adc_locked: read_slang --top rx_front_end front_end.sv front_end_dc.sv front_end_mixer.sv front_end_multiplier.sv front_end_sine.sv front_end_decimator.sv front_end_taps.sv front_end_spacing_check.sv
reach: read_slang --top rx_front_end front_end.sv front_end_dc.sv front_end_mixer.sv front_end_multiplier.sv front_end_sine.sv front_end_decimator.sv front_end_taps.sv front_end_spacing_check.sv
adc_loose: read_slang -D FRONT_END_TOGGLE_LOCKED=0 --top rx_front_end front_end.sv front_end_dc.sv front_end_mixer.sv front_end_multiplier.sv front_end_sine.sv front_end_decimator.sv front_end_taps.sv front_end_spacing_check.sv
overclaim: read_slang -D FRONT_END_STROBE_SPACING=19 --top rx_front_end front_end.sv front_end_dc.sv front_end_mixer.sv front_end_multiplier.sv front_end_sine.sv front_end_decimator.sv front_end_taps.sv front_end_spacing_check.sv
prep -top rx_front_end

[files]
# Paths are relative to the repository root, where make runs sby
front_end.sv rtl/rx_front_end.sv
front_end_dc.sv rtl/rx_front_end_dc.sv
front_end_mixer.sv rtl/rx_front_end_mixer.sv
front_end_multiplier.sv rtl/rx_front_end_multiplier.sv
front_end_sine.sv rtl/rx_front_end_sine.sv
front_end_decimator.sv rtl/rx_front_end_decimator.sv
front_end_taps.sv rtl/rx_front_end_taps.sv
front_end_spacing_check.sv formal/front_end_spacing_check.sv
