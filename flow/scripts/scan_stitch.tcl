# ----------------------------------------------------------------------
# scan_stitch.tcl
# Placement-ordered scan chains with lockup latches
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_clock.tcl]

set start_time   [clock seconds]
set block        [ord::get_db_block]
set database     [ord::get_db]
set dbu          [$block getDbUnitsPerMicron]
set level        $::env(SCAN_LEVEL)
set chain_count  8
set latch_master [$database findMaster DLLx1_ASAP7_75t_L]

# A partition's scan_out changes half a cycle after the launching edge,
# through a lockup latch, to give hold margin to whatever captures it
# outside, and is gated by scan_en (add_out_gate below). The top's
# chains end on its own pins without either.
set end_latch [expr {$level eq "partition"}]

# Registers of a sync_cell keep the instance path in their names. The
# first stage must be followed by its own second stage, because any
# other load on it breaks the synchronizer.
set sync_pattern {sync[^./]*[./]meta}

# ======================================================================
# Scan flops
# ======================================================================

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [scan_clock_source [$inst findITerm CLK]] root gate
    set box [$inst getBBox]
    dict set flops [$inst getName] [dict create \
        inst   $inst \
        branch "$root/$gate" \
        x      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        y      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set flop_count [dict size $flops]
if {$flop_count < $chain_count} {
    error "only $flop_count scan flops"
}

# Follows a net through buffers and inverters to the register whose D it
# feeds. Returns an empty string when it fans out anywhere else. Scan
# inputs do not count, since every one of them is rewired below.
proc scan_follower {net flops} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load   [lindex $loads 0]
    set inst   [$load getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $flops [$inst getName]] && [[$load getMTerm] getName] eq "D"} {
        return [$inst getName]
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
        return [scan_follower [[$inst findITerm Y] getNet] $flops]
    }
    return ""
}

# Units are single flops, or the two stages of a synchronizer
set units {}
set paired {}
foreach name [dict keys $flops] {
    if {[dict exists $paired $name] || ![regexp $sync_pattern $name]} {
        continue
    }
    set second [scan_follower [[[dict get $flops $name inst] findITerm QN] getNet] $flops]
    if {$second eq ""} {
        error "synchronizer stage $name does not feed its second stage alone"
    }
    dict set paired $name 1
    dict set paired $second 1
    lappend units [list $name $second]
}
set sync_count [llength $units]
foreach name [dict keys $flops] {
    if {![dict exists $paired $name]} {
        lappend units [list $name]
    }
}

proc unit_x {unit} { dict get [dict get $::flops [lindex $unit 0]] x }
proc unit_y {unit} { dict get [dict get $::flops [lindex $unit 0]] y }

# ======================================================================
# Regions
# ======================================================================

# Two bands by height, each cut into four columns, with equal flop
# counts. A synchronizer pair is never split, so a chain can be one
# flop off its share.
proc split_units {units parts axis} {
    set total 0
    set keyed {}
    foreach unit $units {
        incr total [llength $unit]
        lappend keyed [list [unit_$axis $unit] $unit]
    }
    set groups {}
    set group  {}
    set taken  0
    set part   1
    foreach entry [lsort -real -index 0 $keyed] {
        set unit [lindex $entry 1]
        lappend group $unit
        incr taken [llength $unit]
        if {$part < $parts && $taken >= ($total * $part + $parts - 1) / $parts} {
            lappend groups $group
            set group {}
            incr part
        }
    }
    lappend groups $group
    return $groups
}

set regions {}
foreach band [split_units $units 2 y] {
    lappend regions {*}[split_units $band 4 x]
}

# ======================================================================
# Order inside a region
# ======================================================================

# Each clock branch is walked as one serpentine over the region, so a
# chain changes branch as few times as possible. Branches follow one
# another in the order of their mean position on the serpentine.
proc serpentine_key {unit ymin band_height} {
    set band [expr {int(([unit_y $unit] - $ymin) / $band_height)}]
    set x [unit_x $unit]
    return [expr {$band * 1.0e6 + (($band % 2) ? (1.0e5 - $x) : $x)}]
}

set chains {}
foreach region $regions {
    set xs {}
    set ys {}
    foreach unit $region {
        lappend xs [unit_x $unit]
        lappend ys [unit_y $unit]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set ymin [lindex $ys 0]
    set area [expr {([lindex $xs end] - [lindex $xs 0] + 1.0) * ([lindex $ys end] - $ymin + 1.0)}]

    # Bands about three flop pitches high keep the hops within a band
    # and the turns between bands short alike.
    set band_height [expr {max(0.54, 3.0 * sqrt($area / [llength $region]))}]

    set branches {}
    foreach unit $region {
        set key [serpentine_key $unit $ymin $band_height]
        dict lappend branches [dict get [dict get $flops [lindex $unit 0]] branch] [list $key $unit]
    }
    set branch_order {}
    dict for {branch entries} $branches {
        set sum 0.0
        foreach entry $entries {
            set sum [expr {$sum + [lindex $entry 0]}]
        }
        lappend branch_order [list [expr {$sum / [llength $entries]}] $branch]
    }
    set chain {}
    foreach entry [lsort -real -index 0 $branch_order] {
        foreach keyed [lsort -real -index 0 [dict get $branches [lindex $entry 1]]] {
            lappend chain {*}[lindex $keyed 1]
        }
    }
    lappend chains $chain
}

# ======================================================================
# Stitch
# ======================================================================

# The latch is clocked like the register ahead of it and is transparent
# while that clock is low, so the next register, on another branch or
# root, captures the old value even where its clock arrives late.
set latches {}
proc add_latch {chain position clock_net data_net near} {
    global block latch_master latches
    set name [format "scan_lockup_%d_%d" $chain [llength $latches]]
    set inst [odb::dbInst_create $block $latch_master $name]
    set output [odb::dbNet_create $block ${name}_q]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm D] connect $data_net
    [$inst findITerm Q] connect $output
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    lappend latches [list $name $chain $position [$clock_net getName]]
    return $output
}

