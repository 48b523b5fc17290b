kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 cells; this is twice that, because synthesis settings alone move the count by half
cells = 64000

[limits]
# 2% per rail at 1.25 times the workload's power; static drop scales with current, so 1.6% at the measured power
ir_drop_pct = 1.6

# Signal routing stays on Metal1 to Metal5, measured by the project's own layer check on the routed
# design: the routing item's top layer counts ports, and every signal port of this chip is a bond pad
# of the kit's pad ring, drawn on TopMetal2
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# CLOCKS
# Functional and memory BIST modes run the same clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_rpt"]
modes = ["func", "bist"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_smp"]
modes = ["func", "bist"]
period_ns = 61.09
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_spi"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Scan shift at 20 MHz, every domain on clk_core
[[timing.clock]]
name = ["clk_rpt"]
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = ["smp_i*", "smp_q*"]
modes = ["func", "bist"]
input_ns = [0.0, 27.0]

[[timing.port]]
name = ["rpt_data*", "rpt_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 7.7]
load_ff = 10000.0

[[timing.port]]
name = ["spi_csn", "spi_mosi"]
modes = ["func", "bist"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 25.0]

# Tester budget in shift, the same share of the period as SPI
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Board driver and load for every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# THROUGHPUT AND LATENCY
# Longest sweep of all 2,048 hypotheses, in core cycles
[[goal]]
figure = "bench_sweep_cycles"
max = 2048

# From the dwell's last sample at the west pads to its last report word at the east pads, in core cycles
[[goal]]
figure = "bench_report_latency_cycles"
max = 2200

# OUTLINE
# Fixed at RTL freeze: 3,160.08 um square die from 53% core utilization
[[goal]]
figure = "die_area_um2"
min = 9986100
max = 9986110
