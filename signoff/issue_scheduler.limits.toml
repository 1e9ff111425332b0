# ----------------------------------------------------------------------
# issue_scheduler.limits.toml   Specification limits of the issue scheduler
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Planned at 48,000 cells and held at twice that; 79,000 measured at the
# smallest window (16 entries), which this ceiling still covers
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 0.5

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name     = ["disp_uop_*", "flush_*"]
modes    = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name     = ["res_tag_*"]
modes    = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name      = ["iss_uop_*"]
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["cred_return*"]
modes     = ["func"]
output_ns = [0.0, 0.445]

# Ring and test pins: 40% of their clock's period
[[timing.port]]
name       = ["ring_*", "scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Functional pins while shifting
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Neighbouring blocks in the core
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ----------------------------------------------------------------------
# Throughput and latency, from the sustained workload
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_cycles"
min    = 20000

[[goal]]
figure = "bench_dispatch_rate"
min    = 4.0

[[goal]]
figure = "bench_issue_peak"
min    = 6

[[goal]]
figure = "bench_latency_cycles"
max    = 8

[[goal]]
figure = "bench_mismatches"
max    = 0

# ----------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------

# 50% starting utilization of the frozen netlist at 1.6:1 gives a die of
# 194.886 x 122.040 um
[[goal]]
figure = "die_area_um2"
min    = 23783.0
max    = 23785.0

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.59
max    = 1.61
