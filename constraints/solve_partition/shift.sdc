# ----------------------------------------------------------------------
# shift.sdc
# Partition constraints, shift mode
# ----------------------------------------------------------------------

set sdc_mode shift
source [file join [file dirname [info script]] solve_partition.sdc]
