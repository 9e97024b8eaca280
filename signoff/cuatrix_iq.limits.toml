# Cuatrix-IQ sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 160000                     # ceiling: twice the planned 80,000

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_64x64 = 3.0   # array macro
macro_mw.fakeram7_256x32 = 1.5     # predictor macro

[[corner]]
name = "SS"                        # 0.63 V, 100 C
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952                  # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                   # APB, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "wk_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "lm_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "fl_*"
modes = ["func"]
input_ns = [0.0, 0.52]

[[timing.port]]
name = "iss_*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput on independent ops, from the workload run
[[goal]]
figure = "bench_dispatch_per_cycle"
min = 6.0

[[goal]]
figure = "bench_issue_per_cycle"
min = 6.0

# Outline at RTL freeze: 56% starting utilization of cells, scan flops and
# macros, about 2:1 (260.172 x 132.03 um die)
[[goal]]
figure = "die_area_um2"
max = 34351
