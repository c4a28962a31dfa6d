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
    regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] match vt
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

# Slower Vt on the cells of each failing hold path, from the endpoint back
proc hold_swaps {setup_floor} {
    set swaps 0
    set slower {SL L L R}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
        set endpoint [get_full_name [$path_end pin]]
        # Data path only, from the launching register on: a slower clock
        # buffer would move every register on its branch
        set cells {}
        set data 0
        foreach pin [[$path_end path] pins] {
            if {!$data && [get_property $pin is_register_clock]} {
                set data 1
            }
            if {!$data} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {$cell ne "" && [lsearch $cells [get_full_name $cell]] < 0} {
                lappend cells [get_full_name $cell]
            }
        }
        foreach name [lreverse $cells] {
            set inst [$::block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            set vt [vt_of $inst]
            if {$vt eq "" || $vt eq "R"} {
                continue
            }
            set target [dict get $slower $vt]
            set hold_before [sta::worst_slack -min]
            set accept [list expr "\[sta::worst_slack -max\] >= $setup_floor && \[sta::worst_slack -min\] > $hold_before"]
            if {[try_swap $inst $target $accept]} {
                incr swaps
                puts "hold swap $name to $target, hold [format %.1f [sta::worst_slack -min]] ps"
            }
            if {[sta::worst_slack -min] >= 0} {
                break
            }
        }
    }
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
