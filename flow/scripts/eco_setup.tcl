# ----------------------------------------------------------------------
# eco_setup.tcl
# Setup repair round on the routed database
# ----------------------------------------------------------------------

# Port budgets follow the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(INPUT_SPEF)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block  [ord::get_db_block]
set report $::env(REPORT_DIR)/eco_setup.rpt

proc report_slack {title} {
    set stream [open $::report a]
    puts $stream "---------------------------------------------------------------- $title"
    puts $stream "setup slack   [format %.1f [sta::worst_slack -max]] ps"
    puts $stream "hold slack    [format %.1f [sta::worst_slack -min]] ps"
    puts $stream "max slew violations [sta::max_slew_violation_count]"
    close $stream
    report_tns >> $::report
    report_checks -path_delay max -corner slow >> $::report
    report_checks -path_delay min -corner fast >> $::report
}

close [open $report w]
report_slack "routed database, extracted"

# ======================================================================
# Repair
# ======================================================================

record_layout

set top_layer $::env(ROUTE_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-$top_layer 0.15
global_route -start_incremental

# The margin covers the difference between the repair's estimate of the
# new wires and their extraction: with 10 ps the round of run R15 read
# +10.4 ps and sign-off -3.5 ps. Hold is repaired only where it misses,
# since the 12 ps margin of R15 added 90 buffers and 1,289 rerouted nets
# to a partition whose hold then stood at +11 ps.
# Sign-off read 14 ps less than this session (run R15), so a database
# with at least 15 ps of setup slack and no hold miss is left as it is.
# The top's nets into partition pins read up to 41% more slew once
# extracted than at global route (run R19), so the top's round repairs
# slew on the extracted wires first.
# ECO_SWAP_ONLY=1 repairs by threshold-voltage swaps alone, and this
# session only lists them (eco_apply_swaps.tcl applies them to a fresh
# copy of the routed database). Here the incremental global router drops
# the wires of every net on a swapped cell (131 nets for 43 swaps on
# the top), and rerouting them brought 51 corner-spacing markers into
# the top of run R23, whose routed database had none.
set swap_only [expr {[info exists ::env(ECO_SWAP_ONLY)] && $::env(ECO_SWAP_ONLY)}]
if {$swap_only} {
    source [file join [file dirname [info script]] eco_swaps.tcl]
    if {[sta::worst_slack -max] < 15.0} {
        repair_timing -setup -setup_margin 25 -sequence vt_swap
    }
    set setup_floor [expr {min(0.0, [sta::worst_slack -max])}]
    if {[sta::worst_slack -min] < 0.0} {
        puts "hold swaps: [hold_swaps $setup_floor]"
    }
    if {[sta::max_slew_violation_count] > 0} {
        puts "slew swaps: [slew_swaps $setup_floor]"
    }
    if {[info exists ::env(ECO_PIN_SLEW)]} {
        puts "partition pin slew swaps: [pin_slew_swaps $setup_floor $::env(ECO_PIN_SLEW)]"
    }
} else {
    if {[info exists ::env(ECO_REPAIR_SLEW)] && [sta::max_slew_violation_count] > 0} {
        repair_design -slew_margin 5
    }
    if {[sta::worst_slack -max] < 15.0} {
        repair_timing -setup -setup_margin 25 -skip_gate_cloning
    }
    if {[sta::worst_slack -min] < 0.0} {
        repair_timing -hold -hold_margin 0
    }
}

if {$swap_only} {
    set stream [open $::env(ECO_SWAPS) w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $::placed $name]} {
            error "swaps alone added instance $name"
        }
        lassign [dict get $::placed $name] before location
        if {$master ne $before} {
            if {[vt_family $master] ne [vt_family $before] || $location ne [$inst getLocation]} {
                error "swaps alone changed $name from $before to $master"
            }
            puts $stream "$name $master"
        }
    }
    close $stream
    report_slack "after the swaps, in this session"
    exit
}

set changed [place_changes]
puts "changed instances: [llength $changed]"
release_wires $changed

# ======================================================================
# Routing
# ======================================================================

# A database that needs no edit passes through unrouted
if {[dict size $::rerouted] == 0} {
    puts "no net changed: the routed database passes through"
} else {
    global_route -end_incremental \
        -congestion_report_file $::env(REPORT_DIR)/congestion_eco_setup.rpt
    # ECO_STRICT=0 keeps the violations left after the last attempt,
    # listed in the report, for the sign-off checks to judge
    set strict [expr {[info exists ::env(ECO_STRICT)] ? $::env(ECO_STRICT) : 1}]
    route_changes $::env(REPORT_DIR)/eco_setup_drc.rpt $::env(ECO_LOG) $strict
    if {[dict size $::left] > 0} {
        set stream [open $::report a]
        puts $stream "router check after the last attempt: violations left on [dict size $::left] nets,            not repaired: [join [dict keys $::left]]"
        close $stream
    }
}

write_rerouted $::env(REPORT_DIR)/eco_setup_rerouted.txt
write_db $::env(OUTPUT_DB)

# ======================================================================
# Reports
# ======================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(OUTPUT_SPEF)
}
read_sdc $::env(SDC)
report_slack "after the setup round, extracted"
