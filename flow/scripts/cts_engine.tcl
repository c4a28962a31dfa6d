# ----------------------------------------------------------------------
# cts_engine.tcl
# Engine clock trunk, balanced register tree and repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The platform's clock wire is 51 ohm/um. The tree is routed on M5,
# which has 19.
set_wire_rc -clock -layer M5

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc master {name} {
    set cell [[ord::get_db] findMaster $name]
    if {$cell eq "NULL"} {
        error "no master $name"
    }
    return $cell
}

# Moves a point off every macro, through the nearest macro edge, so that
# a buffer placed there needs only a short legalizing step.
proc free_point {x y} {
    set halo 2.5
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach inst [$::block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set left   [expr {[microns [$box xMin]] - $halo}]
            set right  [expr {[microns [$box xMax]] + $halo}]
            set bottom [expr {[microns [$box yMin]] - $halo}]
            set top    [expr {[microns [$box yMax]] + $halo}]
            if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
                continue
            }
            set exits [list \
                [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
            set moved 1
        }
        if {!$moved} {
            break
        }
    }
    return [list $x $y]
}

proc place_at {inst x y} {
    lassign [free_point $x $y] x y
    $inst setOrient R0
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# A clock buffer with a net of its own at its output. Buffer and net
# names differ, because a SPEF reader takes a net named like an instance
# for that instance and drops its loads.
proc clock_buffer {name cell input x y} {
    set inst [odb::dbInst_create $::block [master $cell] clkbuf_$name]
    set net  [odb::dbNet_create $::block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    place_at $inst $x $y
    return $net
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

# ======================================================================
# Clock sinks
# ======================================================================

set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]

set partition_pins {}
set memory_pins    {}
set gate_pins      {}
foreach iterm [$port_net getITerms] {
    set cell [[$iterm getInst] getMaster]
    if {[$cell getName] eq "solve_partition"} {
        lappend partition_pins $iterm
    } elseif {[$cell isBlock]} {
        lappend memory_pins $iterm
    } elseif {[string match ICG* [$cell getName]]} {
        lappend gate_pins $iterm
    }
}
if {[llength $partition_pins] != 4} {
    error "expected four partition clock pins on clk, found [llength $partition_pins]"
}
puts "cts: [llength $partition_pins] partition, [llength $memory_pins] SRAM and [llength $gate_pins] clock gate pins on clk"

# ======================================================================
# Trunk
# ======================================================================

# A balanced trunk runs from the clk pin up the spine centre to the
# middle of the four partition clock pins, then west and east to a
# buffer between each pair, and from it to a buffer at each pin. The partitions' trees start at its ends, and
# every other sink of the top is delayed to their registers.
set pin_box [$clock_port getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

set west_pins {}
set east_pins {}
set sum_x 0.0
set sum_y 0.0
foreach iterm $partition_pins {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / 4}]
set centre_y [expr {$sum_y / 4}]
set west_x   1e9
set east_x  -1e9
foreach iterm $partition_pins {
    lassign [pin_xy $iterm] x y
    if {$x < $centre_x} {
        lappend west_pins $iterm
        set west_x [expr {min($west_x, $x)}]
    } else {
        lappend east_pins $iterm
        set east_x [expr {max($east_x, $x)}]
    }
}
if {[llength $west_pins] != 2 || [llength $east_pins] != 2} {
    error "partition clock pins are not two on each side of the spine"
}

# The side buffers stand a few um into the spine, level with the centre
set side_inset 6.0

foreach iterm $partition_pins {
    $iterm disconnect
}

set trunk_root   [clock_buffer trunk_root   BUFx16f_ASAP7_75t_L $port_net $pin_x [expr {$pin_y + 3.0}]]
set trunk_middle [clock_buffer trunk_middle BUFx16f_ASAP7_75t_L $trunk_root \
    $centre_x [expr {($pin_y + $centre_y) / 2.0}]]
set trunk_centre [clock_buffer trunk_centre BUFx16f_ASAP7_75t_L $trunk_middle $centre_x $centre_y]
set trunk_west   [clock_buffer trunk_west   BUFx16f_ASAP7_75t_L $trunk_centre \
    [expr {$west_x + $side_inset}] $centre_y]
set trunk_east   [clock_buffer trunk_east   BUFx16f_ASAP7_75t_L $trunk_centre \
    [expr {$east_x - $side_inset}] $centre_y]

# Each partition pin has a buffer of its own beside it. With one side
# buffer driving both pins of a pair (16 fF each) over the routed wire,
# the pins' slew was 70 to 80 ps at SS after global route.
foreach iterm $west_pins {
    lassign [pin_xy $iterm] x y
    $iterm connect [clock_buffer trunk_[[$iterm getInst] getName] BUFx12f_ASAP7_75t_L $trunk_west [expr {$x + 2.0}] $y]
}
foreach iterm $east_pins {
    lassign [pin_xy $iterm] x y
    $iterm connect [clock_buffer trunk_[[$iterm getInst] getName] BUFx12f_ASAP7_75t_L $trunk_east [expr {$x - 2.0}] $y]
}

# ======================================================================
# Stream port registers
# ======================================================================

# The chip's spine clocks the host-interface neighbour 600 ps after the
# clk pin at SS, later than this tree reaches the top's registers. The
# registers that drive the stream outputs get branches of their own,
# balanced later than the rest of the top, which gives the neighbour's
# hold. Registers behind the stream inputs stay with the rest. The
# specification lets input data change right at the mean arrival, so a
# later capture only draws hold buffers that cost the same setup against
# the neighbour.
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $cell] 1
}
set port_registers [dict create]
foreach cell [get_fanin -to $stream_outputs -startpoints_only -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $registers $inst] && ![[$inst getMaster] isBlock]} {
        dict set port_registers $inst 1
    }
}

