# ----------------------------------------------------------------------
# write_sdf.tcl
# SDF of a routed level from its database
# ----------------------------------------------------------------------

# Inputs come from the environment, as set by sdf_sim.py

foreach library $env(SDF_LIBERTY) {
    read_liberty $library
}
read_db $env(SDF_DB)
read_sdc $env(SDF_SDC)
read_spef $env(SDF_SPEF)

write_sdf -digits 4 -no_timestamp $env(SDF_OUT)
puts "write_sdf: wrote $env(SDF_OUT)"
