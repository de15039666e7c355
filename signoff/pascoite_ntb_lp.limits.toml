# release 2.2, the 1.2 GHz grade with clock gating: release 2.0's limits without its outline, which joins at
# this release's RTL freeze, and a bound on the workload power
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# per-macro SRAM power of the specification at 1.06 GHz, scaled by 943 / 833 for the faster core_clk;
# the outbound FIFO macros read at link_clk, so their scaled figure is an upper bound
[power]
macro_mw.fakeram_256x128 = 4.53
macro_mw.fakeram_256x64 = 2.83
macro_mw.fakeram7_128x64 = 1.70
macro_mw.fakeregfile_64x64 = 1.70

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.02499]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# west port: 65% of the core_clk period on each side
[[timing.port]]
name = "cw_*"
modes = ["func"]
input_ns = [0.0, 0.5415]
output_ns = [0.0, 0.5415]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "dd_*"
modes = ["func"]
input_ns = [0.0, 0.5415]
output_ns = [0.0, 0.5415]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "lk_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apb_irq"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_link_throughput_pct"
min = 88.88

# 10 core_clk plus 6 link_clk cycles
[[goal]]
figure = "bench_write_latency_ns"
max = 14.33

# 15% below release 2.1's 99.0 mW on the same workload, with the specification's fixed SRAM figures
[[goal]]
figure = "power_mw"
max = 84.0
