# ----------------------------------------------------------------------
# power_grid_partition.tcl
# Solve partition power grid up to M6
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ======================================================================
# Supplies
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Standard cell grid
# ======================================================================

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the
# partition's supply pins, which the engine's M7 mesh lands on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ======================================================================
# Memory grid
# ======================================================================

# The memories' supply pins run along M4. M5 straps across them join
# the M6 straps above.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $memories [$master getName]] < 0} {
        lappend memories [$master getName]
    }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

write_db $::env(OUTPUT_DB)
