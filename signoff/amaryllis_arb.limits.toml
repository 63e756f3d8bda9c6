kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at 850 MHz for IR analysis
[power]
macro_mw = { fakeram_256x128 = 2.2, fakeram7_2048x39 = 1.6, fakeram7_64x256 = 1.8, fakeram7_256x32 = 0.6 }

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.0353]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

[[timing.clock]]
name = ["mgmt_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS
# Lane inputs count from the forwarded clock edge at the pins.
[[timing.port]]
name = ["lane*_data*", "lane*_ctrl*", "lane*_valid"]
modes = ["func"]
input_ns = [0.30, 1.28]
against = "pin"

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["mgmt_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_intake_gbps"
min = 100.0

[[goal]]
figure = "bench_latency_cycles"
max = 14

# Frozen outline: 1.4:1 at 54% starting utilization, die 255.80 x 183.33 um.
[[goal]]
figure = "die_area_um2"
max = 46900