# ======================================================================
# Top branches
# ======================================================================

# The top's sinks hang on a tap beside the trunk's centre buffer, in
# branches that each get a buffer of their own: the free registers of
# each spine region, each clock gate and each SRAM. A delay chain at the
# tap, ahead of each branch buffer, brings the branch to the partitions'
# register arrival once the tree is built. The banks split the spine's
# north part into three logic columns, and one tree across them clocked
# the side columns 60 ps after the rest, so each region has its own.
set top_tap [clock_buffer top_tap BUFx16f_ASAP7_75t_L $trunk_middle $centre_x $centre_y]

# The banks are the tallest SRAMs
set bank_height 0
foreach iterm $memory_pins {
    set bank_height [expr {max($bank_height, [[[$iterm getInst] getMaster] getHeight])}]
}
set bank_bottom 1e9
set bank_left   1e9
set bank_right -1e9
foreach iterm $memory_pins {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] getHeight] < $bank_height} {
        continue
    }
    set bank_bottom [expr {min($bank_bottom, [microns [$box yMin]])}]
    set bank_left   [expr {min($bank_left,   [microns [$box xMin]])}]
    set bank_right  [expr {max($bank_right,  [microns [$box xMax]])}]
}

proc region {x y} {
    if {$y < $::bank_bottom} {
        return south
    } elseif {$x < $::bank_left} {
        return west
    } elseif {$x > $::bank_right} {
        return east
    }
    return centre
}

set top_sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkbuf_trunk_root"} {
        lappend top_sinks $iterm
    }
}
foreach iterm $top_sinks {
    $iterm disconnect
}

# Branch nets by name. A region's buffer stands at the tap, where the
# tree builder roots its tree. A clock gate's or SRAM's buffer stands at
# its pin, because the bank SRAMs' clock pins are at their far ends,
# 130 um from the tap, and a buffer at the tap left them a 330 ps slew.
set branches [dict create]
proc branch {name sink x y} {
    if {![dict exists $::branches $name]} {
        dict set ::branches $name [clock_buffer $name BUFx12f_ASAP7_75t_L $::top_tap $x $y]
    }
    $sink connect [dict get $::branches $name]
}

