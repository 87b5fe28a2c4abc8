# 900 MHz: core_clk at 1111 ps (10/9 ns rounded down), with the port budgets
# in picoseconds as at 800 MHz.
name = "brayer_msu-900"

[[goal]]
figure = "period_ns"
max = 1.1112

[power]
workload = "test=workload +period_ns=1.111"
