# Notch armed-sample count proof

[tasks]
proof
count_not_reset

[options]
mode prove
timeout 600

[engines]
abc pdr

[script]
read_slang --top rx_notch_bank notch_bank.sv notch_multiplier.sv notch_rom.sv notch_armed_count_check.sv
prep -top rx_notch_bank

[files]
# Paths are relative to the repository root, where make runs sby
# The bad input is the bank with the reset of the count removed, written by make.
proof: notch_bank.sv rtl/rx_notch_bank.sv
count_not_reset: notch_bank.sv build/formal/mutants/rx_notch_bank_count_not_reset.sv
notch_multiplier.sv rtl/rx_notch_multiplier.sv
notch_rom.sv rtl/rx_notch_rom.sv
notch_armed_count_check.sv formal/notch_armed_count_check.sv
