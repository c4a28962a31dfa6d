# ----------------------------------------------------------------------
# solve_partition.limits.toml
# Solve partition limits of the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 52000                       # twice the partition's estimate of 26,000 instances

[limits]
ir_drop_pct = 0.4                   # 3% at 1.25x power is 2.4% at 1.0x, of which a partition takes 0.4%

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram7_256x32 = 2.0

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk"
modes          = ["func", "capture", "mbist"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "wrck"
modes          = ["func", "shift", "capture", "mbist"]
period_ns      = 40.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]
