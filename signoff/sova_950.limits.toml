# Mamore-SOVA 950 MHz speed grade: the specification's limits at the faster clock
kind = "block"
kit = "asap7"

# Planned size about 50,000 cells; a ceiling at twice that
cells = 100000

[limits]
# Static IR drop, each rail
ir_drop_pct = 3.0

[routing]
# Signals on M1 to M7; M8 and M9 carry power
top_layer = "M7"

# Clock: 950 MHz in function (speed grade of the 850 MHz design), 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0526
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets in function; named interfaces ahead of the rest
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["so_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["cmd_*", "sts_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Port budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one pass, fit then detect, from the sustained workload
[[goal]]
figure = "bench_pass_cycles"
max = 39200

# Outline fixed at RTL freeze: 362.340 x 181.170 um, 2:1, 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 65640.0
max = 65650.0

[[goal]]
figure = "die_width_um"
min = 362.335
max = 362.345

[[goal]]
figure = "die_height_um"
min = 181.165
max = 181.175
