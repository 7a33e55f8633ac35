kind = "block"
kit = "ihp-sg13g2"
cells = 58000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 5.714
uncertainty_ns = [0.050, 0.170]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.050, 0.170]

[[timing.clock]]
name = ["clk_core", "clk_fabric"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.050, 0.170]

# PORTS
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 2.29]
against = "pin"

[[timing.port]]
name = ["m_axis_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 2.86]
output_ns = [0.0, 2.86]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_channel_bits_per_kcycle"
min = 906

# OUTLINE
# The die at RTL freeze, 1,360.80 x 680.40 um, sized for 60% starting utilization.
# It may shrink; it may not grow.
[[goal]]
figure = "die_area_um2"
max = 925889