set gate_nets {}
set region_nets {}
foreach iterm $top_sinks {
    set inst [$iterm getInst]
    set label [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    lassign [pin_xy $iterm] x y
    if {$iterm in $memory_pins} {
        branch memory_$label $iterm $x $y
    } elseif {$iterm in $gate_pins} {
        branch gate_$label $iterm $x $y
        lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
    } elseif {[dict exists $port_registers $inst]} {
        branch ports_[region $x $y] $iterm $centre_x $centre_y
    } else {
        branch registers_[region $x $y] $iterm $centre_x $centre_y
    }
}
dict for {name net} $branches {
    if {[string match registers_* $name] || [string match ports_* $name]} {
        lappend region_nets [$net getName]
    }
    puts [format "cts: branch %-40s %5d sinks" $name [expr {[llength [$net getITerms]] - 1}]]
}

# An output register behind a clock gate stays on the gate's branch
set port_sinks 0
dict for {name net} $branches {
    if {[string match ports_* $name]} {
        incr port_sinks [expr {[llength [$net getITerms]] - 1}]
    }
}
puts "cts: [dict size $port_registers] stream output registers, $port_sinks of them on port branches"

global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement

# ======================================================================
# Register trees
# ======================================================================

repair_clock_inverters

# Only the listed nets get a tree, so the trunk and the chains stay as
# built. The gated nets need their own entries, or their registers stay
# on one unbuffered net. BUFx8 is left out of the list because, as the
# parent of 19 leaf buffers in run R36, it gave one leaf 151 ps of input
# slew against 107 ps at its sibling and 80 ps of skew between their flops.
clock_tree_synthesis \
    -clk_nets               [concat $region_nets $gate_nets tck] \
    -root_buf               BUFx12f_ASAP7_75t_L \
    -buf_list               {BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets

global_connect
detailed_placement

# ======================================================================
# Balance to the partitions
# ======================================================================

# Clock nets get wire parasitics only once the clocks are propagated
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The partition's registers arrive at its clock pin plus the internal
# latency in its view, between the view's min and max clock tree paths.
proc view_latency {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set found [regexp {pin\("clk"\).*?min_clock_tree_path;.*?cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\).*?max_clock_tree_path;.*?cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} \
        $text -> earliest latest]
    if {!$found} {
        error "no clock tree latency on clk in $file"
    }
    return [list $earliest $latest]
}
lassign [view_latency $::env(PARTITION_VIEWS)/solve_partition_slow.lib] inside_min inside_max
lassign [view_latency $::env(PARTITION_VIEWS)/solve_partition_fast.lib] fast_min fast_max

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Rising arrival at every clk sink, by odb pin: the late one, which is
# the slow corner's, and the early one, which is the fast corner's
proc clock_arrivals {} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late ne "" && $early ne ""} {
            dict set arrivals [sta::sta_to_db_pin $pin] [list $late $early]
        }
    }
    return $arrivals
}

# Leaf nets below a net, through the tree's buffers and inverters
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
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
        if {!$buffered} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Mean late and early arrival of a branch's sinks
proc branch_arrivals {net arrivals} {
    set lates  {}
    set earlies {}
    foreach leaf [leaf_nets $net] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [dict exists $arrivals $iterm]} {
                lassign [dict get $arrivals $iterm] late early
                lappend lates $late
                lappend earlies $early
            }
        }
    }
    return [list [mean $lates] [mean $earlies] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] [llength $lates]]
}

# A gated branch is judged at the registers behind its gate
proc branch_sinks {name} {
    set net [dict get $::branches $name]
    if {[string match gate_* $name]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return [[[$iterm getInst] findITerm GCLK] getNet]
            }
        }
    }
    return $net
}

# A delay buffer goes in ahead of a branch's first buffer, on the spot
# of the buffer that drives it, so that chains grow at the tap
proc lengthen {head name} {
    set input [[$head findITerm A] getNet]
    set inst [odb::dbInst_create $::block [master BUFx4_ASAP7_75t_L] clkbuf_$name]
    set net  [odb::dbNet_create $::block clknet_$name]
    $net setSigType CLOCK
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    lassign [pin_xy [net_driver $input]] x y
    place_at $inst $x $y
    return $inst
}

# Rising arrival at the partition clock pins, late and early
proc partition_arrivals {} {
    estimate_parasitics -placement
    set lates  {}
    set earlies {}
    foreach iterm $::partition_pins {
        set pin [get_pins [[$iterm getInst] getName]/clk]
        lappend lates   [get_property $pin arrival_max_rise]
        lappend earlies [get_property $pin arrival_min_rise]
    }
    return [list [mean $lates] [mean $earlies]]
}

# ======================================================================
# Trunk delay
# ======================================================================

# The whole tree is delayed at the trunk's root, one buffer at a time,
# so that the registers come as near the spine's 600 ps as the insertion
# limit allows. The partitions' latest register, the pin arrival plus
# the view's longest tree path with the late derate, stays under the
# ceiling below, and the buffer that passes it is taken out again.
set insertion_ceiling 590.0

proc partition_latest {} {
    lassign [partition_arrivals] late early
    return [expr {$late + 1.05 * $::inside_max}]
}

