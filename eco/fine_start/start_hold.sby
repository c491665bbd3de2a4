# Fine start hold proof

[tasks]
proof
short

[options]
mode prove
depth 8
timeout 600

[engines]
smtbmc yices

[script]
proof: read_slang --top rx_notch_bank notch_bank.sv notch_multiplier.sv notch_rom.sv start_hold_check.sv
short: read_slang -D START_HOLD_CYCLES=3 --top rx_notch_bank notch_bank.sv notch_multiplier.sv notch_rom.sv start_hold_check.sv
prep -top rx_notch_bank
memory_map

[files]
# Paths are relative to the repository root, where sby runs
notch_bank.sv rtl/rx_notch_bank.sv
notch_multiplier.sv rtl/rx_notch_multiplier.sv
notch_rom.sv rtl/rx_notch_rom.sv
start_hold_check.sv eco/fine_start/start_hold_check.sv
