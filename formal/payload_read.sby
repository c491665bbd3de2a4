# Payload wrapper read proof

[tasks]
proof
read_flag_stuck

[options]
mode prove
timeout 600

[engines]
abc pdr

[script]
read_slang --top rx_sram_1p_256x32 sram_1p_256x32.sv payload_macro_abstract.sv payload_read_check.sv
prep -top rx_sram_1p_256x32

# Free the macro output
cutpoint w:u_macro.word

[files]
# Paths are relative to the repository root, where make runs sby
# The bad input is the wrapper with its read flag stuck at 1, written by make.
proof: sram_1p_256x32.sv rtl/rx_sram_1p_256x32.sv
read_flag_stuck: sram_1p_256x32.sv build/formal/mutants/rx_sram_1p_256x32_read_flag_stuck.sv
payload_macro_abstract.sv formal/payload_macro_abstract.sv
payload_read_check.sv formal/payload_read_check.sv
