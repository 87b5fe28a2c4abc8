# 800 MHz: core_clk at 1250 ps, the grade of release 1.1.
[[goal]]
figure = "period_ns"
max = 1.25

[power]
workload = "test=workload"
