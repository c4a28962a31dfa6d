# ----------------------------------------------------------------------
# sptrsv_engine.limits.toml
# Top-level limits of the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 36000                       # twice the top's own estimate of 18,000 instances

[limits]
ir_drop_pct = 2.0                   # 3% at 1.25x power is 2.4% at 1.0x, of which the top takes 2.0%

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64   = 3.0
macro_mw.fakeram7_2048x39 = 5.0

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
name           = "tck"
modes          = ["func", "shift", "capture", "mbist"]
period_ns      = 40.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

# ---------------------------------------------------------------- ports
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name       = ["tdi", "tms", "tdo"]
modes      = ["func", "shift", "capture", "mbist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_fma_per_kcycle"     # FIGURE fma_per_kcycle of the sustained workload
min    = 7400

[[goal]]
figure = "die_area_um2"             # outline at 54% partition utilization: 106,130 um2 at RTL freeze, with under 2% for closure
max    = 108000
