# ----------------------------------------------------------------------
# cts.tcl
# Clock tree and post-tree timing repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] port_check.tcl]

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ======================================================================
# Clock gate split
# ======================================================================

# A gate that clocks more registers than a leaf takes is copied, one copy
# for each local group of its registers, with the same enable inputs.
# The lane gate alone clocks about 1,100 registers, and the tree below
# it set the depth to which every other branch was padded (run R06).
set gate_loads 40

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc iterm_centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Halves the pins along their longer extent until each group fits
proc split_iterms {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $iterm]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index $axis $keyed] {lindex $entry 2}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_iterms [lrange $sorted 0 [expr {$half - 1}]] $size] \
           [split_iterms [lrange $sorted $half end] $size]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set loads [clock_loads $gated]
    if {[llength $loads] <= $gate_loads} {
        continue
    }
    set groups [split_iterms $loads $gate_loads]
    $gate setLocation {*}[iterm_centroid [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[iterm_centroid $group]
        $copy setPlacementStatus PLACED
        incr copies
    }
    puts "cts: [$gate getName] clocks [llength $loads] registers, [llength $groups] gates"
}
puts "cts: $copies clock gate copies"

global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement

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

# Leaves of at most 20 registers within 30 um keep every clock pin
# under 60 ps of slew at TT. The clock gates form the tree's macro
# level, in groups of eight.
clock_tree_synthesis \
    -root_buf                      BUFx16f_ASAP7_75t_L \
    -buf_list                      {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size          20 \
    -sink_clustering_max_diameter  30 \
    -macro_clustering_size         8 \
    -macro_clustering_max_diameter 30 \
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

# Each SRAM gets a leaf buffer of its own, a copy of the nearest
# register leaf's buffer fed from the same net, so that its latency keeps
# the registers' stage count. Hung on a register leaf, its 25 fF pin
# took that leaf to 76 ps of slew at TT (run R09).
set index 0
foreach entry $macro_clocks {
    lassign $entry pin net_name
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest  NULL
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
            set nearest  $driver
        }
    }
    if {$nearest eq "NULL"} {
        $pin connect [$block findNet $net_name]
        continue
    }
    set leaf_buffer [$nearest getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] memory_clock_buffer_$index]
    set net [odb::dbNet_create $block memory_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clk on %s, beside %s" [[$pin getInst] getName] [$net getName] [$leaf_buffer getName]]
    incr index
}

global_connect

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

# Histogram of those arrivals in 10 ps bins
puts $stream "\ninsertion at SS   sinks"
set bins {}
foreach arrival $arrivals {
    dict incr bins [expr {10 * int(floor($arrival / 10.0))}]
}
foreach bin [lsort -integer [dict keys $bins]] {
    set count [dict get $bins $bin]
    puts $stream [format "%4d-%-4d ps    %5d  %s" $bin [expr {$bin + 10}] $count \
        [string repeat "#" [expr {int(ceil($count / 50.0))}]]]
}

# Ports without a buffer, and the scan enable pins' slew
set worst 0.0
foreach pin [get_pins */SE] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts $stream [format "\nports without a buffer  %d" [llength [unbuffered_ports]]]
puts $stream [format "scan enable slew max    %.1f ps" $worst]
close $stream

report_clock_latency -clocks clk -include_internal_latency -scenes slow >> $report
report_clock_latency -clocks clk -include_internal_latency -scenes fast >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner slow -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -format full_clock_expanded >> $report

# Each sign-off mode, last, because a mode file leaves sdc_mode set
foreach mode {func shift capture mbist} {
    read_sdc [file join [file dirname $::env(SDC)] $mode.sdc]
    set_propagated_clock [all_clocks]
    set stream [open $report a]
    set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    set hold  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
    puts $stream [format "mode %-8s setup at SS %8.1f ps   hold at FF %8.1f ps" $mode $setup $hold]
    close $stream
}
report_checks -path_delay min -corner fast -to [get_ports scan_out*] -format full_clock_expanded >> $report
