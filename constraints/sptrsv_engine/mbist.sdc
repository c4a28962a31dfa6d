# ----------------------------------------------------------------------
# mbist.sdc
# Engine constraints, mbist mode
# ----------------------------------------------------------------------

set sdc_mode mbist
source [file join [file dirname [info script]] sptrsv_engine.sdc]
