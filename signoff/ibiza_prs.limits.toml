# Ibiza-PRS: the specification's limits for the flat block ibiza_prs.
# Clock names, mode names and port prefixes are the plan's (doc/plan.rst of the project).
# Modes: full (clk_core = clk_hi), half (clk_core = clk_lo), shift (clk_core = scan_clk, scan_en = 1).
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 3                # static drop per supply rail

[routing]
top_layer = "M7"               # signals and clocks on M1 to M7 only

[power]
macro_mw = { fakeram7_256x256 = 3.0, fakeram_256x128 = 2.0 }

# ---- clocks: period is the longest allowed; uncertainty is [hold, setup], setup 3% of the period, hold 8 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["full"]
period_ns = 0.813802
uncertainty_ns = [0.008, 0.024414]

[[timing.clock]]
name = ["clk_core"]
modes = ["half"]
period_ns = 1.627604
uncertainty_ns = [0.008, 0.048828]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk_hi"]
period_ns = 0.813802
uncertainty_ns = [0.008, 0.024414]

[[timing.clock]]
name = ["clk_lo"]
period_ns = 1.627604
uncertainty_ns = [0.008, 0.048828]

[[timing.clock]]
name = ["aclk"]
modes = ["full", "half"]
period_ns = 1.627604
uncertainty_ns = [0.008, 0.048828]

[[timing.clock]]
name = ["clk_sleep"]
modes = ["full", "half"]
period_ns = 30517.578
uncertainty_ns = [0.008, 915.527]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ---- ports: budgets count from the mean clock arrival at the registers
[[timing.port]]
name = ["re_*"]                # north: RE input, synchronous to clk_core
modes = ["full", "half"]
input_pct = [0, 45]

[[timing.port]]
name = ["rpt_*"]               # east: report, valid/ready, synchronous to clk_core
modes = ["full", "half"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["s_axi_*"]             # east: AXI4-Lite slave on aclk
modes = ["full", "half"]
input_ns = [0, 0.895]
output_ns = [0, 0.895]

[[timing.port]]
name = ["*"]                   # every port, clocks included
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ---- throughput: cycles of clk_core for one TRP profile, from the bench's FIGURE lines
[[goal]]
figure = "bench_profile_cycles_full"
max = 8192

[[goal]]
figure = "bench_profile_cycles_half"
max = 4352

# ---- outline at RTL freeze: a rectangle, 1.5:1 east-west, at 53% utilization
# Cells and taps 12,639 um2 plus macros 20,955 um2 give 63,385 um2 at 53%; the bound allows
# one percent for rounding the core to row pairs and to the macro pins' M4 tracks.
[[goal]]
figure = "die_area_um2"
max = 64000

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.47
max = 1.53
