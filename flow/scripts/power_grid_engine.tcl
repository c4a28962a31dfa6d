# ----------------------------------------------------------------------
# power_grid_engine.tcl
# Engine power mesh from M1 to the M9 bump layer
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source $::env(FLOORPLAN_SETTINGS)

# ======================================================================
# Supplies
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Spine grid and mesh
# ======================================================================

# The spine's cells take the partition's rails and M5 and M6 straps.
# M7 spreads the current over the partitions' M6 pins. M8 is a mesh
# with both rails on mesh_pitch, and each bump feeds a bundle of M9
# straps under its pad, VDD half a bump pitch from VSS in both axes.
# The M8 offset keeps every M8 strap inside the M7 straps' reach.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 is 1.92 um wide, near the deck's 2.0 um limit: with 1.6 um straps
# the top's VSS drop read 2.0104% against 2.0 in run R21, at the centre
# of u_part3 beside a VSS bump, where the current climbs from the
# partition's pins through the M7 and M8 via arrays (8.2 and 6.3 ohm a
# cut at sign-off), which grow with the M8 width.
set m8_width 1.92
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$mesh_pitch / 2 - $m8_width}] -pitch $mesh_pitch -offset $mesh_offset
foreach shift $pad_straps {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $bump_pitch -nets VSS \
        -offset [expr {fmod($bump_start + $shift + $bump_pitch, $bump_pitch)}]
    add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $bump_pitch -nets VDD \
        -offset [expr {fmod($bump_start + $bump_offset + $shift + $bump_pitch, $bump_pitch)}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default M6 to M7 and M8 to M9 via arrays break the cut
# spacing rules, so both take an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ======================================================================
# Partitions
# ======================================================================

# The partitions bring their supply pins on M6, which the M7 straps
# cross. Vias alone join them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells solve_partition -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# ======================================================================
# Memories
# ======================================================================

set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "solve_partition" && [lsearch $memories [$master getName]] < 0} {
        lappend memories [$master getName]
    }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# On a routed database the mesh is laid again, so that a change above
# the signal layers needs no new route. Its M1 to M7 shapes come out as
# before, because the definitions are the floorplan's.
if {[llength [[[ord::get_db_block] findNet VDD] getSWires]] > 0} {
    pdngen -ripup
}

# The partitions' abstracts leave their margins open, where the core
# grid's edge straps would touch the partitions' own wires. Blockages
# over the whole partitions keep the core grid out while it is built.
set partition_blockages {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "solve_partition"} {
        continue
    }
    set box [$inst getBBox]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        lappend partition_blockages [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

pdngen

foreach blockage $partition_blockages {
    odb::dbObstruction_destroy $blockage
}

write_db $::env(OUTPUT_DB)
