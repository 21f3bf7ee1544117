# Jekabpils-CMU tile partition: the specification's limits.
# One partition holds one 8x8x16 tile of the node's mesh and is placed eight times.
kind = "block"
kit = "asap7"

# Twice the specification's estimate of 27,000 cells at 8 lanes.
cells = 54000

[limits]
ir_drop_pct = 2.5

# The partition routes and strap its grid on M1 to M6.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 3.0

# Functional mode: core clock at 1.10 GHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# The partition outline fixed at the RTL freeze: 77.76 by 162.0 um, sized
# for 52% utilization at 5 lanes.
[[goal]]
figure = "die_area_um2"
min = 12590
max = 12605
