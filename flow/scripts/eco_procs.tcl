# ----------------------------------------------------------------------
# eco_procs.tcl
# Placement and rerouting steps of an ECO round
# ----------------------------------------------------------------------

# Instances and net pin counts as routed, to find what an edit touched
proc record_layout {} {
    set ::placed {}
    foreach inst [$::block getInsts] {
        dict set ::placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set ::net_pins {}
    set ::net_wired {}
    foreach net [$::block getNets] {
        dict set ::net_pins [$net getName] [llength [$net getITerms]]
        dict set ::net_wired [$net getName] [expr {[$net getWire] ne "NULL"}]
    }
}

# New, resized and moved cells are legalized with every other cell locked
# A threshold-voltage swap in place keeps its wires: the L, R and SL
# views of a cell differ only in their implant layers, with the same
# size and the same pin shapes. The resizer's 40 edits of the top's
# setup round in run R21 were 37 such swaps, and rerouting the nets of
# their row neighbours made 566 nets of them.
proc vt_family {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} family
    return $family
}

proc place_changes {} {
    set changed {}
    set locked {}
    set swapped 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        set swap 0
        if {[dict exists $::placed $name] && [dict get $::placed $name] ne $now} {
            lassign [dict get $::placed $name] master location
            set swap [expr {$location eq [lindex $now 1] && $master ne [lindex $now 0]
                && [vt_family $master] eq [vt_family [lindex $now 0]]}]
            incr swapped $swap
        }
        if {!$swap && (![dict exists $::placed $name] || [dict get $::placed $name] ne $now)} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "threshold-voltage swaps kept in place with their wires: $swapped"
    return $changed
}

# Access points are chosen for a row of cells together, so the nets of
# the cells beside a changed one are routed again too. Kept, their wires
# stopped the detailed router on a pin without access (DRT-1231).
proc row_neighbours {inst margin} {
    set box [$inst getBBox]
    set found {}
    if {![dict exists $::rows [$box yMin]]} {
        return $found
    }
    foreach other [dict get $::rows [$box yMin]] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= [$box xMin] - $margin && [$other_box xMin] <= [$box xMax] + $margin} {
            lappend found $other
        }
    }
    return $found
}

proc reroute_instance {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set ::rerouted [$net getName] $net
        }
    }
}

proc destroy_wires {{nets ""}} {
    if {[llength [info level 0]] == 1} {
        set nets $::rerouted
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Marks the nets of changed cells, of their row neighbours and of nets
# whose pins changed, and takes their wires off
proc index_rows {} {
    set ::rows {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            dict lappend ::rows [[$inst getBBox] yMin] $inst
        }
    }
    set ::margin [expr {2 * [$::block getDbUnitsPerMicron]}]
}

proc release_wires {changed} {
    index_rows
    set ::rerouted {}
    foreach inst $changed {
        foreach neighbour [row_neighbours $inst $::margin] {
            reroute_instance $neighbour
        }
    }
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $::rerouted $name]} {
            continue
        }
        if {![dict exists $::net_pins $name] || [dict get $::net_pins $name] != [llength [$net getITerms]]} {
            dict set ::rerouted $name $net
        }
    }

    # The resizer's undo of a move it rejects builds the net again under
    # its old name, pins and all, but without its wire. Five scan-in port
    # nets lost their wires so in the setup round of the partition, and
    # were held unrouted. Each net that had a wire and has none is routed.
    foreach net [$::block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && ![dict exists $::rerouted $name] && [$net getWire] eq "NULL"
                && [dict exists $::net_wired $name] && [dict get $::net_wired $name]} {
            dict set ::rerouted $name $net
            puts "net $name lost its wire, routed again"
        }
    }
    destroy_wires
    puts "rerouted nets: [dict size $::rerouted]"
}

# One net name a line, for the comparison of held wiring
proc write_rerouted {path} {
    set stream [open $path w]
    foreach name [dict keys $::rerouted] {
        puts $stream $name
    }
    close $stream
}

# ======================================================================
# Held wiring
# ======================================================================

