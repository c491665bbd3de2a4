kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.2084]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 13.889
uncertainty_ns = [0.05, 0.4167]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 41.667
uncertainty_ns = [0.05, 1.25]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [1.0, 16.0]
against = "pin"

[[timing.port]]
name = ["lc_*"]
modes = ["func"]
input_ns = [0.3, 3.1]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.5, 6.2]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_sample_cycles"
max = 18

[[goal]]
figure = "bench_arm_cycles"
max = 1400

# Outline at RTL freeze: 4:1 at 52% starting utilization, 3,190.56 x 797.58 um
[[goal]]
figure = "die_area_um2"
min = 2540000
max = 2550000
