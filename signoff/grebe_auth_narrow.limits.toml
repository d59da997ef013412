# grebe_auth in the narrow-slot derivative: the specification's limits at the 1.125 GHz grade
kind = "block"
kit = "asap7"
cells = 28000                      # twice the top logic's estimate of 14,000 instances

[limits]
ir_drop_pct = 2.1                  # top share of 3% at 1.2 times the power-virus power (2.5% at 1.0 times)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5     # estimate at the power-virus rate

[timing]
max_delay_ns = 0.888               # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# ingress frame and tag mask, south edge
[[timing.port]]
name = ["rx*", "mask*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.444]

# egress data and verdict, north edge
[[timing.port]]
name = ["tx*", "verdict*"]
modes = ["func"]
output_ns = [0.0, 0.444]

# AHB-Lite, west edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# every other port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.444]

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_port_gbps"         # GHASH input rate of one port in the power-virus run
min = 51.2

[[goal]]
figure = "bench_max_verdict_cycles"  # last beat of a frame to its verdict, worst over all runs
max = 28

[[goal]]
figure = "die_height_um"             # the derivative's slot: at most 105 um tall, two bump rows
max = 105

[[goal]]
figure = "die_width_um"              # the derivative's slot: at most 960 um long
max = 960
