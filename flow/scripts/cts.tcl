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

# Leaves that only feed clock gates arrive early, and an SRAM's own
# leaf is no register leaf
proc drives_registers {net} {
    return [expr {[llength [register_loads $net]] > 0}]
}

proc register_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
            && ![string match ICG* [$master getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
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

# ======================================================================
# Registers on branch nets
# ======================================================================

# The builder can leave a register on a net that also feeds the next
# tree level. In run R18 u_update.response_tag[1] sat on
# clknet_2_1_0_clk_regs, 26 ps ahead of the register leaves and at
# 78.6 ps of clock slew at TT once routed. Such a register moves to the
# nearest register leaf below its net.
proc is_clock_buffer {inst} {
    regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]
}

proc drives_buffers {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_clock_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

set branch_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [drives_registers $net] && [drives_buffers $net]} {
        lappend branch_nets $net
    }
}
foreach net $branch_nets {
    set leaves [leaf_nets [$net getName]]
    foreach iterm [register_loads $net] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set nearest  NULL
        set distance inf
        foreach leaf $leaves {
            lassign [[net_driver $leaf] getAvgXY] found x y
            set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$leaf ne $net && $length < $distance} {
                set distance $length
                set nearest  $leaf
            }
        }
        if {$nearest eq "NULL"} {
            continue
        }
        $iterm disconnect
        $iterm connect $nearest
        puts [format "cts: %s from %s to %s" [[$iterm getInst] getName] [$net getName] [$nearest getName]]
    }
}

global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement

# ======================================================================
# Gated branch balance
# ======================================================================

# The builder pads the gate tree with delay buffers from its own
# estimate of the branches below the gates, and it did so unevenly. In
# run R18 the gates' CLK pins were reached from 164 to 244 ps at SS,
# while the branches below the gates took a steady 80 to 95 ps, so the
# gated registers spread from 250.6 to 337.2 ps around a register tree
# of 286.6 to 322.7 ps.
#
# The early tail was the panel buffer's index-entry gates on
# clknet_leaf_26_clk and clknet_leaf_27_clk, the only gate leaves of
# their level-2 buffer without its delay buffer (CLK at 164 ps against
# 200 to 212 ps). The late tail was the update unit's odd write gates of
# entries 12 to 15 on clknet_leaf_21_clk, which sat behind two delay
# buffers where the leaf beside it had one (CLK at 244 ps against 215 ps).
#
# Each gate's registers are therefore held to a 45 ps window that ends
# 5 ps after the register tree's latest register. A late gate moves to
# the input of the buffer that drives it. Early gates on one net share a
# buffer inserted ahead of their CLK pins, one stage a round, since the
# tree builder ignores set_clock_latency. A BUFx12f stage added 19 to
# 20 ps on the tree of R18's placement, and stage_ps bounds it. The
# measurement follows legalization, which moved two index-entry gates
# 26 um from the branch they drive and made them 25 ps later than their
# neighbours.
set window_ps    45.0
set tolerance_ps 5.0
set stage_ps     25.0
set delay_cell   BUFx12f_ASAP7_75t_L

proc gate_of {net} {
    set name [$net getName]
    if {[dict exists $::gate_memo $name]} {
        return [dict get $::gate_memo $name]
    }
    set gate ""
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate $inst
        } elseif {[is_clock_buffer $inst] && [[$inst findITerm A] getNet] ne "NULL"} {
            set gate [gate_of [[$inst findITerm A] getNet]]
        }
    }
    dict set ::gate_memo $name $gate
    return $gate
}

# Late arrival at each register's clk pin, by the gate it sits behind
proc gate_arrivals {} {
    set ::gate_memo {}
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            dict lappend arrivals [gate_of [[sta::sta_to_db_pin $pin] getNet]] $arrival
        }
    }
    return $arrivals
}

proc pin_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    get_property $pin arrival_max_rise
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]

set delayed  0
set advanced 0
for {set round 1} {$round <= 3} {incr round} {
    set arrivals [gate_arrivals]
    set window_end   [expr {[tcl::mathfunc::max {*}[dict get $arrivals ""]] + $tolerance_ps}]
    set window_start [expr {$window_end - $window_ps}]

    # All decisions ahead of any change, which leaves the estimate stale
    set moves {}
    set early {}
    dict for {gate values} $arrivals {
        if {$gate eq ""} {
            continue
        }
        set first  [tcl::mathfunc::min {*}$values]
        set last   [tcl::mathfunc::max {*}$values]
        set clock  [$gate findITerm CLK]
        set driver [net_driver [$clock getNet]]
        if {$last > $window_end && $driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
            set buffer [$driver getInst]
            set gain [expr {[pin_arrival [$buffer findITerm Y]] - [pin_arrival [$buffer findITerm A]]}]
            if {$first - $gain >= $window_start} {
                lappend moves [list $clock [[$buffer findITerm A] getNet]]
                puts [format "cts: %s at %.1f to %.1f ps, one stage up" [$gate getName] $first $last]
            }
        } elseif {$first < $window_start && $last + $stage_ps < $window_end} {
            dict lappend early [[$clock getNet] getName] $gate
            puts [format "cts: %s at %.1f to %.1f ps, one stage down" [$gate getName] $first $last]
        }
    }

    dict for {net_name gates} $early {
        insert_buffer -buffer_cell $delay_cell \
            -load_pins   [lmap gate $gates {get_pins "[$gate getName]/CLK"}] \
            -buffer_name clock_delay_buffer -net_name clock_delay
        incr delayed
    }
    foreach move $moves {
        lassign $move clock net
        $clock disconnect
        $clock connect $net
        incr advanced
    }
    if {[llength $moves] + [dict size $early] == 0} {
        break
    }
    estimate_parasitics -placement
}
puts "cts: $advanced gates one stage up, $delayed delay buffers"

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

# Arrivals by the clock gate the registers sit behind, with a gate's
# copies and the indices of its instances merged
set branches {}
dict for {gate values} [gate_arrivals] {
    set name "register tree"
    if {$gate ne ""} {
        regsub -all {\\?\[[0-9]+\\?\]} [$gate getName] {[*]} name
        regsub {_[0-9]+$} $name {} name
    }
    dict lappend branches $name {*}$values
}
set rows {}
dict for {name values} $branches {
    lappend rows [list $name [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $stream [format "\n%-56s %5s %8s %8s" "branch at SS" sinks "min ps" "max ps"]
foreach row [lsort -real -index 2 $rows] {
    puts $stream [format "%-56s %5d %8.1f %8.1f" {*}$row]
}
puts $stream [format "gates one stage up %d, delay buffers %d" $advanced $delayed]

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
