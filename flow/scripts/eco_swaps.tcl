# ----------------------------------------------------------------------
# eco_swaps.tcl
# Threshold-voltage swaps for hold and slew, wires kept
# ----------------------------------------------------------------------

# Swaps keep the cell's size and pins, so the routed wires stay as they
# are and no net is rerouted. Each swap is kept only if it helps and
# setup stays at or above $setup_floor.

proc vt_master {inst vt} {
    set family [vt_family [[$inst getMaster] getName]]
    return [[ord::get_db] findMaster ${family}_ASAP7_75t_$vt]
}

proc vt_of {inst} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] match vt]} {
        return ""
    }
    return $vt
}

proc try_swap {inst vt accept} {
    set master [vt_master $inst $vt]
    if {$master eq "NULL"} {
        return 0
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [$master getName]]} {
            return 0
        }
    }
    set before [[$inst getMaster] getName]
    replace_cell [get_cells [$inst getName]] [$master getName]
    if {[uplevel #0 $accept]} {
        return 1
    }
    replace_cell [get_cells [$inst getName]] $before
    return 0
}

# A cell that drives a clock net is a clock tree cell: a slower one
# would move every register on its branch
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Slower Vt on the cells of each failing hold path, from the endpoint back.
# The paths are read into names before the first swap: a swap rebuilds
# the timing graph, and the path objects found before it then point at
# freed memory (the top's round of run R36 stopped on signal 11 in
# sta::Path::vertex right after its first hold swap).
# Hold slack at an endpoint, found again by its name after each swap
proc endpoint_hold {name} {
    set escaped [string map {\[ \\\[ \] \\\]} $name]
    set object [get_pins -quiet $escaped]
    if {[llength $object] == 0} {
        set object [get_ports -quiet $escaped]
    }
    if {[llength $object] != 1} {
        error "hold_swaps: no single endpoint $name"
    }
    return [get_property $object slack_min]
}

# A swap is kept if its endpoint's hold improves, setup stays at or above
# the floor and no hold slack in the design falls below its worst
proc hold_accept {endpoint before worst setup_floor} {
    return [expr {[sta::worst_slack -max] >= $setup_floor
        && [endpoint_hold $endpoint] > $before + 0.01
        && [sta::worst_slack -min] >= $worst - 0.01}]
}

