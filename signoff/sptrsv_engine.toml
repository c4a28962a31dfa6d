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
name  = "fakeram_256x64"
model = "tb/models/fakeram_256x64.sv"

[[macro]]
name  = "fakeram7_2048x39"
model = "tb/models/fakeram7_2048x39.sv"

[[macro]]
name  = "fakeram7_256x32"
model = "tb/models/fakeram7_256x32.sv"

[[macro]]
name = "solve_partition"
lef  = "build/solve_partition/solve_partition.lef"
gds  = "build/solve_partition/6_final.gds"
lib.slow    = "build/solve_partition/solve_partition_slow.lib"
lib.fast    = "build/solve_partition/solve_partition_fast.lib"
lib.typical = "build/solve_partition/solve_partition_typical.lib"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains and lockup latches are stitched by the flow after synthesis"

[[retimed]]
registers = ["u_ingress.hold", "u_ingress.u_input.in_ready"]
reason = "synthesis of RTL 91705fd puts part of their next-state logic, the dispatcher's solve-state decode, behind a register of its own (_76511_ in the netlist), which feeds only these two and a scan input"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "block pin of the chip's test controller, held low in functional use and high in shift and capture; the partitions take their test setting from the wrapper instruction and scan_en drives every clock gate's test enable, so no cell reads it"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches that the stitch stage puts where a chain changes clock branch, and at each partition chain's end; transparent while the clock is low, they hold the bit across the change"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_run"]
reason = "BIST start, set through the TAP and taken into clk by a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.meta"]
reason = "asynchronous reset input, asserted at once and released through the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["bist_done"]
to     = ["u_tap.u_done_sync.meta"]
reason = "BIST done, the AND of the five engines' done flags held in one clk register and taken into tck by a two-stage synchronizer; it rises once at the end of a run and falls at a core reset or when the request is cleared"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail", "u_part*.mbist_fail"]
to     = ["u_tap.dr_shift"]
reason = "BIST fail bits, held from before the engines' done rises until the request is cleared or a core reset; the status register takes them only ANDed with the synchronized done of the entry above, and they read 0 while it is low"

[[crossing]]
scheme = "static"
from   = ["u_part*.pnl_ready", "u_part*.dsp_ready", "u_part*.dsp_done_slot", "u_part*.dsp_done", "u_part*.req_valid", "u_part*.req_row", "u_part*.req_data", "u_part*.req_err", "u_part*.req_op", "u_part*.req_tag"]
reason = "partition outputs, launched by clk in these modes; their tck arcs in the partition's timing view come from the wrapper boundary cells, which drive the pins only under EXTEST, set through the TAP while clk is held"
