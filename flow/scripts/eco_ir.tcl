# ----------------------------------------------------------------------
# eco_ir.tcl
# Clock delay buffers off the memories' flanks, on the routed database
# ----------------------------------------------------------------------

# The tree stage (cts.tcl, gated branch balance) inserts each delay
# buffer at the centroid of the clock-gate pins that it drives. Where
# those gates stand on both sides of a memory, the centroid falls on the
# memory and legalization puts the buffer on the nearest free site, at
# the end of a row beside the memory's edge. There the M1 rails reach
# the grid's vias only from one side. In run R28 such a buffer, a
# BUFx12f switching at the clock rate (14.3 uW), was the worst point of
# the partition's IR drop: 3.22 mV (0.461%) on VDD and 2.85 mV (0.408%)
# on VSS against 0.4%, where the rest of the partition stayed under
# 2.33 mV. The same buffer type stands at 0.5 to 1.2 mV elsewhere.
#
# Each delay buffer whose loads' centroid lies on a macro moves beside
# the cell that drives it, where the tree's own buffers stand, as the
# top's tree stage places its delay buffers (cts_engine.tcl). Only the
# moved cells are legalized; their nets and their row neighbours' nets
# are routed again with every other wire held (eco_procs.tcl), for at
# most four attempts, and then, if violations remain, together with the
# nets of every violation met so far (see below). The
# clock arrival at the buffer's loads and the worst slack are reported
# before and after, extracted.

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(INPUT_SPEF)
}
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report $::env(REPORT_DIR)/eco_ir.rpt
if {![info exists ::env(ECO_ATTEMPTS)]} {
    set ::env(ECO_ATTEMPTS) 4
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc macro_under {x y} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return $inst
        }
    }
    return "NULL"
}

proc um {value} {
    return [format %.2f [expr {double($value) / $::micron}]]
}

# Clock arrival at the loads of the moved buffers, latest and earliest
# over both corners
proc report_loads {title buffers} {
    set stream [open $::report a]
    puts $stream "---------------------------------------------------------------- $title"
    puts $stream "setup slack   [format %.1f [sta::worst_slack -max]] ps"
    puts $stream "hold slack    [format %.1f [sta::worst_slack -min]] ps"
    foreach name $buffers {
        set inst [$::block findInst $name]
        puts $stream "$name at ([um [lindex [$inst getLocation] 0]], [um [lindex [$inst getLocation] 1]])"
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            puts $stream [format "  %-50s latest %7.1f ps, earliest %7.1f ps" [get_full_name $pin] \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
    }
    close $stream
    report_checks -path_delay max -corner slow >> $::report
    report_checks -path_delay min -corner fast >> $::report
}

# ======================================================================
# Buffers to move
# ======================================================================

set moves {}
foreach inst [$block getInsts] {
    if {![string match clock_delay_buffer* [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getLocation]
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    set x 0
    set y 0
    foreach point $loads {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set macro [macro_under $x $y]
    if {$macro eq "NULL"} {
        continue
    }
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "NULL"} {
        error "[$inst getName]: no cell drives its input"
    }
    lappend moves [list $inst [[$driver getInst] getLocation] $macro [list $x $y]]
}

close [open $report w]
set stream [open $report a]
puts $stream "clock delay buffers whose loads' centroid lies on a macro: [llength $moves]"
foreach move $moves {
    lassign $move inst target macro centroid
    puts $stream "  [$inst getName] ([[$inst getMaster] getName]) at ([um [lindex [$inst getLocation] 0]],\
        [um [lindex [$inst getLocation] 1]]), centroid ([um [lindex $centroid 0]], [um [lindex $centroid 1]])\
        on [$macro getName], to its driver at ([um [lindex $target 0]], [um [lindex $target 1]])"
}
close $stream

set names [lmap move $moves {[lindex $move 0] getName}]
report_loads "routed database, extracted" $names

# ======================================================================
# Moves and routing
# ======================================================================

record_layout

set top_layer $::env(ROUTE_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-$top_layer 0.15
global_route -start_incremental

foreach move $moves {
    lassign $move inst target
    $inst setLocation {*}$target
    $inst setPlacementStatus PLACED
}
set changed [place_changes]
puts "changed instances: [llength $changed]"
release_wires $changed

if {[dict size $::rerouted] == 0} {
    puts "no net changed: the routed database passes through"
} else {
    global_route -end_incremental \
        -congestion_report_file $::env(REPORT_DIR)/congestion_eco_ir.rpt
    set first [dict keys $::rerouted]
    route_changes $::env(REPORT_DIR)/eco_ir_drc.rpt $::env(ECO_LOG) 0

    # In run R30 the attempts after the first alternated between two held
    # neighbours of one net at the memory's corner: routing that net with
    # _30760_ left it too close to the held _30759_, and with _30759_ too
    # close to the held _30760_, for all ten attempts. The nets of every
    # violation met so far are therefore routed again together.
    if {[dict size $::left] > 0} {
        set together $::left
        dict for {name net} $::rerouted {
            if {$name ni $first} {
                dict set together $name $net
            }
        }
        set stream [open $report a]
        puts $stream "violations left after [set ::env(ECO_ATTEMPTS)] attempts on [join [dict keys $::left]];\
            the [dict size $together] nets of every violation met are routed again together"
        close $stream
        set routed $::rerouted
        destroy_wires $together
        set ::rerouted $together
        route_changes $::env(REPORT_DIR)/eco_ir_drc.rpt $::env(ECO_LOG) 1
        set ::rerouted [dict merge $routed $::rerouted]
    }
}

write_rerouted $::env(REPORT_DIR)/eco_ir_rerouted.txt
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
set stream [open $report a]
puts $stream "changed instances: [llength $changed], rerouted nets: [dict size $::rerouted]"
close $stream
report_loads "after the moves, extracted" $names