proc remove_delay {inst head} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set trunk_count 0
set trunk_head [$block findInst clkbuf_trunk_middle]
for {set i 0} {$i < 8} {incr i} {
    set inst [lengthen $trunk_head trunk_delay$trunk_count]
    if {[partition_latest] > $insertion_ceiling} {
        remove_delay $inst $trunk_head
        break
    }
    set trunk_head $inst
    incr trunk_count
}
lassign [partition_arrivals] pin_late pin_early
puts [format "cts: trunk %d delay buffers, latest partition register %.1f ps at SS" $trunk_count [partition_latest]]

# Each corner has a target at the middle of the partitions' register
# arrivals, with the derates of the constraints on the view's nominal
# latency, and a half width of that window.
set target_slow [expr {$pin_late + 1.05 * ($inside_min + $inside_max) / 2.0}]
set target_fast [expr {$pin_early + 0.95 * ($fast_min + $fast_max) / 2.0}]
set width_slow  [expr {1.05 * ($inside_max - $inside_min) / 2.0}]
set width_fast  [expr {0.95 * ($fast_max - $fast_min) / 2.0}]
puts [format "cts: partition pins %.1f ps late, %.1f ps early, target %.1f ps late at SS, %.1f ps early at FF" \
    $pin_late $pin_early $target_slow $target_fast]

# The top's buffers gain more from the fast corner than the partition's
# wire-heavier tree, so one delay cannot centre a branch at both
# corners. Each branch takes the slow-corner shift that leaves it
# furthest inside both windows, with a delay buffer moving the fast
# corner by about half what it moves the slow one. A stream output
# branch has one target, at SS, and its fast corner follows its delay
# buffers.
set fast_share 0.53
set port_target 0.0
proc best_shift {name late early} {
    if {[string match ports_* $name]} {
        return [expr {$::port_target - $late}]
    }
    set best  0.0
    set worst inf
    for {set shift -60} {$shift <= 120} {incr shift} {
        set cost [expr {max(abs($late + $shift - $::target_slow) / $::width_slow,
                            abs($early + $::fast_share * $shift - $::target_fast) / $::width_fast)}]
        if {$cost < $worst} {
            set worst $cost
            set best  $shift
        }
    }
    return $best
}

proc branch_cost {name figures} {
    lassign $figures late early
    if {[string match ports_* $name]} {
        return [expr {abs($late - $::port_target) / $::width_slow}]
    }
    return [expr {max(abs($late - $::target_slow) / $::width_slow, abs($early - $::target_fast) / $::width_fast)}]
}

# Each listed branch is measured as built and then gets the number of
# delay buffers that its best shift asks for. Chains grow on all of
# them at once, and a second round corrects the count from the measured
# arrivals.
proc balance {names} {
    for {set round 0} {$round < 3} {incr round} {
        set changed 0
        foreach name $names {
            lassign [dict get $::heads $name] head count
            lassign [branch_arrivals [branch_sinks $name] $::arrivals] late early
            set add [expr {round([best_shift $name $late $early] / $::step)}]
            for {set i 0} {$i < $add} {incr i} {
                set head [lengthen $head ${name}_delay$count]
                incr count
                set changed 1
            }
            dict set ::heads $name [list $head $count]
        }
        if {!$changed} {
            break
        }
        set ::arrivals [clock_arrivals]
    }
}

set arrivals [clock_arrivals]
set natural [dict create]
set heads   [dict create]
set port_branches  {}
set other_branches {}
dict for {name net} $branches {
    dict set natural $name [branch_arrivals [branch_sinks $name] $arrivals]
    dict set heads $name [list [$block findInst clkbuf_$name] 0]
    if {[string match ports_* $name]} {
        lappend port_branches $name
    } else {
        lappend other_branches $name
    }
}

# A BUFx4 in a chain is worth about 26 ps at SS
set step 26.0
balance $other_branches

# The stream output branches follow, aimed the port offset after the mean
# late arrival of the top's other registers (SRAMs are no registers).
# The clock checks hold every port register within 5% of the period
# (55.6 ps) of the mean at each corner, so the offset leaves about 20 ps
# for the branch's own spread.
set port_offset 35.0
set late_sum       0.0
set register_count 0
foreach name $other_branches {
    if {[string match memory_* $name]} {
        continue
    }
    lassign [branch_arrivals [branch_sinks $name] $arrivals] late early low high sinks
    set late_sum       [expr {$late_sum + $late * $sinks}]
    set register_count [expr {$register_count + $sinks}]
}
set top_mean    [expr {$late_sum / $register_count}]
set port_target [expr {$top_mean + $port_offset}]
puts [format "cts: top registers %.1f ps late at SS, stream port target %.1f ps" $top_mean $port_target]
balance $port_branches

