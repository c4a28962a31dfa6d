# ----------------------------------------------------------------------
# eco_hold.tcl
# Hold repair round with buffers on the routed database
# ----------------------------------------------------------------------

# The top's swap round (eco_setup.tcl with ECO_SWAP_ONLY=1) slows cells
# by their threshold voltage alone. This round adds hold buffers: one in
# front of each endpoint named in the ECO_HOLD_PINS file, or, where no
# such file is given, by the resizer's repair to ECO_HOLD_MARGIN. It
# legalizes them with every other cell locked, and routes their nets and
# those of their row neighbours in place with every other wire held
# (eco_procs.tcl). Pins over their slew limit on a tie cell's net get
# tie cells of their own in the same round (eco_ties.tcl). The Vt round
# after it (eco_vt_hold.tcl) takes what hold misses are left. A database
# with nothing to repair passes through.

# Port budgets follow the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] eco_ties.tcl]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(INPUT_SPEF)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block  [ord::get_db_block]
set report $::env(REPORT_DIR)/eco_hold.rpt
# The stage's session read hold about 1.6 ps under sign-off on the top
# of run R31 (+0.2 against +1.8 ps), so a small margin is kept
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

proc report_slack {title} {
    set stream [open $::report a]
    puts $stream "---------------------------------------------------------------- $title"
    puts $stream "setup slack   [format %.1f [sta::worst_slack -max]] ps"
    puts $stream "hold slack    [format %.1f [sta::worst_slack -min]] ps"
    puts $stream "max slew violations [sta::max_slew_violation_count]"
    close $stream
    report_tns >> $::report
    report_checks -path_delay min -corner fast -group_path_count 5 >> $::report
}

close [open $report w]
report_slack "routed database, extracted"

# ======================================================================
# Repair
# ======================================================================

record_layout
set ::rerouted {}

set over_slew [slew_violators]
puts "pins over their slew limit: [llength $over_slew]"

# ECO_HOLD_PINS names a file of the endpoints where sign-off's own run
# found hold misses, one pin a line ('#' starts a comment); each gets one
# hold buffer (ECO_HOLD_CELL) in front of it, and
# the margin repair is left out. At the top of run R38 the stage read
# -2.6 ps at FF where sign-off read -0.09 ps at one endpoint alone, and
# the margin repair's 33 buffers brought 339 nets into the in-place
# route, which did not converge.
set hold_pins {}
if {[info exists ::env(ECO_HOLD_PINS)]} {
    set stream [open $::env(ECO_HOLD_PINS)]
    foreach line [split [read $stream] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend hold_pins $line
        }
    }
    close $stream
}

# The margin repair runs only where no ECO_HOLD_PINS file is given
set margin_repair [expr {![info exists ::env(ECO_HOLD_PINS)] && [sta::worst_slack -min] < $hold_margin}]
if {[llength $hold_pins] > 0 || [llength $over_slew] > 0 || $margin_repair} {
    set top_layer $::env(ROUTE_TOP_LAYER)
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    set_global_routing_layer_adjustment M2    0.45
    set_global_routing_layer_adjustment M3    0.35
    set_global_routing_layer_adjustment M4-$top_layer 0.15
    global_route -start_incremental

    split_tie_nets $over_slew
    if {[llength $hold_pins] > 0} {
        set count 0
        foreach name $hold_pins {
            set pin [get_pins [string map {\[ \\\[ \] \\\]} $name]]
            if {[llength $pin] != 1} {
                error "eco_hold.tcl: no single pin $name in ECO_HOLD_PINS"
            }
            set before [get_property $pin slack_min]
            insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
                -buffer_name eco_hold_buffer -net_name eco_hold_net
            puts "hold buffer in front of $name: [format %.2f $before] to [format %.2f [get_property $pin slack_min]] ps in this session"
            incr count
        }
        puts "hold buffers at named endpoints: $count"
    } elseif {$margin_repair} {
        repair_timing -hold -hold_margin $hold_margin
    }

    set changed [place_changes]
    puts "changed instances: [llength $changed]"
    release_wires $changed

    global_route -end_incremental \
        -congestion_report_file $::env(REPORT_DIR)/congestion_eco_hold.rpt
    route_changes $::env(REPORT_DIR)/eco_hold_drc.rpt $::env(ECO_LOG) 1
} else {
    puts "no hold miss and no pin over its slew limit: the routed database passes through"
}

write_rerouted $::env(REPORT_DIR)/eco_hold_rerouted.txt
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
set_propagated_clock [all_clocks]
report_slack "after the hold round, extracted"
