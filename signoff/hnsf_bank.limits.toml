kind = "block"
kit = "asap7"

# ceiling: twice the 24,000-cell estimate
cells = 48000

# 3% at 1.25x peak load is 2.4% at the peak workload, since static drop is linear in load.
# The bank keeps 0.6% of it and the top 1.8%, because the drops of the two levels add.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# scan shift first, so that clk in shift mode is not held to the core period
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# hit and presence vector within 5 cycles of the request at the bank port
[[goal]]
figure = "bench_hit_latency_max"
max = 5

# Outline at 53% utilization: about 7,840 um2 of placed ways and cells (routed bank
# at RTL freeze) on a 1.4:1 core 0.54 um inside the die. The bounds are 52% to 54%.
[[goal]]
figure = "die_area_um2"
min = 14700
max = 15350
