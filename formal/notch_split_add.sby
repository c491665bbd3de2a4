# Notch split add proof

[tasks]
one_multiplier
two_multipliers
one_multiplier_arm_only
two_multipliers_arm_only
one_multiplier_margin
two_multipliers_margin
one_multiplier_reach reach
one_multiplier_short
two_multipliers_short
one_multiplier_free_arm

[options]
~reach: mode prove
reach: mode cover
reach: depth 24
timeout 600

[engines]
~reach: abc pdr
reach: smtbmc yices

[script]
one_multiplier: read_slang -G NOTCH_MULTIPLIERS=1 --top rx_notch_bank notch_bank.sv notch_multiplier.sv notch_rom.sv notch_split_add_check.sv
two_multipliers: read_slang -G NOTCH_MULTIPLIERS=2 --top rx_notch_bank notch_bank.sv notch_multiplier.sv notch_rom.sv notch_split_add_check.sv
one_multiplier_arm_only: read_slang -G NOTCH_MULTIPLIERS=1 -D NOTCH_SPACE_EVERY_STROBE=0 --top rx_notch_bank notch_bank.sv notch_multiplier.sv notch_rom.sv notch_split_add_check.sv
two_multipliers_arm_only: read_slang -G NOTCH_MULTIPLIERS=2 -D NOTCH_SPACE_EVERY_STROBE=0 --top rx_notch_bank notch_bank.sv notch_multiplier.sv notch_rom.sv notch_split_add_check.sv
one_multiplier_margin: read_slang -G NOTCH_MULTIPLIERS=1 -D NOTCH_STROBE_SPACING=16 --top rx_notch_bank notch_bank.sv notch_multiplier.sv notch_rom.sv notch_split_add_check.sv
two_multipliers_margin: read_slang -G NOTCH_MULTIPLIERS=2 -D NOTCH_STROBE_SPACING=13 --top rx_notch_bank notch_bank.sv notch_multiplier.sv notch_rom.sv notch_split_add_check.sv
one_multiplier_reach: read_slang -G NOTCH_MULTIPLIERS=1 --top rx_notch_bank notch_bank.sv notch_multiplier.sv notch_rom.sv notch_split_add_check.sv
one_multiplier_short: read_slang -G NOTCH_MULTIPLIERS=1 -D NOTCH_STROBE_SPACING=15 --top rx_notch_bank notch_bank.sv notch_multiplier.sv notch_rom.sv notch_split_add_check.sv
two_multipliers_short: read_slang -G NOTCH_MULTIPLIERS=2 -D NOTCH_STROBE_SPACING=12 --top rx_notch_bank notch_bank.sv notch_multiplier.sv notch_rom.sv notch_split_add_check.sv
one_multiplier_free_arm: read_slang -G NOTCH_MULTIPLIERS=1 -D NOTCH_ARM_WITH_STROBE=0 --top rx_notch_bank notch_bank.sv notch_multiplier.sv notch_rom.sv notch_split_add_check.sv
prep -top rx_notch_bank

# Free the values that a write puts into an accumulator
# Every write enable and the accumulators themselves stay as designed, so a cut value can only
# add behaviour and the proof still holds for the full bank.
cutpoint w:update_re w:update_im w:stored_re w:stored_im w:bin_re w:bin_im

[files]
# Paths are relative to the repository root, where make runs sby
notch_bank.sv rtl/rx_notch_bank.sv
notch_multiplier.sv rtl/rx_notch_multiplier.sv
notch_rom.sv rtl/rx_notch_rom.sv
notch_split_add_check.sv formal/notch_split_add_check.sv
