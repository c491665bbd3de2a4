# Scan shift mode

# Clock
# scan_clk reaches every register through the three clock muxes, and the functional clocks are not defined.
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.60 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Clock edges
# The scan clock keeps the functional trees' edge limit from its port to every sink.
set_max_transition -clock_path 0.5 [all_clocks]

# Mode select
# Hold test_mode and scan_en high, as the tester does in shift, so the clock muxes pass scan_clk, the clock
# gates stay open and every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Stopped clocks and held resets
# Tie the functional clock pins low, because the tester stops those clocks while the chains shift.
set_case_analysis 0 [get_ports {clk_core hclk clk_adc}]

# Hold the three resets high. test_mode bypasses the core and ADC synchronizers, so a low pin would clear
# those flops while they shift, and hresetn acts only in the D logic, which the scan enable deselects.
set_case_analysis 1 [get_ports {rst_core_n rst_adc_n hresetn}]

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
set outside [at_mean_arrival scan_clk]

# Scan chains
# The tester side takes 8.0 ns of the 20 ns period at each end, counted from the mean clock arrival.
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 1.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional inputs
# They reach only the flops' functional inputs, which the scan enable deselects, so their
# values never matter while the chains shift.
set_case_analysis 0 [get_ports {adc_i[*] adc_q[*] lc_rx_start lc_rx_stop lc_channel[*] lc_payload_mod[*]
    lc_payload_mod_valid lc_sym_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]

# Functional outputs
# They toggle while the chains shift and take the scan output budget, so that every output is constrained.
set functional_outputs [get_ports {lc_sym_valid lc_sym_data[*] lc_sym_kind[*] lc_sync_found hreadyout hresp hrdata[*]}]
set_output_delay {*}$outside -max 8.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
