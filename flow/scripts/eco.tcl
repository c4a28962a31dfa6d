# ----------------------------------------------------------------------
# eco.tcl
# Slew and port buffer ECO on the routed database
# ----------------------------------------------------------------------

# Port budgets follow the built tree
set ::clock_tree_built 1
source $::env(FLOW_VARS)
source [file join [file dirname [info script]] eco_procs.tcl]
set_thread_count $::env(NUM_CORES)

# The clock-pin slew limit is judged at the typical corner, so the
# session carries it beside the two sign-off corners.
define_corners slow fast typical
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner typical $lib
}

read_db  $::env(INPUT_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(INPUT_SPEF)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set report $::env(REPORT_DIR)/eco.rpt
close [open $report w]

# ======================================================================
# Limits
# ======================================================================

# Estimated wires read the scan-enable leaves 30% under their extracted
# slew, so wide nets are judged on the extraction, and split once within
# 10% of Liberty's 320 ps.
set data_slew_target  288
set leaf_fanout       16
set clock_slew_limit  60
set clock_slew_target 55

set port_buffer_cell  BUFx4f_ASAP7_75t_L
set leaf_buffer_cell  BUFx4f_ASAP7_75t_L

# ======================================================================
# Procedures
# ======================================================================

proc typical_slew {pin} {
    set scene  [sta::find_scene typical]
    set vertex [lindex [$pin vertices] 0]
    set worst 0.0
    foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge [list $scene] max 0 3]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::buffer_masters $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        dict set ::buffer_masters $master [expr {$cell ne "" && [get_property $cell is_buffer]}]
    }
    dict get $::buffer_masters $master
}
set buffer_masters {}

proc location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y]
}

proc centroid {pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Halves the loads along their longer extent until each group fits
proc split_loads {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    set keyed {}
    foreach pin $pins {
        lassign [location $pin] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $pin]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index $axis $keyed] {lindex $entry 2}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
           [split_loads [lrange $sorted $half end] $size]
}

proc iterm_centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc load_pins {net} {
    get_pins -quiet -of_objects $net -filter "direction==input"
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_pins_over {limit} {
    set over {}
    foreach pin [all_registers -clock_pins] {
        if {[typical_slew $pin] > $limit} {
            lappend over $pin
        }
    }
    return $over
}

# Inputs that meet logic, and outputs driven by logic
proc unbuffered_ports {} {
    set ports {}
    foreach port [all_inputs -no_clocks] {
        set net [[sta::sta_to_db_port $port] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![is_buffer [$iterm getInst]]} {
                lappend ports $port
                break
            }
        }
    }
    foreach port [all_outputs] {
        set net [[sta::sta_to_db_port $port] getNet]
        set driver [driver_iterm $net]
        if {$driver ne "NULL" && ![is_buffer [$driver getInst]]} {
            lappend ports $port
        }
    }
    return $ports
}

proc report_state {title report} {
    set stream [open $report a]
    puts $stream "---------------------------------------------------------------- $title"
    puts $stream "max slew violations        [sta::max_slew_violation_count]"
    puts $stream "max capacitance violations [sta::max_capacitance_violation_count]"
    puts $stream "clock pins over [set ::clock_slew_limit] ps at TT   [llength [clock_pins_over $::clock_slew_limit]]"
    puts $stream "ports without a buffer     [llength [unbuffered_ports]]"
    puts $stream "setup slack                [format %.1f [sta::worst_slack -max]] ps"
    puts $stream "hold slack                 [format %.1f [sta::worst_slack -min]] ps"
    close $stream
}

report_state "routed database, extracted" $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -from [all_inputs -no_clocks] -path_delay max >> $report

record_layout

# Global routing follows the route stage
set top_layer $::env(ROUTE_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-$top_layer 0.15

# Records every net that the edits below change
global_route -start_incremental

# ======================================================================
# High-fanout leaves
# ======================================================================

# Each net with more loads than a leaf takes and an extracted slew over
# the target is split into local groups, every group behind a buffer at
# its centre. This covers the scan_en leaves of the FMA lanes.
set wide_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] <= $leaf_fanout + 1} {
        continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net ne ""} {
        lappend wide_nets $sta_net
    }
}

set split_count 0
foreach net $wide_nets {
    set loads [load_pins $net]
    set worst 0.0
    foreach pin $loads {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $data_slew_target || [llength $loads] <= $leaf_fanout} {
        continue
    }
    foreach group [split_loads $loads $leaf_fanout] {
        lassign [centroid $group] x y
        insert_buffer -buffer_cell $leaf_buffer_cell -load_pins $group \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name leaf_buffer -net_name leaf_buffer
        incr split_count
    }
    puts "leaf [get_full_name $net]: [llength $loads] loads, [format %.0f $worst] ps"
}
puts "leaf buffers: $split_count"