# Patch rectangles are left out by dbWirePathItr. Their offsets are the
# four data words from the RECT opcode on, taken from the last point.
proc wire_rects {wire} {
    set indices {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend indices $index
        }
    }
    set rects {}
    if {[llength $indices] == 0} {
        return $rects
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set count 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            set index [lindex $indices $count]
            incr count
            set offsets {}
            foreach word {0 1 2 3} {
                lappend offsets [$wire getData [expr {$index + $word}]]
            }
            lassign $offsets x1 y1 x2 y2
            lappend rects [list [$decoder getLayer] \
                [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return $rects
}

# The shapes of a wire as special boxes of its net
proc copy_to_special {net wire} {
    set swire [odb::dbSWire_create $net ROUTED]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    foreach rect [wire_rects $wire] {
        odb::dbSBox_create $swire {*}$rect NONE
    }
}

proc take_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    return $guides
}

proc put_guides {net guides} {
    foreach entry $guides {
        lassign $entry layer via_layer box congested jumper connected
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $connected
    }
}

# The detailed router rips up every net in each window it visits, and no
# wire type or net flag stops it. Every net outside $::routing (the nets
# of the current attempt) is made
# special for the route, with its shapes as special boxes, which the
# router treats as fixed. Its wire and guides are set aside meanwhile:
# guides on a special net stop the router (DRT-0218). Stored access
# points on those pins made the router crash as it wrote its own back,
# so they are cleared.
proc hold_wires {} {
    set ::held {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [dict exists $::routing [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            copy_to_special $net $wire
            $wire detach
        }
        set guides [take_guides $net]
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        $net setSpecial
        dict set ::held [$net getName] [list $net $wire $guides]
    }
    puts "held nets: [dict size $::held]"
}

proc release_held {} {
    dict for {name entry} $::held {
        lassign $entry net wire guides
        $net destroySWires
        $net clearSpecial
        if {$wire ne "NULL"} {
            $wire attach $net
        }
        put_guides $net $guides
    }
    set ::held {}
}

# Tiles of the die that the rerouted nets' wires reach, in database
# units. One box around all of them took 15 GB in the router's check.
proc net_tiles {nets size margin} {
    set tiles {}
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                set first_column [expr {max(0, [$shape xMin] - $margin) / $size}]
                set last_column  [expr {([$shape xMax] + $margin) / $size}]
                set first_row    [expr {max(0, [$shape yMin] - $margin) / $size}]
                set last_row     [expr {([$shape yMax] + $margin) / $size}]
                for {set column $first_column} {$column <= $last_column} {incr column} {
                    for {set row $first_row} {$row <= $last_row} {incr row} {
                        dict set tiles "$column $row" 1
                    }
                }
            }
        }
    }
    set die [$::block getDieArea]
    set boxes {}
    foreach tile [dict keys $tiles] {
        lassign $tile column row
        lappend boxes [list [expr {$column * $size}] [expr {$row * $size}] \
            [expr {min([$die xMax], ($column + 1) * $size)}] [expr {min([$die yMax], ($row + 1) * $size)}]]
    }
    return $boxes
}

# Every tile of the die, for a check of the whole routed database
proc die_tiles {size} {
    set die [$::block getDieArea]
    set boxes {}
    for {set x [$die xMin]} {$x < [$die xMax]} {incr x $size} {
        for {set y [$die yMin]} {$y < [$die yMax]} {incr y $size} {
            lappend boxes [list $x $y [expr {min([$die xMax], $x + $size)}] [expr {min([$die yMax], $y + $size)}]]
        }
    }
    return $boxes
}

# The router's own check over the given boxes. pin_access comes first
# because it makes the router read the database afresh: otherwise the
# check still sees held nets as special. The guides are set aside
# meanwhile, since the check reads them all again for each tile.
# Returns one entry a violation: its type, its layer and the names of
# the nets among its sources. The whole report is written to $report.
proc router_markers {boxes report} {
    set saved {}
    foreach net [$::block getNets] {
        dict set saved [$net getName] [list $net [take_guides $net]]
    }
    pin_access
    set lines {}
    foreach box $boxes {
        drt::check_drc -box $box -output_file $report
        set stream [open $report]
        lappend lines {*}[split [read $stream] \n]
        close $stream
    }
    dict for {name entry} $saved {
        put_guides {*}$entry
    }
    set stream [open $report w]
    puts $stream [join $lines \n]
    close $stream

    set markers {}
    set type ""
    set sources {}
    foreach line $lines {
        if {[regexp {violation type: (.*)} $line match type]} {
            set sources {}
        } elseif {[regexp {srcs:(.*)} $line match text]} {
            set sources {}
            foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
                lappend sources $name
            }
        } elseif {[regexp {bbox = .* on Layer (\S+)} $line match layer]} {
            lappend markers [list $type $layer $sources]
        }
    }
    return $markers
}

# Signal nets of the markers that name a net of $nets, each marker's
# nets together: the net routed in this attempt and the held one that
# it stands too close to. Power nets stay as they are.
#
# A marker that names one net only (Metal Spacing, Lef58EolKeepOut and
# Min Width at the memories' edges, about 390 on the partition in run
# R20) is left out: neither the sign-off deck nor the sign-off routing
# check found any of them, where both found the corner spacing markers
# between two nets, and no held neighbour takes part in it.
proc marker_nets {markers nets} {
    set found {}
    foreach marker $markers {
        lassign $marker type layer sources
        if {[llength [lsort -unique $sources]] < 2} {
            continue
        }
        set touched 0
        foreach name $sources {
            if {[dict exists $nets $name]} {
                set touched 1
            }
        }
        if {!$touched} {
            continue
        }
        foreach name $sources {
            set net [$::block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set found $name $net
            }
        }
    }
    return $found
}

