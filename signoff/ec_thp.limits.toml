# ec_thp: echo canceller and THP precoder, one flat ASAP7 macro
kind = "block"
kit = "asap7"

# planned size about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[timing]
max_delay_ns = 1.25

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# ports, functional mode
[[timing.port]]
name = ["pcs_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.560]
load_ff = 10.0

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ffe_*"]
modes = ["func"]
output_ns = [0.0, 0.625]
load_ff = 10.0

[[timing.port]]
name = ["err_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# every other port in functional mode (reset, scan, test)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# every port in scan shift, half the 10 ns shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# throughput, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_tx_symbols_per_cycle"
min = 2.0

[[goal]]
figure = "bench_rx_samples_per_cycle"
min = 2.0

# outline set at RTL freeze: the die that 46% starting utilization gives
[[goal]]
figure = "die_area_um2"
max = 20935
