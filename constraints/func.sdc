# Functional mode

# Clocks
# The periods are exact multiples of the core period, so every crossing is timed on its real edge pair.
create_clock -name clk_core -period 6.944 [get_ports clk_core]
create_clock -name hclk -period 13.888 [get_ports hclk]
create_clock -name clk_adc -period 41.664 [get_ports clk_adc]

# Clock edges
# Every pin of the three trees keeps its edge within 0.5 ns, the limit that the plan derives.
set_max_transition -clock_path 0.5 [all_clocks]

# Mode select
# Hold test_mode and scan_en low, as the chip does outside test, so the clock muxes pass the functional
# clocks, the reset synchronizers drive the resets and every flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Uncertainty
set_clock_uncertainty -setup 0.2084 [get_clocks clk_core]
set_clock_uncertainty -setup 0.4167 [get_clocks hclk]
set_clock_uncertainty -setup 1.2500 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core hclk clk_adc}]

# Crossings between the functional clocks
# The three clocks reach the block edge-aligned within 0.15 ns, so that much is added to every
# inter-clock path, setup and hold, on top of the capture clock's own uncertainty. No path runs
# between hclk and clk_adc, so those two pairs match nothing in this netlist.
foreach {launch capture setup} {
    clk_core hclk    0.5667
    clk_core clk_adc 1.4000
    hclk     clk_core 0.3584
    hclk     clk_adc 1.4000
    clk_adc  clk_core 0.3584
    clk_adc  hclk    0.5667
} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup $setup
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 0.20
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

# ADC interface
# The ADC forwards clk_adc with its data, so the budget counts from the clock pin.
set adc_inputs [get_ports {adc_i[*] adc_q[*]}]
set_input_delay -clock clk_adc -max 16.0 $adc_inputs
set_input_delay -clock clk_adc -min 1.0 $adc_inputs

# Link controller interface
set lc_inputs [get_ports {lc_rx_start lc_rx_stop lc_channel[*] lc_payload_mod[*] lc_payload_mod_valid lc_sym_ready}]
set lc_outputs [get_ports {lc_sym_valid lc_sym_data[*] lc_sym_kind[*] lc_sync_found}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.1 $lc_inputs
set_input_delay {*}$outside -min 0.3 $lc_inputs
set_output_delay {*}$outside -max 2.8 $lc_outputs
set_output_delay {*}$outside -min 0.0 $lc_outputs

# AHB-Lite interface
# hresetn is synchronous to hclk and is timed as an ordinary AHB input.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 6.2 $ahb_inputs
set_input_delay {*}$outside -min 0.5 $ahb_inputs
set_output_delay {*}$outside -max 7.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# Asynchronous resets
# rst_core_n and rst_adc_n come from the chip's reset controller with no phase to any clock. Each
# reaches only the first flop of its two-flop synchronizer and the data input of the test-mode
# bypass mux, which test_mode deselects in this mode.
set resets [get_ports {rst_core_n rst_adc_n}]
set_input_delay -clock clk_core 0.0 $resets

# Bound the wire from each reset pin by one core period without clock latency, because a single-cycle
# check against a clock has no meaning for a pin without a phase.
set_max_delay -ignore_clock_latency -from $resets 6.944

# Cut hold from the reset pins, because a reset edge may come at any time and the synchronizer
# takes the metastability that follows.
set_false_path -hold -from $resets

# Scan ports
# scan_clk is stopped in this mode, and the clock muxes select the functional clocks.
set_case_analysis 0 [get_ports scan_clk]

# Scan inputs
# scan_in reaches only the flops' scan inputs, which the scan enable deselects in this mode,
# so its value never matters here.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Scan outputs
# scan_out shows its chain's last flop in this mode and is sampled only in shift. Each is given half of
# its chain's clock period outside, like a slow observation pin, so that every output is constrained.
foreach {clock period first last} {clk_core 6.944 0 11 hclk 13.888 12 14 clk_adc 41.664 15 15} {
    set outside [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_output_delay {*}$outside -max [expr {$period / 2.0}] [get_ports scan_out[$chain]]
        set_output_delay {*}$outside -min 0.0 [get_ports scan_out[$chain]]
    }
}