# The router leaves special nets out of its corner spacing check, so a
# wire routed beside a held one can pass it and still stand too close
# (M2.S.6 and M3.S.6 at sign-off). Once every net is back, the router's
# check runs over the tiles of the nets routed in this attempt, and the
# nets of each violation found there, on both sides, are routed again
# in the next attempt, while every wire that passed is held. Routing
# the whole set again instead, as the first version of this loop did,
# found as many held nets too close at each attempt (10, 7, 8, then 83
# on the partition in run R20; 147 on the top in run R21).
proc held_conflicts {report} {
    set micron [$::block getDbUnitsPerMicron]
    set boxes [net_tiles $::routing [expr {20 * $micron}] $micron]
    if {[llength $boxes] == 0} {
        return {}
    }
    return [marker_nets [router_markers $boxes $report] $::routing]
}

# ======================================================================
# Routing
# ======================================================================

# ECO_REROUTE=full lets the router rework every net, which took as long
# as the first route on the partition. By default only the nets in
# $::routing are routed and every other wire is held: at first every
# net of $::rerouted, then at each further attempt only the nets of the
# violations that the check found. pin_access ahead of each attempt
# makes the router read the database afresh, with the nets held for
# that attempt. ECO_ATTEMPTS bounds the attempts (10 by default).
#
# The router stops on a pin left without access (DRT-1231), also on a
# net that kept its wires, and names the pin only in its log. The nets
# of that cell and of its row neighbours are routed again, and the
# router starts over.
#
# With strict 0 the violations left after the last attempt are kept in
# ::left for the caller to report, instead of stopping the stage.
proc route_changes {drc_report log {strict 1}} {
    set ::left {}
    set hold [expr {![info exists ::env(ECO_REROUTE)] || $::env(ECO_REROUTE) ne "full"}]
    set attempts [expr {[info exists ::env(ECO_ATTEMPTS)] ? $::env(ECO_ATTEMPTS) : 10}]
    set retried {}
    set ::routing $::rerouted
    for {set attempt 1} {1} {incr attempt} {
        puts "detailed route attempt $attempt: [dict size $::routing] nets"
        if {$hold} {
            hold_wires
            pin_access
        }
        # A violation against a held wire cannot be repaired by the router,
        # which then ran all its 64 passes (about 70 minutes on the top).
        # The passes are bounded, and the check below routes the held net
        # again in the next attempt.
        set passes [expr {$hold ? [list -droute_end_iter 12] : {}}]
        set failed [catch {detailed_route \
                -output_drc           $drc_report \
                -drc_report_iter_step 5 \
                -verbose              1 \
                {*}$passes} message]
        if {$hold} {
            release_held
        }
        if {!$failed && !$hold} {
            break
        }
        if {!$failed} {
            set conflicts [held_conflicts [file rootname $drc_report]_held.rpt]
            if {[dict size $conflicts] == 0} {
                puts "detailed route attempt $attempt: no violation on its nets"
                break
            }
            if {$attempt == $attempts} {
                if {$strict} {
                    error "violations still on [dict size $conflicts] nets after $attempt attempts: [join [dict keys $conflicts]]"
                }
                set ::left $conflicts
                puts "detailed route attempt $attempt left violations on [join [dict keys $conflicts]], the last attempt"
                break
            }
            destroy_wires $conflicts
            set ::routing $conflicts
            set ::rerouted [dict merge $::rerouted $conflicts]
            puts "detailed route attempt $attempt left violations on [join [dict keys $conflicts]], routed again alone"
            continue
        }
        set stream [open $log]
        set names [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} [read $stream]]
        close $stream
        set blocked {}
        foreach {line name} $names {
            if {$name ni $retried} {
                lappend blocked $name
            }
        }
        if {$attempt == $attempts || [llength $blocked] == 0} {
            error $message
        }
        set before $::rerouted
        set ::rerouted {}
        foreach name $blocked {
            set inst [$::block findInst $name]
            reroute_instance $inst
            foreach neighbour [row_neighbours $inst $::margin] {
                reroute_instance $neighbour
            }
            lappend retried $name
        }
        set ::routing [dict merge $::routing $::rerouted]
        set ::rerouted [dict merge $before $::rerouted]
        destroy_wires $::routing
        puts "detailed route attempt $attempt stopped on [join $blocked], [dict size $::routing] nets now routed"
    }
}
