# ----------------------------------------------------------------------
# write_def.tcl
# DEF of a database, for comparisons
# ----------------------------------------------------------------------

source $::env(FLOW_VARS)
read_db   $::env(INPUT_DB)
write_def $::env(OUTPUT_DEF)
