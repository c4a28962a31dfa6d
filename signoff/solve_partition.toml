# ----------------------------------------------------------------------
# solve_partition.toml
# Sign-off configuration of the solve partition
# ----------------------------------------------------------------------

include  = "signoff/solve_partition.limits.toml"
design   = "designs/solve_partition.json"
patience = 4

[files]
synth = "build/solve_partition/1_synth.v"
odb   = "build/solve_partition/6_final.odb"
gds   = "build/solve_partition/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/solve_partition/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/solve_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/solve_partition/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/solve_partition/mbist.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = "tb/models/fakeram_256x64.sv"

[[macro]]
name  = "fakeram7_256x32"
model = "tb/models/fakeram7_256x32.sv"

# the bench runs the whole engine, whose banks sit in the spine
[[macro]]
name  = "fakeram7_2048x39"
model = "tb/models/fakeram7_2048x39.sv"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains and lockup latches are stitched by the flow after synthesis"

# ---------------------------------------------------------------- port budgets
# The spine registers every partition port. Of the 1,076 ps left after
# uncertainty, the outside takes 450 ps each way: clock to output or setup,
# up to 150 um of repeated wire, and skew beyond the uncertainty.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["wrstn", "wsi", "selectwir", "shiftwr", "capturewr", "updatewr"]
input_pct = [0.0, 40.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# wso feeds the next partition or the TAP's falling-edge TDO register.
[[timing.port]]
name       = ["wso"]
output_pct = [0.0, 52.5]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches that the stitch stage puts where a chain changes clock branch, and at each partition chain's end; transparent while the clock is low, they hold the bit across the change"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "static"
from   = ["u_wrapper.extest", "u_wrapper.intest"]
reason = "wrapper instruction bits, loaded through the TAP while the core clock's test is set up and held while clk runs; the boundary cells and their clock gate read them only as a setting"
