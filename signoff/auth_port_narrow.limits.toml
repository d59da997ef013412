# auth_port in the narrow-slot derivative: the specification's limits at the 1.125 GHz grade
kind = "block"
kit = "asap7"
cells = 50000                      # twice the partition's estimate of 25,000 instances

[limits]
ir_drop_pct = 0.4                  # partition share of 3% at 1.2 times the power-virus power (2.5% at 1.0 times)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5     # estimate at the power-virus rate
macro_mw.fakeram_256x64 = 1.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "bench_port_gbps"         # GHASH input rate of one port in the power-virus run
min = 51.2

[[goal]]
figure = "bench_max_verdict_cycles"  # last beat of a frame to its verdict, worst over all runs
max = 28
