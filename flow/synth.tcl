# Synthesis

yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out $::env(FLOW_BUILD)

# Keep the scan flops for scan_replace, and keep clock gates, latches,
# tristates, delay and physical cells away from the mapper.
set dont_use {
    sg13g2_IOPad* sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill*
    sg13g2_decap* sg13g2_dfrbp_2 sg13g2_tiehi sg13g2_tielo
}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# Describe the ports for the mapper
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 10.0"
close $constr

# Read kit cells and macros as black boxes
read_liberty -lib $liberty
foreach lib [glob $kit/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
    read_liberty -lib $lib
}

# Elaborate with the sizing parameter
read_slang {*}$::env(RTL_FILES) --top rxbb -G NOTCH_MULTIPLIERS=$::env(NOTCH_MULTIPLIERS)
hierarchy -check -top rxbb

# Keep every register and the coded state machines as written
# Merged equal registers and recoded states leave final-netlist flops that the equivalence check
# cannot match to an RTL register.
yosys proc
setattr -set keep 1 t:$*dff*

# Generic synthesis with Booth multipliers and Kogge-Stone carry chains
synth -top rxbb -flatten -nofsm -booth -extra-map +/choices/kogge-stone.v -run :fine
synth -top rxbb -flatten -nofsm -booth -extra-map +/choices/kogge-stone.v -run fine:check
chformal -remove
opt_clean -purge

# Gate the clocks of held registers
# Each inferred gate replaces the hold multiplexers of four or more flops. Its test enable is tied low
# by clockgate and then moved to scan_en, so that shift clocks every flop like the RTL gates do.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
tee -q -o $out/clock_gates.txt select -list t:sg13g2_slgcp_1
set gates_file [open $out/clock_gates.txt]
set gates [split [string trim [read $gates_file]] "\n"]
close $gates_file
foreach gate $gates {
    connect -port [lindex [split $gate /] end] SCE scan_en
}
puts "synth: [llength $gates] clock gates"
yosys rename -enumerate -pattern clock_gate_% t:sg13g2_slgcp_1

# Name every flop after the register it drives
splitnets
yosys rename -wire t:\$_*DFF*

# Map flops and logic against the slow corner
dfflibmap -liberty $liberty {*}$dont_use_args
opt
setundef -zero
abc -D 6944 -liberty $liberty {*}$dont_use_args -script [file dirname [info script]]/abc_delay.script \
    -constr $out/abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Check and write
tee -o $out/synth_check.rpt check -mapped
tee -o $out/synth_stat.rpt stat -liberty $liberty
tee -q -o $out/synth_stat.json stat -json -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
