# ----------------------------------------------------------------------
# ci_check.tcl
# Placed level against its constraints, macros and supplies
# ----------------------------------------------------------------------

set ::env(SDC) $::env(SDC_MODE_FILE)
source [file join [file dirname [info script]] .. .. flow scripts load.tcl]

set block    [ord::get_db_block]
set failures 0
set mode     [file rootname [file tail $::env(SDC_MODE_FILE)]]

# ======================================================================
# Constraints
# ======================================================================

set report [file join $::env(REPORT_DIR) ci_setup_$mode.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set stream [open $report]
set findings [string trim [read $stream]]
close $stream
if {$findings ne ""} {
    puts "FAIL $mode: check_setup reports\n$findings"
    incr failures
}

# Shift times scan_en at the shift period
if {$mode eq "shift"} {
    source [file join [file dirname [info script]] .. timing scan_enable.tcl]
    foreach corner {slow fast} {
        incr failures [dict get [scan_enable_timing scan_en $corner] failures]
    }
}

# ======================================================================
# Macros
# ======================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL macro [$inst getName] is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro [$inst getName] leaves the core"
        incr failures
    }
    foreach other $macros {
        set edge [$other getBBox]
        if {$other ne $inst
            && [$box xMin] < [$edge xMax] && [$edge xMin] < [$box xMax]
            && [$box yMin] < [$edge yMax] && [$edge yMin] < [$box yMax]} {
            puts "FAIL macros [$inst getName] and [$other getName] overlap"
            incr failures
        }
    }
}

# ======================================================================
# Supplies
# ======================================================================

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    puts "FAIL $unconnected supply pins are on no net"
    incr failures
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL $net: $message"
        incr failures
    }
}

if {$failures} {
    puts "ci_check $mode: $failures failures"
    exit 1
}
puts "ci_check $mode: clean"
