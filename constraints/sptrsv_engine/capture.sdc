# ----------------------------------------------------------------------
# capture.sdc
# Engine constraints, capture mode
# ----------------------------------------------------------------------

set sdc_mode capture
source [file join [file dirname [info script]] sptrsv_engine.sdc]
