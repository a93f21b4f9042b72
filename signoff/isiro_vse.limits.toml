# isiro_vse: limits of the block specification
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0               # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M7"         # M8 and M9 carry the chip's grid

[power]
macro_mw.fakeram7_256x32 = 2.0      # assumed power of each SRAM macro
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9375              # 1.067 GHz, 8533 MT/s / 8
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0                 # 250 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Port budgets in the functional mode
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["pass_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["query_*", "result_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Scan ports in both modes, every port in scan shift
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and pass-through latency, printed by the bench's workload run
[[goal]]
figure = "bench_vector_cycles"
max = 4.0

[[goal]]
figure = "bench_passthrough_latency"
min = 2
max = 2

# Outline fixed at RTL freeze: 203.04 x 101.52 um, a 2:1 rectangle from 54%
# starting utilization of the frozen RTL
[[goal]]
figure = "die_area_um2"
min = 20612.0
max = 20613.0
