# Jekabpils-CMU top level: the specification's limits.
# The top holds the shared logic and eight placed copies of the tile partition.
kind = "block"
kit = "asap7"

# Twice the specification's estimate of 16,000 cells of the top's own logic.
cells = 32000

# AXI4-Lite runs at half the core clock, from the same source and edge-aligned.
related_clocks = [["clk", "aclk"]]

# Static drop per rail. The bank macros stand inside the tiles, and each tile
# counts here with the power of its own run, where 3 mW per macro is added.
[limits]
ir_drop_pct = 2.5

# Signals on M1 to M7; M8 and M9 carry the power grid.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional mode: core clock at 1.10 GHz, AXI4-Lite at half.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz on every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Router link: 40% of the core period outside the block.
[[timing.port]]
name = "rtr_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# FFT link: 50% of the core period outside the block.
[[timing.port]]
name = "fft_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# AXI4-Lite: 45% of its own period outside the block.
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Reset, test ports and every port in scan shift.
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained import rate of the workload run at 8 lanes: 0.35 atoms per cycle.
[[goal]]
figure = "bench_atoms_per_kcycle"
min = 350

# The L outline fixed at the RTL freeze: a bounding box of 514.704 by
# 352.032 um, of which the router port takes the northeast quarter.
[[goal]]
figure = "die_area_um2"
min = 181100
max = 181300
