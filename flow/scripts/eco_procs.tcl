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
proc place_changes {} {
    set changed {}
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {![dict exists $::placed $name] || [dict get $::placed $name] ne $now} {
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

proc destroy_wires {} {
    dict for {name net} $::rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Marks the nets of changed cells, of their row neighbours and of nets
# whose pins changed, and takes their wires off
proc release_wires {changed} {
    set ::rows {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            dict lappend ::rows [[$inst getBBox] yMin] $inst
        }
    }
    set ::rerouted {}
    set ::margin [expr {2 * [$::block getDbUnitsPerMicron]}]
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
# wire type or net flag stops it. Every net outside $::rerouted is made
# special for the route, with its shapes as special boxes, which the
# router treats as fixed. Its wire and guides are set aside meanwhile:
# guides on a special net stop the router (DRT-0218). Stored access
# points on those pins made the router crash as it wrote its own back,
# so they are cleared.
proc hold_wires {} {
    set ::held {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [dict exists $::rerouted [$net getName]]} {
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
proc rerouted_tiles {size margin} {
    set tiles {}
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    dict for {name net} $::rerouted {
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

# The router leaves special nets out of its corner spacing check, so a
# rerouted wire can pass it and still stand too close to a held one
# (M2.S.6 and M3.S.6 at sign-off). Once every net is back, the router's
# check runs over the rerouted area. pin_access comes first because it
# makes the router read the database afresh: otherwise the check still
# sees the held nets as special. The guides are set aside meanwhile,
# since the check reads them all again for each tile. Returns the held
# nets found beside a rerouted one, and fails on any other violation of
# a rerouted net.
proc held_conflicts {report} {
    set micron [$::block getDbUnitsPerMicron]
    set boxes [rerouted_tiles [expr {20 * $micron}] $micron]
    if {[llength $boxes] == 0} {
        return {}
    }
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
    set conflicts {}
    set others 0
    foreach line $lines {
        if {![regexp {srcs:(.*)} $line match sources]} {
            continue
        }
        set touched 0
        set held {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
            if {[dict exists $::rerouted $name]} {
                set touched 1
            } else {
                lappend held $name
            }
        }
        if {!$touched} {
            continue
        }
        if {[llength $held] == 0} {
            incr others
        }
        foreach name $held {
            dict set conflicts $name [$::block findNet $name]
        }
    }
    if {$others > 0 && [dict size $conflicts] == 0} {
        error "router check: $others violations on rerouted nets, see $report"
    }
    return $conflicts
}

# ======================================================================
# Routing
# ======================================================================

# ECO_REROUTE=full lets the router rework every net, which took as long
# as the first route on the partition. By default only the nets in
# $::rerouted are routed and every other wire is held. Held nets that
# the check finds too close are routed again with them, in a further
# attempt. pin_access ahead of each attempt makes the router read the
# database afresh, with the nets held for that attempt.
#
# The router stops on a pin left without access (DRT-1231), also on a
# net that kept its wires, and names the pin only in its log. The nets
# of that cell and of its row neighbours are routed again, and the
# router starts over.
proc route_changes {drc_report log} {
    set hold [expr {![info exists ::env(ECO_REROUTE)] || $::env(ECO_REROUTE) ne "full"}]
    set retried {}
    for {set attempt 1} {1} {incr attempt} {
        if {$hold} {
            hold_wires
            pin_access
        }
        # A violation against a held wire cannot be repaired by the router,
        # which then ran all its 64 passes (about 70 minutes on the top).
        # The passes are bounded, and the spacing check below releases the
        # held net for the next attempt.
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
                break
            }
            if {$attempt == 4} {
                error "held nets still too close to rerouted ones: [join [dict keys $conflicts]]"
            }
            set ::rerouted [dict merge $::rerouted $conflicts]
            destroy_wires
            puts "detailed route attempt $attempt left [join [dict keys $conflicts]] too close, [dict size $::rerouted] nets now rerouted"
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
        if {$attempt == 4 || [llength $blocked] == 0} {
            error $message
        }
        foreach name $blocked {
            set inst [$::block findInst $name]
            reroute_instance $inst
            foreach neighbour [row_neighbours $inst $::margin] {
                reroute_instance $neighbour
            }
            lappend retried $name
        }
        destroy_wires
        puts "detailed route attempt $attempt stopped on [join $blocked], [dict size $::rerouted] nets now rerouted"
    }
}
