# ----------------------------------------------------------------------
# cts.tcl
# Clock tree and post-tree timing repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ======================================================================
# SRAM clock pins
# ======================================================================

# The tree builder gives macros a tree of their own, which clocks them
# well ahead of the registers. The SRAMs' pins come off the clock here
# and go back on the register tree once it is built. Hardened partitions
# stay on the macro tree, which starts them early by their own insertion
# delay.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    lappend macro_clocks [list $pin [$net getName]]
    $pin disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins held back"

# ======================================================================
# Clock tree
# ======================================================================

# The platform's clock wire is 51 ohm/um. The tree is routed on M5,
# which has 19.
set_wire_rc -clock -layer M5

repair_clock_inverters

clock_tree_synthesis \
    -root_buf               BUFx12f_ASAP7_75t_L \
    -buf_list               {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets

# ======================================================================
# SRAMs onto the register tree
# ======================================================================

# Each SRAM joins the leaf net nearest its clock pin, among the leaves
# that descend from the net it was on.
proc leaf_nets {net_name} {
    set leaves {}
    set pending [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set buffered 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|CKINV|INV)} [$master getName]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                    set buffered 1
                }
            }
        }
        if {!$buffered && [drives_registers $net]} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Leaves that only feed clock gates arrive early
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            return 1
        }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

foreach entry $macro_clocks {
    lassign $entry pin net_name
    lassign [$pin getAvgXY] found pin_x pin_y
    set best     [$block findNet $net_name]
    set distance inf
    foreach leaf [leaf_nets $net_name] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$length < $distance} {
            set distance $length
            set best     $leaf
        }
    }
    $pin connect $best
    puts [format "cts: %s clk on %s" [[$pin getInst] getName] [$best getName]]
}

set_placement_padding -global -left 1 -right 1
detailed_placement

# ======================================================================
# Timing repair
# ======================================================================

# Port budgets are counted from the registers' mean arrival, which only
# exists once the tree is built and its wires are estimated, so the
# constraints are read again after the estimate.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 12

detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_DB)

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement

# Late arrival at each clk sink, with the slow corner's derate
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        lappend arrivals $arrival
    }
}
set arrivals [lsort -real $arrivals]

set report $::env(REPORT_DIR)/cts.rpt
set stream [open $report w]
puts $stream [format "clk sinks        %d" [llength $arrivals]]
puts $stream [format "insertion_min_ps %.1f" [lindex $arrivals 0]]
puts $stream [format "insertion_max_ps %.1f" [lindex $arrivals end]]
puts $stream [format "skew_ps          %.1f" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
close $stream

report_clock_latency -clocks clk -include_internal_latency -scenes slow >> $report
report_clock_latency -clocks clk -include_internal_latency -scenes fast >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner slow -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -format full_clock_expanded >> $report
