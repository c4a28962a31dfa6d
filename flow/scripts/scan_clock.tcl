# ----------------------------------------------------------------------
# scan_clock.tcl
# Clock source and gating branch of a clock pin
# ----------------------------------------------------------------------

# Walks from a clock pin back through buffers, inverters and clock gates
# to a port. Returns the port name and the nearest clock gate, which is
# empty for a register on the free-running clock. A source that is
# neither gives "unknown".
proc scan_clock_source {iterm} {
    set gate  ""
    set net   [$iterm getNet]
    set steps 0
    while {$net ne "NULL" && [incr steps] < 64} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [list [[lindex $ports 0] getName] $gate]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} {
                set gate [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list unknown $gate]
}
