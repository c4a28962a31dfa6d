# ----------------------------------------------------------------------
# sptrsv_engine.toml
# Sign-off configuration of the block top
# ----------------------------------------------------------------------

include  = ["signoff/sptrsv_engine.limits.toml", "signoff/sptrsv_engine.bumps.toml"]
design   = "design.json"
patience = 6

[files]
synth = "build/sptrsv_engine/1_synth.v"
odb   = "build/sptrsv_engine/6_final.odb"
gds   = "build/sptrsv_engine/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/sptrsv_engine/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sptrsv_engine/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sptrsv_engine/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/sptrsv_engine/mbist.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "solve_partition"
lef  = "build/solve_partition/solve_partition.lef"
gds  = "build/solve_partition/6_final.gds"
lib  = { slow = "build/solve_partition/solve_partition_slow.lib", fast = "build/solve_partition/solve_partition_fast.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains and lockup latches are stitched by the flow after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches that the stitch stage puts where a chain changes clock branch, and at each partition chain's end; transparent while the clock is low, they hold the bit across the change"
