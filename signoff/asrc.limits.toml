kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.6]

[[goal]]
figure = "bench_workload_cycles"
min = 40000

[[goal]]
figure = "bench_mismatches"
max = 0

[[goal]]
figure = "bench_lost_samples"
max = 0

[[goal]]
figure = "bench_frame_cycles"
max = 713

# Frozen outline: the die declared at RTL freeze (3134.88 x 801.36 um). The block must sign off inside it,
# and the receiver bank and the output port block fix its height (bounds 2 nm either side for rounding).
[[goal]]
figure = "die_area_um2"
max = 2512168

[[goal]]
figure = "die_width_um"
max = 3134.882

[[goal]]
figure = "die_height_um"
min = 801.358
max = 801.362
