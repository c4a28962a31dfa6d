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
    foreach net [$::block getNets] {
        dict set ::net_pins [$net getName] [llength [$net getITerms]]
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
    destroy_wires
    puts "rerouted nets: [dict size $::rerouted]"
}

# The router stops on a pin left without access (DRT-1231), also on a
# net that kept its wires, and names the pin only in its log. The nets
# of that cell and of its row neighbours are routed again, and the
# router starts over.
proc route_changes {drc_report log} {
    set retried {}
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route \
                -output_drc           $drc_report \
                -drc_report_iter_step 5 \
                -verbose              1} message]} {
            break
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
