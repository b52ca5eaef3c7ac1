# Node prefetch engine limits, derivative in a tall outline

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2

# Signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"

# Macro power for the supply analysis
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x34 = 3.0
macro_mw.fakeram7_64x28 = 3.0

# Crossings between asynchronous clocks are bounded by the fabric period
[timing]
max_delay_ns = 1.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets are wire delays in the cluster, as for the 850 MHz block

# SM descriptor and completion channels, far across the crossbar
[[timing.port]]
name = "dsc_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# Shared-memory write port, adjacent
[[timing.port]]
name = "smem_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# AXI read master, across the cluster
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Sustained rate of one node every two core cycles
[[goal]]
figure = "bench_nodes_per_1000_cycles"
min = 500

# Outline of the tall slot: die 172.80 x 270.81 um (core 168.48 x 266.49 um)
[[goal]]
figure = "die_area_um2"
max = 46800
