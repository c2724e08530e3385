# callao-nbic targets
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 33,000 cells; this ceiling is twice that.
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, 3% setup uncertainty and 50 ps hold

[[timing.clock]]
name = "clk_core*"
modes = ["wide"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = "clk_core*"
modes = ["narrow"]
period_ns = 8.929
uncertainty_ns = [0.05, 0.2679]

[[timing.clock]]
name = "clk_core*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_wide*"
period_ns = 7.143
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = "clk_narrow*"
period_ns = 8.929
uncertainty_ns = [0.05, 0.2679]

[[timing.clock]]
name = "clk_cfg*"
period_ns = 14.286
uncertainty_ns = [0.05, 0.4286]

[[timing.clock]]
name = "clk_scan*"
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Stream input, west edge, adjacent down-converter: 40%

[[timing.port]]
name = "s_axis_*"
modes = ["wide"]
input_ns = [0.0, 2.9]
against = "mean"

[[timing.port]]
name = "s_axis_*"
modes = ["narrow"]
input_ns = [0.0, 3.6]
against = "mean"

# Stream output, east edge, distant channelizer: 50%

[[timing.port]]
name = "m_axis_*"
modes = ["wide"]
output_ns = [0.0, 3.6]
load_ff = 50
against = "mean"

[[timing.port]]
name = "m_axis_*"
modes = ["narrow"]
output_ns = [0.0, 4.5]
load_ff = 50
against = "mean"

# AXI4-Lite and interrupt, north edge

[[timing.port]]
name = "s_axil_*"
modes = ["wide", "narrow"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
against = "mean"

[[timing.port]]
name = "irq"
modes = ["wide", "narrow"]
output_ns = [0.0, 6.4]
against = "mean"

# Every port in shift, against the tester's clock

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "mean"

# Drivers and loads

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and the tone suppression test

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_suppression_wide_db"
min = 20.0

[[goal]]
figure = "bench_suppression_narrow_db"
min = 20.0

# Outline at RTL freeze: 53% starting utilization, about 1.5:1 (die 1,972.80 x 1,334.34 um)

[[goal]]
figure = "die_area_um2"
max = 2632400