# Trim by less than a delay buffer: a smaller branch buffer, or another
# size for the delay buffer that drives it, each worth a few ps at SS
# (the figures below are rough). A trim that leaves the branch worse is
# undone.
set trims {
    {head BUFx8_ASAP7_75t_L 10} {head BUFx6f_ASAP7_75t_L 8}
    {last BUFx2_ASAP7_75t_L -3} {last BUFx3_ASAP7_75t_L -7} {last BUFx6f_ASAP7_75t_L -10}
}
set trimmed [dict create]
dict for {name entry} $heads {
    lassign $entry head count
    lassign [branch_arrivals [branch_sinks $name] $arrivals] late early
    set shift [best_shift $name $late $early]
    set choice {}
    set miss [expr {abs($shift)}]
    foreach trim $trims {
        lassign $trim place cell change
        if {$place eq "last" && $count == 0} {
            continue
        }
        if {abs($shift - $change) < $miss} {
            set miss   [expr {abs($shift - $change)}]
            set choice $trim
        }
    }
    if {$choice eq ""} {
        continue
    }
    lassign $choice place cell change
    if {$place eq "head"} {
        set inst [$block findInst clkbuf_$name]
    } else {
        set inst [$block findInst clkbuf_${name}_delay0]
    }
    dict set trimmed $name [list $inst [[$inst getMaster] getName] [branch_cost $name [list $late $early]]]
    $inst swapMaster [master $cell]
}
set arrivals [clock_arrivals]
set undone 0
dict for {name entry} $trimmed {
    lassign $entry inst cell cost
    if {[branch_cost $name [branch_arrivals [branch_sinks $name] $arrivals]] > $cost} {
        $inst swapMaster [master $cell]
        incr undone
    }
}
if {$undone > 0} {
    set arrivals [clock_arrivals]
}
puts "cts: [dict size $trimmed] branches trimmed, $undone trims undone"

# An output branch whose latest register passes the insertion ceiling
# gives back delay buffers from the tap end of its chain
proc drop_head {name} {
    lassign [dict get $::heads $name] head count
    set next [[lindex [[[$head findITerm Y] getNet] getITerms] 0] getInst]
    if {$next eq $head} {
        set next [[lindex [[[$head findITerm Y] getNet] getITerms] 1] getInst]
    }
    remove_delay $head $next
    dict set ::heads $name [list $next [expr {$count - 1}]]
}

set dropped 0
foreach name $port_branches {
    for {set i 0} {$i < 4} {incr i} {
        lassign [branch_arrivals [branch_sinks $name] $arrivals] late early low high
        lassign [dict get $heads $name] head count
        if {$high <= $insertion_ceiling || $count == 0} {
            break
        }
        drop_head $name
        incr dropped
        set arrivals [clock_arrivals]
    }
}
puts "cts: $dropped delay buffers taken off the output branches"

set report_lines {}
dict for {name entry} $heads {
    lassign $entry head count
    lassign [dict get $natural $name] built
    lassign [branch_arrivals [branch_sinks $name] $arrivals] late early low high sinks
    set line [format "%-38s %5d sinks %2d delay buffers, built %6.1f ps, SS late %6.1f to %6.1f mean %6.1f ps, FF early mean %6.1f ps" \
        $name $sinks $count $built $low $high $late $early]
    lappend report_lines $line
    puts "cts: $line"
}

global_connect
detailed_placement

# ======================================================================
# Timing repair
# ======================================================================

# Port budgets are counted from the registers' mean arrival, which only
# exists once the tree is built and its wires are estimated, so the
# constraints are read again after the estimate.
estimate_parasitics -placement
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
puts $stream [format "partition_pin_ps %.1f" $pin_late]
puts $stream [format "target_slow_ps   %.1f" $target_slow]
puts $stream [format "target_fast_ps   %.1f" $target_fast]
puts $stream [format "trunk_buffers    %d" $trunk_count]
puts $stream [format "port_registers   %d" [dict size $port_registers]]
puts $stream [format "top_mean_ps      %.1f" $top_mean]
puts $stream [format "port_target_ps   %.1f" $port_target]
puts $stream ""
puts $stream "Branches at balance, late arrival at the slow corner"
foreach line $report_lines {
    puts $stream $line
}
puts $stream ""
close $stream

report_clock_latency -clocks clk -include_internal_latency -scenes slow >> $report
report_clock_latency -clocks clk -include_internal_latency -scenes fast >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner slow -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -format full_clock_expanded >> $report