# A partition's scan_out is the lockup latch's output ANDed with scan_en.
# Outside shift the port then stays low: the spine's long scan wires do
# not toggle in functional use, and the latch's half-cycle path exists
# only in shift mode, whose 10 ns period times it. With scan_en low the
# port matches the synthesized netlist, which ties it low.
set gate_master [$database findMaster AND2x2_ASAP7_75t_L]
proc add_out_gate {chain data_net near} {
    global block gate_master
    set name [format "scan_out_gate_%d" $chain]
    set inst [odb::dbInst_create $block $gate_master $name]
    set output [odb::dbNet_create $block ${name}_y]
    [$inst findITerm A] connect $data_net
    [$inst findITerm B] connect [port_net scan_en]
    [$inst findITerm Y] connect $output
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    return $output
}

proc port_net {name} {
    global block
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Synthesis drives the unused scan outputs from a tie cell through
# buffers. Those left without a load are removed.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        set driver $iterm
    }
    set input "NULL"
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
            return
        }
        if {[$inst findITerm A] ne "NULL"} {
            set input [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        remove_unloaded $input
    }
}

set summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members       [lindex $chains $chain]
    set net           [port_net "scan_in\[$chain\]"]
    set branch        ""
    set previous      ""
    set span          0.0
    set chain_latches 0
    set position      0
    foreach name $members {
        set flop [dict get $flops $name]
        set inst [dict get $flop inst]
        if {$previous ne "" && [dict get $flop branch] ne $branch} {
            set net [add_latch $chain $position [[$previous findITerm CLK] getNet] $net $previous]
            incr chain_latches
        }
        set serial [$inst findITerm SI]
        $serial disconnect
        $serial connect $net
        if {$previous ne ""} {
            set span [expr {$span + abs([dict get $flop x] - $previous_x) + abs([dict get $flop y] - $previous_y)}]
        }

        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block ${name}_scan]
            [$inst findITerm QN] connect $net
        }
        set branch     [dict get $flop branch]
        set previous   $inst
        set previous_x [dict get $flop x]
        set previous_y [dict get $flop y]
        incr position
    }
    if {$end_latch} {
        set net [add_latch $chain [llength $members] [[$previous findITerm CLK] getNet] $net $previous]
        incr chain_latches
        set net [add_out_gate $chain $net $previous]
    }

    # The port leaves its tie-off for the chain's last net
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    $port connect $net
    if {$old_net ne "NULL"} {
        remove_unloaded $old_net
    }

    lappend summary [list $chain [llength $members] $chain_latches \
        [expr {$end_latch ? "yes" : "no"}] $span [lindex $members 0] [lindex $members end]]
}

# ======================================================================
# Legalize
# ======================================================================

global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# ======================================================================
# Report
# ======================================================================

set report [file join $::env(REPORT_DIR) scan_chains.rpt]
set stream [open $report w]
puts $stream [format "%-16s %s" level $level]
puts $stream [format "%-16s %s" design [$block getName]]
puts $stream [format "%-16s %d" chains $chain_count]
puts $stream [format "%-16s %d" scan_flops $flop_count]
puts $stream [format "%-16s %d" synchronizers $sync_count]
puts $stream [format "%-16s %d" lockup_latches [llength $latches]]
puts $stream [format "%-16s %d s" run_time [expr {[clock seconds] - $start_time}]]
puts $stream ""
puts $stream [format "%-6s %-7s %-8s %-10s %-9s %-12s %-13s %-s" \
    chain length latches end_latch span_um scan_in scan_out "first last"]
foreach row $summary {
    lassign $row chain length count end span first last
    puts $stream [format "%-6d %-7d %-8d %-10s %-9.1f %-12s %-13s %s %s" \
        $chain $length $count $end $span "scan_in\[$chain\]" "scan_out\[$chain\]" $first $last]
}
puts $stream ""
puts $stream [format "%-24s %-6s %-9s %s" latch chain position clock_net]
foreach latch $latches {
    puts $stream [format "%-24s %-6d %-9d %s" {*}$latch]
}
close $stream
puts "scan_stitch: $level, $flop_count flops in $chain_count chains, [llength $latches] lockup latches, report $report"

write_db $::env(OUTPUT_DB)
if {[info exists ::env(OUTPUT_NETLIST)]} {
    write_verilog $::env(OUTPUT_NETLIST)
}
