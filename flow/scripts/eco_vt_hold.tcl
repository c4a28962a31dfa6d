# ----------------------------------------------------------------------
# eco_vt_hold.tcl
# Hold round by threshold-voltage swaps on the routed, extracted database
# ----------------------------------------------------------------------

# On the top of run R38 the misses that sign-off found after the hold
# round (-0.57 and -0.20 ps at FF) were scan paths from one queue
# register's QN to the next one's SI through two RVT hold buffers. This
# stage's session read them as sign-off did, to 0.01 ps. An RVT
# launching register in place of the LVT one gave +8.8 ps there and took
# 36 ps of setup from a path with 857 ps, with no wire changed. The swap
# round (eco_swaps.tcl) never tried it, since DONT_USE_CELLS names SDF*
# and try_swap refuses those.
#
# Each endpoint under ECO_HOLD_SWAP_MARGIN is taken in turn, worst
# first; the cells of its data path, launching register first, are
# slowed a Vt step at a time until it reaches the margin. The capturing
# register is left as it is. A swap is kept only if its endpoint
# improves, setup stays at or above its worst before the round, the
# design's worst hold does not fall, and no other endpoint of the
# round's list falls by more than 0.1 ps under where it was or under the
# margin: an RVT register's clock pin moved the other registers of its
# clock leaf by up to 0.016 ps. A Vt swap adds no cell, so
# DONT_USE_CELLS, which keeps synthesis and repair from adding scan
# registers, is not applied to it. No cell moves and no wire changes.

# Port budgets follow the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] eco_swaps.tcl]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(INPUT_SPEF)
}
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set report $::env(REPORT_DIR)/eco_vt_hold.rpt
set margin $::env(ECO_HOLD_SWAP_MARGIN)

proc report_slack {title} {
    set stream [open $::report a]
    puts $stream "---------------------------------------------------------------- $title"
    puts $stream "setup slack   [format %.2f [sta::worst_slack -max]] ps"
    puts $stream "hold slack    [format %.2f [sta::worst_slack -min]] ps"
    puts $stream "max slew violations [sta::max_slew_violation_count]"
    close $stream
    report_tns >> $::report
    report_checks -path_delay min -corner fast -group_path_count 5 >> $::report
}

proc vt_step {inst vt accept} {
    set master [vt_master $inst $vt]
    if {$master eq "NULL"} {
        return 0
    }
    set before [[$inst getMaster] getName]
    replace_cell [get_cells [$inst getName]] [$master getName]
    if {[uplevel #0 $accept]} {
        return 1
    }
    replace_cell [get_cells [$inst getName]] $before
    return 0
}

proc routed_hold_accept {endpoint before watched worst setup_floor margin} {
    if {[sta::worst_slack -max] < $setup_floor
            || [sta::worst_slack -min] < $worst - 0.01
            || [endpoint_hold $endpoint] <= $before + 0.01} {
        return 0
    }
    dict for {name slack} $watched {
        if {$name ne $endpoint && [endpoint_hold $name] < min($slack, $margin) - 0.1} {
            return 0
        }
    }
    return 1
}

proc routed_hold_swaps {margin} {
    set setup_floor [sta::worst_slack -max]
    set slower {SL L L R}
    set path_cells {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                          -group_path_count 1000 -endpoint_path_count 1] {
        set pins [[$path_end path] pins]
        set endpoint [get_full_name [lindex $pins 0]]
        set capture [get_full_name [get_cells -of_objects [lindex $pins 0]]]
        # The data path starts at the launching register's clock pin,
        # or, where no register launches, at the input port. The clock
        # port that heads a register's path is not a start: read so, the
        # launching clock tree came first.
        set launch 0
        foreach pin $pins {
            if {[get_property $pin is_register_clock]} {
                set launch 1
            }
        }
        set cells {}
        set data [expr {!$launch}]
        foreach pin [lreverse $pins] {
            if {!$data && [get_property $pin is_register_clock]} {
                set data 1
            }
            if {!$data || [$pin is_top_level_port]} {
                continue
            }
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {$cell ne $capture && [lsearch -exact $cells $cell] < 0} {
                lappend cells $cell
            }
        }
        lappend path_cells $endpoint $cells
    }
    set watched {}
    foreach {endpoint cells} $path_cells {
        dict set watched $endpoint [endpoint_hold $endpoint]
    }
    set swaps 0
    set reached 0
    foreach {endpoint cells} $path_cells {
        foreach name $cells {
            if {[endpoint_hold $endpoint] >= $margin} {
                break
            }
            # The database holds the names with their brackets escaped
            set inst [sta::sta_to_db_inst [get_cells [string map {\[ \\[ \] \\]} $name]]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [drives_clock $inst]} {
                continue
            }
            while {[endpoint_hold $endpoint] < $margin} {
                set vt [vt_of $inst]
                if {$vt eq "" || $vt eq "R"} {
                    break
                }
                set target [dict get $slower $vt]
                set before [endpoint_hold $endpoint]
                set accept [list routed_hold_accept $endpoint $before $watched \
                                [sta::worst_slack -min] $setup_floor $margin]
                if {![vt_step $inst $target $accept]} {
                    break
                }
                incr swaps
                dict set watched $endpoint [endpoint_hold $endpoint]
                puts "routed hold swap $name to $target for $endpoint: [format %.2f $before] to [format %.2f [endpoint_hold $endpoint]] ps"
            }
        }
        if {[endpoint_hold $endpoint] >= $margin} {
            incr reached
        } else {
            puts "routed hold swaps: $endpoint left at [format %.2f [endpoint_hold $endpoint]] ps"
        }
    }
    puts "routed hold swaps: [expr {[llength $path_cells] / 2}] endpoints under [format %.1f $margin] ps, $reached at the margin after $swaps swaps"
    return $swaps
}

close [open $report w]
report_slack "hold round's database, extracted"

set swaps [routed_hold_swaps $margin]
set stream [open $report a]
puts $stream "threshold-voltage swaps: $swaps"
close $stream
report_slack "after the threshold-voltage swaps"

write_db $::env(OUTPUT_DB)
