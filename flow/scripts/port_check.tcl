# ----------------------------------------------------------------------
# port_check.tcl
# Ports that meet logic without a buffer
# ----------------------------------------------------------------------

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::buffer_masters $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        dict set ::buffer_masters $master [expr {$cell ne "" && [get_property $cell is_buffer]}]
    }
    dict get $::buffer_masters $master
}
set ::buffer_masters {}

# An input is buffered when it drives one buffer alone, an output when
# a buffer drives it alone. Clock ports keep their own tree.
proc buffered {port} {
    set net [[sta::sta_to_db_port $port] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        return 1
    }
    if {[llength $iterms] > 1} {
        return 0
    }
    return [is_buffer [[lindex $iterms 0] getInst]]
}

proc unbuffered_ports {} {
    set ports {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        if {![buffered $port]} {
            lappend ports $port
        }
    }
    return $ports
}
