# ALCESTER-CEB on IHP SG13G2: the specification's limits for the block ceb

kind = "block"
kit = "ihp-sg13g2"

# planned size about 31,000 cells: the ceiling is twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional mode
[[timing.clock]]
name = "clk_evt"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "clk_evt"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_link"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# front-end hit bus and busy: 65% of clk_evt
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]
driver = "sg13g2_buf_2"
load_ff = 10

# link event data and command stream: 45% of clk_link
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 10

# clocks, resets and test ports
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# one candidate decision and one output word per clk_evt cycle, from the sustained workload
[[goal]]
figure = "bench_decisions_per_kcycle"
min = 1000

[[goal]]
figure = "bench_words_per_kcycle"
min = 1000

# outline fixed at RTL freeze: 52% starting utilization with the eight macros, 1.5:1 tall
# (core 1,568.64 x 2,354.94 um, die 1,588.80 x 2,377.62 um)
[[goal]]
figure = "die_area_um2"
max = 3778000
