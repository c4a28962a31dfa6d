# ----------------------------------------------------------------------
# reroute.tcl
# The ECO rounds' placement routed again in full
# ----------------------------------------------------------------------

# The ECO rounds reroute their changed nets with every other wire held
# as a special net, and the detailed router leaves special wires out of
# its corner-spacing check. Their rerouted wires therefore end beside
# held wire ends (run R22: 16 corner-spacing markers in the sign-off
# routing check, 8 M2.S.6 and M3.S.6 in the deck), and rerouting them
# again with the others held did not converge. This stage keeps the
# placement of the last ECO round, every cell, swap and buffer of it,
# destroys every signal wire and routes the whole design again with the
# settings of route.tcl, so that every wire is checked against every
# other. There is no repair here: the timing of the result is reported
# and judged by sign-off.

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block      [ord::get_db_block]
set output_dir [file dirname $::env(OUTPUT_DB)]
set report     $::env(REPORT_DIR)/reroute.rpt
set stream     [open $report w]

# ======================================================================
# Every signal wire destroyed
# ======================================================================

set destroyed 0
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    incr nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    $net clearGuides
}
puts $stream "signal nets: $nets, wires destroyed: $destroyed"
close $stream

# ======================================================================
# Global and detailed route, settings of route.tcl
# ======================================================================

set top_layer $::env(ROUTE_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-$top_layer 0.15

pin_access

if {[catch {global_route \
        -congestion_iterations   50 \
        -congestion_report_file  $::env(REPORT_DIR)/congestion_reroute.rpt \
        -verbose} message]} {
    error "global route overflows, see $::env(REPORT_DIR)/congestion_reroute.rpt: $message"
}

detailed_route \
    -output_drc           $::env(REPORT_DIR)/reroute_drc.rpt \
    -output_maze          $output_dir/reroute_maze.log \
    -drc_report_iter_step 5 \
    -verbose              1

write_db $::env(OUTPUT_DB)

# ======================================================================
# Reports
# ======================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)
read_spef -corner slow $::env(OUTPUT_SPEF)
read_spef -corner fast $::env(OUTPUT_SPEF)
read_sdc $::env(SDC)

# The router's last violation report, counted
set count 0
if {[file exists $::env(REPORT_DIR)/reroute_drc.rpt]} {
    set drc [open $::env(REPORT_DIR)/reroute_drc.rpt]
    foreach line [split [read $drc] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $drc
    set stream [open $report a]
    puts $stream "violations left by the detailed router: $count (reroute_drc.rpt)"
    close $stream
} else {
    error "the detailed router wrote no violation report"
}
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -corner slow >> $report
report_checks -path_delay min -corner fast >> $report
