kind = "block"
kit = "asap7"

# ceiling: twice the top's own 17,000-cell estimate
cells = 34000

# 3% at 1.25x peak load is 2.4% at the peak workload, since static drop is linear in load.
# The top keeps 1.8% of it and each bank 0.6%, because the drops of the two levels add.
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# mesh port
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# power-manager handshake
[[timing.port]]
name = "pm_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register ring, against ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one request per cycle sustained over the four banks, per 1,000 cycles of an interleaved stream
[[goal]]
figure = "bench_req_per_kcycle"
min = 1000

# mesh REQ to first SNP without contention
[[goal]]
figure = "bench_snp_latency_max"
max = 11

# Outline no larger than at RTL freeze (313.092 x 303.21 um): the banks as a 2x2
# group along the south edge, channels of at most 12 um, and the north strip.
[[goal]]
figure = "die_area_um2"
max = 95000
