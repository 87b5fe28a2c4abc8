include = ["signoff/brayer_msu.limits.toml", "signoff/grade_$grade.toml"]
design = "design.json"
patience = 4

# SPEED GRADE
# core_clk at 800 MHz (grade 800) or 900 MHz (-D grade=900), one layout for both.
[vars]
grade = "800"

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/eco/results/6_final.odb"
gds = "build/flow/eco/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/brayer_msu.sdc"]
vars = { MSU_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/brayer_msu.sdc"]
vars = { MSU_GRADE = "$grade" }

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis"

# POWER
# The workload's bench run is in the grade's file, at the grade's period.

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_crossing.core_acknowledge", "u_ring.u_config_crossing.ring_request", "u_ring.u_counter_crossing.core_request", "u_ring.u_counter_crossing.ring_acknowledge"]
reason = "request and acknowledge of the two four-phase handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_crossing.bundle"]
to = ["u_ring.u_config_crossing.clear_all", "u_ring.u_config_crossing.core_config"]
reason = "configuration bundle held while the request is up, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_counter_crossing.snapshot"]
to = ["u_ring.u_counter_crossing.ring_counters"]
reason = "counter snapshot held while the request is up, captured on the synchronized request"

# CLEAR TIMER BENCH
[[extra_bench]]
top = "msu_clear_timer_tb"
files = ["tb/msu_clear_timer_tb.sv"]
plusargs = ["+test=intervals", "+test=off"]

# STORE JOIN BENCH
[[extra_bench]]
top = "msu_store_join_tb"
files = ["tb/msu_store_join_tb.sv"]
plusargs = ["+test=store_join", "+test=store_join +ssit_seed=2a5", "+test=store_words", "+test=store_words +base_word=ff",
            "+test=load_words", "+test=load_words +base_word=ff"]

# SEED RD BENCH
[[extra_bench]]
top = "msu_seed_rd_tb"
files = ["tb/msu_seed_rd_tb.sv"]
plusargs = ["+test=seed_rd"]
