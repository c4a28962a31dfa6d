# ----------------------------------------------------------------------
# scan_swap.tcl
# Replaces core clock flops by scan flops
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_clock.tcl]

set start_time [clock seconds]
set block      [ord::get_db_block]
set database   [ord::get_db]
set level      $::env(SCAN_LEVEL)
set scan_clock [expr {[info exists ::env(SCAN_CLOCK)] ? $::env(SCAN_CLOCK) : "clk"}]

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    error "scan_en has no net"
}

# ======================================================================
# Swap
# ======================================================================

# DFFHQN and SDFH share CLK, D and QN, so the functional connections
# carry over. swapMaster refuses a master with more pins (SE and SI), so
# each flop is rebuilt in place under its own name.
set swapped {}
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
        continue
    }
    set root [lindex [scan_clock_source [$inst findITerm CLK]] 0]
    if {$root ne $scan_clock} {
        lappend kept [list [$inst getName] $master_name $root]
        continue
    }
    set scan_master [$database findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set name        [$inst getName]
    set location    [$inst getLocation]
    set orientation [$inst getOrient]
    set status      [$inst getPlacementStatus]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net

    # SI is looped back to QN until the chains are stitched after
    # placement. A provisional chain would pull the placement.
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    lappend swapped [list $name $master_name [$scan_master getName]]
}

global_connect

# ======================================================================
# Report
# ======================================================================

set counts {}
foreach entry $swapped {
    dict incr counts "[lindex $entry 1] -> [lindex $entry 2]"
}
set kept_counts {}
foreach entry $kept {
    dict incr kept_counts "[lindex $entry 1] on [lindex $entry 2]"
}
set other_counts {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(ICG|DFFASR|DLL|DHL)} $master_name]} {
        dict incr other_counts $master_name
    }
}

set report [file join $::env(REPORT_DIR) scan_swap.rpt]
set stream [open $report w]
puts $stream [format "%-24s %s" level $level]
puts $stream [format "%-24s %s" scan_clock $scan_clock]
puts $stream [format "%-24s %d" scan_flops [llength $swapped]]
puts $stream [format "%-24s %d" kept_flops [llength $kept]]
puts $stream [format "%-24s %d s" run_time [expr {[clock seconds] - $start_time}]]
puts $stream ""
puts $stream "# swapped"
dict for {key count} $counts {
    puts $stream [format "%-48s %6d" $key $count]
}
puts $stream "# not scanned, by clock source"
dict for {key count} $kept_counts {
    puts $stream [format "%-48s %6d" $key $count]
}
puts $stream "# left as they are"
dict for {key count} $other_counts {
    puts $stream [format "%-48s %6d" $key $count]
}
close $stream
puts "scan_swap: $level, [llength $swapped] flops swapped, [llength $kept] kept, report $report"

write_db $::env(OUTPUT_DB)
