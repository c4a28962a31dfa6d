# ----------------------------------------------------------------------
# capture.sdc
# Partition constraints, capture mode
# ----------------------------------------------------------------------

set sdc_mode capture
source [file join [file dirname [info script]] solve_partition.sdc]
