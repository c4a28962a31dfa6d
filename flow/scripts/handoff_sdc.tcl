# ----------------------------------------------------------------------
# handoff_sdc.tcl
# One mode's constraints written out for hand-off
# ----------------------------------------------------------------------

# The mode files place every port budget at the mean clock arrival of
# the routed tree, through a procedure of the sign-off tools. The timer
# writes them out with that register named, so the hand-off needs
# neither the procedure nor the shared constraint file.
set ::clock_tree_built 1
source $::env(FLOW_VARS)
set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
if {[info exists ::env(PARTITION_VIEWS)]} {
    read_liberty -corner slow $::env(PARTITION_VIEWS)/solve_partition_slow.lib
    read_liberty -corner fast $::env(PARTITION_VIEWS)/solve_partition_fast.lib
}

read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(INPUT_SPEF)
read_spef -corner fast $::env(INPUT_SPEF)

read_sdc $::env(SDC_MODE_FILE)
write_sdc -no_timestamp $::env(OUTPUT_SDC)
