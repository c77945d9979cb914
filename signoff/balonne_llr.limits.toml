# Balonne-LLR: the specification's limits for the block level.

kind = "block"
kit = "asap7"

# planned 47,000 cells; ceiling at twice that, since synthesis settings alone move the count by half
cells = 94000

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.fakeram7_256x256 = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks, by mode

[[timing.clock]]
name = ["clk_port"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# port budgets, by interface and mode

[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["pcs_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput: one beat per cycle each way at the PCS, 576 Gb/s
[[goal]]
figure = "bench_tx_gbps"
min = 575.0

[[goal]]
figure = "bench_rx_gbps"
min = 575.0

# outline fixed at RTL freeze: 280.530 by 215.730 um at 53% starting utilization, 1.3:1
[[goal]]
figure = "die_area_um2"
min = 60518.0
max = 60519.5