# ECO_SWAP_HOLD_MARGIN (0 by default) is the hold slack that the swaps
# aim at, so that the hold round after them finds nothing to buffer.
# Each endpoint under it is taken in turn, worst first, and the cells of
# its path are slowed a Vt step at a time from the endpoint back, until
# it reaches the margin. Judged by the design's worst hold alone, as
# before, a swap on any path but the worst was refused, and the top's
# round of run R38 stopped after 10 swaps at -4.7 ps.
proc hold_swaps {setup_floor} {
    set swaps 0
    set slower {SL L L R}
    set margin [expr {[info exists ::env(ECO_SWAP_HOLD_MARGIN)] ? $::env(ECO_SWAP_HOLD_MARGIN) : 0}]
    set path_cells {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 400 -endpoint_path_count 1] {
        # Data path only, from the launching register or the input port
        # on. The path lists its pins from the endpoint back, so they are
        # read reversed: read as listed, the data path was the launching
        # register's clock tree, whose buffers the round then swapped
        # (run R36) and which drives_clock now skips, and a path from a
        # port gave no cell at all. After the top's swap round of run R37
        # the worst misses ran from the stream input ports into the
        # ingress skid registers.
        set pins [[$path_end path] pins]
        set endpoint [get_full_name [lindex $pins 0]]
        set cells {}
        set data 0
        foreach pin [lreverse $pins] {
            if {!$data && ([get_property $pin is_register_clock] || [$pin is_top_level_port])} {
                set data 1
            }
            if {!$data} {
                continue
            }
            if {[$pin is_top_level_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {$cell ne "" && [lsearch $cells [get_full_name $cell]] < 0} {
                lappend cells [get_full_name $cell]
            }
        }
        lappend path_cells $endpoint $cells
    }
    set tried 0
    set reached 0
    foreach {endpoint cells} $path_cells {
        if {[endpoint_hold $endpoint] >= $margin} {
            incr reached
            continue
        }
        incr tried
        foreach name [lreverse $cells] {
            set inst [$::block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [drives_clock $inst]} {
                continue
            }
            while {[endpoint_hold $endpoint] < $margin} {
                set vt [vt_of $inst]
                if {$vt eq "" || $vt eq "R"} {
                    break
                }
                set target [dict get $slower $vt]
                set accept [list hold_accept $endpoint [endpoint_hold $endpoint] [sta::worst_slack -min] $setup_floor]
                if {![try_swap $inst $target $accept]} {
                    break
                }
                incr swaps
                puts "hold swap $name to $target for $endpoint, [format %.1f [endpoint_hold $endpoint]] ps there, worst [format %.1f [sta::worst_slack -min]] ps"
            }
            if {[endpoint_hold $endpoint] >= $margin} {
                incr reached
                break
            }
        }
    }
    puts "hold endpoints under [format %.1f $margin] ps: [expr {[llength $path_cells] / 2}], $tried tried, $reached at the margin after the swaps"
    return $swaps
}

# Faster Vt on the driver of each pin over its slew limit
proc slew_swaps {setup_floor} {
    set swaps 0
    set faster {R L L SL}
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line match name]} {
            continue
        }
        set iterm [$::block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach candidate [[$iterm getNet] getITerms] {
            if {![$candidate isOutputSignal]} {
                continue
            }
            set inst [$candidate getInst]
            set vt [vt_of $inst]
            if {$vt eq "" || $vt eq "SL"} {
                continue
            }
            set count [sta::max_slew_violation_count]
            set accept [list expr "\[sta::worst_slack -max\] >= $setup_floor && \[sta::worst_slack -min\] >= 0 && \[sta::max_slew_violation_count\] < $count"]
            set target [dict get $faster $vt]
            if {[try_swap $inst $target $accept]} {
                incr swaps
                puts "slew swap [$inst getName] to $target"
            } elseif {$vt eq "R" && [try_swap $inst SL $accept]} {
                incr swaps
                puts "slew swap [$inst getName] to SL"
            }
        }
    }
    return $swaps
}

# Faster Vt on the driver of each partition input pin whose slew is over
# $limit. The partition's views give each input a scalar setup check,
# made with a BUFx4 driving the pin, so a slow edge at the pin delays
# the partition's port buffer by more than any view shows. Flat timing
# of runs R22 and R24 missed setup by 5.9 ps on such a path (169 ps at
# u_part2/req_ready), where the top's own timing read +45.9 ps.
proc pin_slew_swaps {setup_floor limit} {
    set swaps 0
    set faster {R L L SL}
    set pins {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            if {$slew > $limit} {
                lappend pins [list $slew $pin [$iterm getNet]]
            }
        }
    }
    puts "partition input pins over $limit ps: [llength $pins]"
    foreach entry [lsort -real -decreasing -index 0 $pins] {
        lassign $entry slew pin net
        set ::swap_pin $pin
        set slew [get_property $pin slew_max]
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} {
                continue
            }
            set inst [$candidate getInst]
            while {[set vt [vt_of $inst]] ne "" && $vt ne "SL" && $slew > $limit} {
                set hold_floor [expr {min(0.0, [sta::worst_slack -min])}]
                set accept [list expr "\[sta::worst_slack -max\] >= $setup_floor && \[sta::worst_slack -min\] >= $hold_floor && \[get_property \$::swap_pin slew_max\] < $slew"]
                if {![try_swap $inst [dict get $faster $vt] $accept]} {
                    break
                }
                incr swaps
                set after [get_property $pin slew_max]
                puts "pin slew swap [$inst getName] to [dict get $faster $vt], [get_full_name $pin] [format %.1f $slew] -> [format %.1f $after] ps"
                set slew $after
            }
        }
    }
    return $swaps
}
