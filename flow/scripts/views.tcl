# ----------------------------------------------------------------------
# views.tcl
# Partition abstract and timing views, one corner
# ----------------------------------------------------------------------

# One corner per session, because with several loaded every view gets
# the slow corner's clock-to-output and hides hold at the engine.
source $::env(FLOW_VARS)
set_thread_count $::env(NUM_CORES)

set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# Clock ports stay undriven, so the model does not count the driver
set ::env(SDC_VIEWS) 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name solve_partition_$corner $::env(OUTPUT_LIB)
if {[info exists ::env(OUTPUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}
