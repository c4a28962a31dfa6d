# ----------------------------------------------------------------------
# port_buffers.tcl
# Port buffers and the scan enable tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] port_check.tcl]

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORT_DIR)/port_buffers.rpt
set stream [open $report w]

# ======================================================================
# Settings
# ======================================================================

set port_buffer_cell   BUFx4f_ASAP7_75t_L
set enable_root_cell   BUFx12f_ASAP7_75t_L
set enable_branch_cell BUFx12f_ASAP7_75t_L
set enable_leaf_cell   BUFx4f_ASAP7_75t_L
set enable_leaf_loads  24
set enable_branch_loads 12

# ======================================================================
# Procedures
# ======================================================================

proc pin_location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y]
}

# Location in microns of the centre of a group of pins
proc centroid {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
}

# Halves the pins along their longer extent until each group fits
proc split_pins {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    set keyed {}
    foreach pin $pins {
        lassign [pin_location $pin] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $pin]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index $axis $keyed] {lindex $entry 2}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size] \
           [split_pins [lrange $sorted $half end] $size]
}

proc load_pins {net} {
    get_pins -quiet -of_objects $net -filter "direction==input"
}

proc port_net {port} {
    get_nets [[[sta::sta_to_db_port $port] getNet] getName]
}

proc port_location {port} {
    lassign [[sta::sta_to_db_port $port] getFirstPinLocation] found x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# ======================================================================
# Scan enable tree
# ======================================================================

# scan_en reaches every scan flop and clock gate. Its loads are cut into
# local groups by location, each behind a leaf buffer at its centre, and
# the leaf inputs likewise into branch groups, until the root buffer at
# the pin drives a few branches.
set enable_net [port_net [get_ports scan_en]]

# Buffers that placement put on the net give way to the tree
set placed_buffers {}
set pending [list [sta::sta_to_db_net $enable_net]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend placed_buffers [get_cells [$inst getName]]
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
if {[llength $placed_buffers] > 0} {
    remove_buffers {*}$placed_buffers
}
puts $stream [format "scan_en placement buffers removed  %d" [llength $placed_buffers]]

set enable_loads [llength [load_pins $enable_net]]
set level 0
set group_size $enable_leaf_loads
set cell $enable_leaf_cell
while {[llength [load_pins $enable_net]] > $enable_branch_loads} {
    set groups [split_pins [load_pins $enable_net] $group_size]
    foreach group $groups {
        insert_buffer -buffer_cell $cell -load_pins $group -location [centroid $group] \
            -buffer_name scan_enable_$level -net_name scan_enable_$level
    }
    puts $stream [format "scan_en level %d  %4d buffers %s" $level [llength $groups] $cell]
    incr level
    set group_size $enable_branch_loads
    set cell $enable_branch_cell
}
insert_buffer -buffer_cell $enable_root_cell -net $enable_net -location [port_location [get_ports scan_en]] \
    -buffer_name port_buffer -net_name port_buffer
puts $stream [format "scan_en root           1 buffer  %s, %d loads in all" $enable_root_cell $enable_loads]

# ======================================================================
# Port buffers
# ======================================================================

# Every port that switches gets a buffer at its pin, clocks aside. The
# flow uses insert_buffer throughout, because buffer_ports skips inputs
# under case analysis.
set port_count 0
foreach port [unbuffered_ports] {
    if {[get_property $port direction] eq "input"} {
        insert_buffer -buffer_cell $port_buffer_cell -net [port_net $port] \
            -location [port_location $port] -buffer_name port_buffer -net_name port_buffer
    } else {
        insert_buffer -buffer_cell $port_buffer_cell -load_pins $port \
            -location [port_location $port] -buffer_name port_buffer -net_name port_buffer
    }
    incr port_count
}
puts $stream [format "port buffers    %d" $port_count]

# Later repair may resize a port buffer but neither removes it nor
# buffers the wire at the pin.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[sta::sta_to_db_port $port] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
        $net setDoNotTouch 1
    }
}

# ======================================================================
# Legalize
# ======================================================================

global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_DB)

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement

set worst 0.0
foreach pin [get_pins */SE] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts $stream [format "ports without a buffer  %d" [llength [unbuffered_ports]]]
puts $stream [format "scan enable slew max    %.1f ps" $worst]
close $stream

report_worst_slack -max >> $report
report_worst_slack -min >> $report
