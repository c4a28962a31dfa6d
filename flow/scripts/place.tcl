# ----------------------------------------------------------------------
# place.tcl
# Global placement and the placed timing estimate
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set_dont_use $::env(DONT_USE_CELLS)

# ======================================================================
# Global placement
# ======================================================================

global_placement \
    -density            $::env(PLACE_DENSITY) \
    -pad_left           1 \
    -pad_right          1 \
    -routability_driven \
    -timing_driven

# ======================================================================
# Port buffers
# ======================================================================

# Every signal port gets a buffer of its own beside its pin, so that the
# boundary is one known cell. The clock ports are left to the tree. The
# partition has a stage of its own for this after scan stitching.
if {[info exists ::env(PLACE_PORT_BUFFERS)] && $::env(PLACE_PORT_BUFFERS)} {
    buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L
}

# Timing-driven placement adds buffers, which join the supplies here.
# Legalizing lets the supply check judge every cell on a row.
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {![$master isBlock]} {
        incr cells
    }
}

set report $::env(REPORT_DIR)/place.rpt
set stream [open $report w]
puts $stream [format "instances        %d" [llength [$block getInsts]]]
puts $stream [format "standard_cells   %d" $cells]
puts $stream [format "core_area_um2    %.1f" $core_area]
puts $stream [format "utilization_pct  %.2f" [expr {100.0 * $used_area / $core_area}]]
close $stream

# Setup is read at the slow corner, hold at both
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner slow -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast >> $report

write_db $::env(OUTPUT_DB)
