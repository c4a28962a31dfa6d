# ----------------------------------------------------------------------
# eco_drc.tcl
# Routing violations of the routed database, rerouted in place
# ----------------------------------------------------------------------

# The router's check runs over the whole die in tiles of 20 um. The
# signal nets of each violation between two nets are routed again, with
# every other wire held, and the nets of any such violation that this
# leaves in their tiles are routed again alone, for at most four
# attempts (route_changes in eco_procs.tcl). The corner spacing
# violations that the setup rounds left in run R20 (8 on M3 and 3 on
# M2 in the sign-off routing check, found again by the sign-off deck as
# M2.S.6 and M3.S.6) are the reason for this stage.
#
# What the stage does not decide, and the report says:
# - markers that name one net only are counted and left as they are
#   (see marker_nets in eco_procs.tcl);
# - violations that the last attempt leaves are listed, not repaired:
#   in the unfinished run of this stage with ten attempts, the router's
#   check kept one M3 corner spacing marker between two nets through
#   every attempt, where neither sign-off check had found one. The
#   sign-off deck and routing check judge the result.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report $::env(REPORT_DIR)/eco_drc.rpt
if {![info exists ::env(ECO_ATTEMPTS)]} {
    set ::env(ECO_ATTEMPTS) 4
}

proc write_markers {stream title markers} {
    set paired 0
    foreach marker $markers {
        if {[llength [lsort -unique [lindex $marker 2]]] >= 2} {
            incr paired
        }
    }
    puts $stream "$title: [llength $markers] violations, $paired of them between two nets"
    foreach marker $markers {
        lassign $marker type layer sources
        puts $stream "  $type on $layer: [join $sources { and }]"
    }
}

set markers [router_markers [die_tiles [expr {20 * $micron}]] $::env(REPORT_DIR)/eco_drc_before.rpt]
set stream [open $report w]
write_markers $stream "router check of the routed database" $markers
close $stream

# Every net named by a violation
set all {}
foreach marker $markers {
    foreach name [lindex $marker 2] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set all $name $net
        }
    }
}
index_rows
set ::rerouted [marker_nets $markers $all]

if {[dict size $::rerouted] == 0} {
    puts "no violation between two signal nets: the routed database passes through"
} else {
    puts "rerouted nets: [dict size $::rerouted]"
    destroy_wires
    route_changes $::env(REPORT_DIR)/eco_drc_route.rpt $::env(ECO_LOG) 0
    set stream [open $report a]
    puts $stream "rerouted nets: [dict size $::rerouted]"
    if {[dict size $::left] == 0} {
        puts $stream "router check of the rerouted nets' tiles after the last attempt: no violation between two nets"
    } else {
        puts $stream "router check of the rerouted nets' tiles after the last attempt: violations left on\
            [dict size $::left] nets, not repaired: [join [dict keys $::left]]"
    }
    close $stream
}

write_rerouted $::env(REPORT_DIR)/eco_drc_rerouted.txt
write_db $::env(OUTPUT_DB)
