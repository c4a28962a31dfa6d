# ----------------------------------------------------------------------
# mbist.sdc
# Partition constraints, mbist mode
# ----------------------------------------------------------------------

set sdc_mode mbist
source [file join [file dirname [info script]] solve_partition.sdc]
