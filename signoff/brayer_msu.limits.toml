kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.25

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# SOUTH: REGISTER RING
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# WEST: DISPATCH, ROB HEAD, SQUASH
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rob_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "squash_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# EAST: STEERED GROUPS
[[timing.port]]
name = "steer_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# NORTH: SLICE REPORTS, CLUSTER CREDITS
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "credit_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# FUNCTIONAL: CLOCK AND TEST PORTS, THE TIGHTEST SIDE BUDGETS
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_32x46 = 0.5

# THROUGHPUT: ONE GROUP A CYCLE, LESS TWO INPUT CYCLES PER TRAINING UPDATE
[[goal]]
figure = "workload_input_slack"
value = "bench_workload_groups + 2 * bench_workload_updates - bench_workload_cycles"
min = 0

# OUTLINE: FIXED AT RTL FREEZE
# Die 118.962 x 177.390 um (core 116.802 x 175.230 um), 48% starting
# utilization at an aspect ratio of 1.5.
[[goal]]
figure = "die_area_um2"
min = 21100
max = 21105