# ======================================================================
# Port buffers
# ======================================================================

# Each port that meets logic gets a buffer at its pin. insert_buffer is
# used because buffer_ports skips inputs under case analysis.
set port_count 0
foreach port [unbuffered_ports] {
    lassign [[sta::sta_to_db_port $port] getFirstPinLocation] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[get_property $port direction] eq "input"} {
        insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [get_full_name $port]] \
            -location $location -buffer_name port_buffer -net_name port_buffer
    } else {
        insert_buffer -buffer_cell $port_buffer_cell -load_pins $port \
            -location $location -buffer_name port_buffer -net_name port_buffer
    }
    incr port_count
}
puts "port buffers: $port_count"

# ======================================================================
# Clock leaves
# ======================================================================

# A leaf that also clocks memories carries their 25 fF pins: the
# memories move to a copy of the leaf buffer, fed from the same net, so
# their latency keeps its stage count. A leaf buffer far from its
# registers moves to their centre.
set clock_nets {}
foreach pin [clock_pins_over $clock_slew_target] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ni $clock_nets} {
        lappend clock_nets $net
    }
}

# A register that the tree builder left on a branch net, one that also
# feeds leaf buffers, moves to the nearest of those leaves. In run R18
# u_update.response_tag[1] sat on clknet_2_1_0_clk_regs beside eight leaf
# buffers, three memory leaf buffers and a 12 fF dummy load, at 78.6 ps
# at TT, and moving the branch buffer left it over the limit.
proc register_iterm {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
          && ![string match ICG* [$master getName]]}
}

proc register_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $inst]} {
            continue
        }
        set leaf [[$inst findITerm Y] getNet]
        if {$leaf eq "NULL"} {
            continue
        }
        foreach load [$leaf getITerms] {
            if {[register_iterm $load]} {
                lappend leaves $leaf
                break
            }
        }
    }
    return $leaves
}

set moved_registers 0
set branch_nets {}
foreach net $clock_nets {
    set leaves [register_leaves $net]
    if {[llength $leaves] == 0} {
        continue
    }
    lappend branch_nets $net
    foreach iterm [$net getITerms] {
        if {![register_iterm $iterm]} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set nearest  NULL
        set distance inf
        foreach leaf $leaves {
            lassign [[driver_iterm $leaf] getAvgXY] found x y
            set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$length < $distance} {
                set distance $length
                set nearest  $leaf
            }
        }
        $iterm disconnect
        $iterm connect $nearest
        incr moved_registers
        puts "clock branch [$net getName]: [[$iterm getInst] getName] to [$nearest getName]"
    }
}

set copy_count 0
foreach net $clock_nets {
    if {$net in $branch_nets} {
        continue
    }
    set driver [driver_iterm $net]
    set buffer [$driver getInst]
    set memories {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend memories $iterm
        } else {
            lappend registers $iterm
        }
    }

    if {[llength $memories] > 0} {
        set input [[$buffer findITerm A] getNet]
        set copy [odb::dbInst_create $block [$buffer getMaster] memory_clock_$copy_count]
        set leaf [odb::dbNet_create $block memory_clock_$copy_count]
        $leaf setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $leaf
        foreach iterm $memories {
            $iterm disconnect
            $iterm connect $leaf
        }
        lassign [iterm_centroid $memories] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copy_count
        puts "clock leaf [$net getName]: [llength $memories] memories to [$copy getName]"
        continue
    }

    lassign [iterm_centroid $registers] x y
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
    if {$distance > 10.0} {
        $buffer setLocation $x $y
        puts "clock leaf [$net getName]: [$buffer getName] moved [format %.1f $distance] um"
    }
}

# ======================================================================
# Repair and placement
# ======================================================================

# New nets have no extracted parasitics, so the repair reads estimates
estimate_parasitics -placement
repair_design

set changed [place_changes]
puts "changed instances: [llength $changed]"
release_wires $changed

# ======================================================================
# Routing
# ======================================================================

# A database that needs no edit passes through unrouted: the detailed
# router would otherwise search the whole partition for an hour or more.
if {[dict size $::rerouted] == 0} {
    puts "no net changed: the routed database passes through"
} else {
    global_route -end_incremental \
        -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt
    route_changes $::env(REPORT_DIR)/eco_drc.rpt $::env(ECO_LOG)
}

write_rerouted $::env(REPORT_DIR)/eco_rerouted.txt
write_db $::env(OUTPUT_DB)

# ======================================================================
# Reports
# ======================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)
foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(OUTPUT_SPEF)
}
read_sdc $::env(SDC)

report_state "after the ECO, extracted" $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -corner slow >> $report
report_checks -path_delay min -corner fast >> $report
