# Gaura-WPMR chip limits

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 31,000 cells, since synthesis settings alone move the count by half
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "scan_capture"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Divided and forwarded output clock
[[timing.clock]]
name = "clk_div2"
modes = ["func", "scan_capture"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "out_clk"
modes = ["func", "scan_capture"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_div2"
modes = ["scan_shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.225]
optional = true

[[timing.clock]]
name = "out_clk"
modes = ["scan_shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.225]
optional = true

# ADC clock
[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 30.0
uncertainty_ns = [0.05, 0.225]

# SPI clock
[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.225]

# ADC interface
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [2.0, 12.0]
against = "pin"

[[timing.port]]
name = "adc_ovr"
modes = ["func"]
input_ns = [2.0, 12.0]
against = "pin"

# Soft-value interface, against the forwarded clock
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [-1.0, 6.0]
load_ff = 10000
against = "pin"

# SPI
[[timing.port]]
name = "spi_*"
modes = ["func"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]
load_ff = 10000
against = "pin"

# Board load on every other output
[[timing.port]]
name = "*"
load_ff = 10000

# Sustained throughput
[[goal]]
figure = "bench_clocks_per_sample"
min = 4.0
max = 4.0

[[goal]]
figure = "bench_clocks_per_symbol"
min = 128.0
max = 128.0

# Latency, constant and within 184 clocks plus four per sample of group delay
[[goal]]
figure = "latency_over_group_delay_clocks"
value = "bench_latency_clocks - 4 * bench_group_delay_samples"
max = 184.0

[[goal]]
figure = "bench_latency_spread_clocks"
max = 0.0

# Outline at RTL freeze: 52% starting utilization gives a 2525.76 x 1145.34 um core in a 3306 x 2000 um die
[[goal]]
figure = "die_area_um2"
max = 6612000.0
