# ----------------------------------------------------------------------
# route.tcl
# Global and detailed routing
# ----------------------------------------------------------------------

# Port budgets follow the built tree from here on
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set output_dir [file dirname $::env(OUTPUT_DB)]
set report     $::env(REPORT_DIR)/route.rpt
close [open $report w]

# ======================================================================
# Global route
# ======================================================================

# The partition stops at M6, which carries its supply pins. The top
# routes to M7 and keeps M8 and M9 for power.
set top_layer $::env(ROUTE_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# M2 and M3 carry most of the pin access, so they keep more room for
# the detailed router than the upper layers do.
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-$top_layer 0.15

pin_access

# Overflow ends the stage here, before hours of detailed routing
if {[catch {global_route \
        -congestion_iterations   50 \
        -congestion_report_file  $::env(REPORT_DIR)/congestion.rpt \
        -verbose} message]} {
    write_db $output_dir/5_1_grt_failed.odb
    error "global route overflows, see $::env(REPORT_DIR)/congestion.rpt: $message"
}

# ======================================================================
# Repair at global route
# ======================================================================

# Mean arrivals move with the routed clock wires, and the port budgets
# with them, so the constraints are read again on each new estimate.
estimate_parasitics -global_routing
read_sdc $::env(SDC)
report_worst_slack -max >> $report
report_worst_slack -min >> $report

set_placement_padding -global -left 1 -right 1

# The incremental router stopped on a corrupt edge count after repair
# (GRT-0228, run R09), so the design is routed again in full instead.
# The margins are each level's, from flow.mk:
# - slew: extraction read up to 10% more slew than the global-route
#   estimate on the partition's repair buffers (run R11), and up to 41%
#   more on the top's nets into partition pins (run R19: 0.406 ns where
#   repair aimed below 0.288 ns);
# - setup: sign-off read 14 ps less than an estimate of the same kind
#   on the partition (run R15: +10.4 ps estimated, -3.5 ps signed off),
#   and 26.5 ps less on the top (run R19: +2.4 and -24.1 ps);
# - hold: the top's extracted hold read 8.5 ps less than its estimate
#   (run R19: +5.8 and -2.7 ps at FF).
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route \
    -congestion_iterations   50 \
    -congestion_report_file  $::env(REPORT_DIR)/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner slow >> $report
report_checks -path_delay min -corner fast >> $report

write_guides $output_dir/route.guide
write_db $output_dir/5_1_grt.odb

# ======================================================================
# Detailed route
# ======================================================================

detailed_route \
    -output_drc           $::env(REPORT_DIR)/route_drc.rpt \
    -output_maze          $output_dir/maze.log \
    -drc_report_iter_step 5 \
    -verbose              1

write_db $::env(OUTPUT_DB)

# ======================================================================
# Reports
# ======================================================================

# One extraction serves both corners. Read once for both, the SPEF left
# fast-corner hold a few ps away from sign-off's, so each corner reads
# it under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output_dir/5_route.spef
read_spef -corner slow $output_dir/5_route.spef
read_spef -corner fast $output_dir/5_route.spef
read_sdc $::env(SDC)

report_design_area >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_clock_latency -clocks clk -include_internal_latency -scenes slow >> $report
report_checks -path_delay max -corner slow >> $report
report_checks -path_delay min -corner fast >> $report
