# ------------------------------------------------------------------------
# txg.limits.toml : specification limits of the txg block
# ------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# ceiling: twice the planned 78,000 placed cells
cells = 156000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# power and static IR drop at SS, the corner of the specification's targets
[power]
corner = "SS"
macro_mw.fakeram_256x128   = 2.5
macro_mw.fakeregfile_32x46 = 0.4

# ------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.7111
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

[[timing.port]]
name      = "cpl_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.320]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "tag_*"
modes     = ["func"]
output_ns = [0.0, 0.320]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "pkt_*"
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------

# output beats per 100 of the cycles that the lane rule allows, where a
# beat drawing on k fragments is allowed ceil(k / LANES) cycles; sustained
# workload, no cycle of the window left out
[[goal]]
figure = "bench_lane_rule_rate_pct"
min    = 100

# first output beat after the last completion beat, no contention
[[goal]]
figure = "bench_max_first_beat_cycles"
max    = 14

# frozen outline: 58% starting utilization at 1.5:1, height over width
[[goal]]
figure = "die_area_um2"
max    = 58790
