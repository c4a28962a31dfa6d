# ----------------------------------------------------------------------
# load.tcl
# Libraries and corners for the project's own stages
# ----------------------------------------------------------------------

# The synthesis run's variable dump gives the LEF and Liberty lists.
source $::env(FLOW_VARS)
set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# Hardened partition views, one file per corner
if {[info exists ::env(PARTITION_VIEWS)]} {
    read_liberty -corner slow $::env(PARTITION_VIEWS)/solve_partition_slow.lib
    read_liberty -corner fast $::env(PARTITION_VIEWS)/solve_partition_fast.lib
}

# Stages after the floorplan read the previous database
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}
