# ----------------------------------------------------------------------
# shift.sdc
# Partition shift mode with scan_en held high
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. .. constraints solve_partition shift.sdc]

# A held port starts no path, so no SE pin is timed from it
set_case_analysis 1 [get_ports scan_en]
