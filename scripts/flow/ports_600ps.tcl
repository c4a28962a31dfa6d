# ----------------------------------------------------------------------
# ports_600ps.tcl
# Stream ports against the chip spine's 600 ps clock
# ----------------------------------------------------------------------

# The chip's clock spine balances the engine with its host-interface
# neighbour at 600 ps from the engine's clk pin. The specification's
# port budgets count from the engine's own mean register arrival, so
# this check times the same budgets once more against a neighbour whose
# registers see the clock 600 ps after the pin at the slow corner, and
# at the fast corner 600 ps scaled by the engine's own tree. It relaxes
# nothing: the budgets stay 500 ps in and 450 ps out.

source [file join [file dirname [info script]] .. .. flow scripts load.tcl]
if {[info exists ::env(SPEF_SLOW)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
} else {
    # Clock nets get wire parasitics only once the clocks are propagated,
    # and the tree stage estimates them on M5
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

# ======================================================================
# Neighbour clock
# ======================================================================

set spine_latency 600.0
set slow_mean [mean_clock_arrival clk slow]
set fast_mean [mean_clock_arrival clk fast]
if {$slow_mean <= 0.0} {
    puts "FAIL ports_600ps: no propagated clock arrival, run it on a database with a clock tree"
    exit 1
}
set fast_latency [expr {$spine_latency * $fast_mean / $slow_mean}]
puts [format "engine mean arrival: slow %.1f ps, fast %.1f ps; neighbour: slow %.1f ps, fast %.1f ps" \
    $slow_mean $fast_mean $spine_latency $fast_latency]

# ======================================================================
# Stream port budgets
# ======================================================================

# Delays count from the ideal edge at the clk pin. Setup is read at the
# slow corner with the slow latency, hold at the fast corner with the
# fast one.
set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

set_input_delay  -clock clk -max [expr {$spine_latency + 500.0}] $stream_inputs
set_input_delay  -clock clk -min $fast_latency                   $stream_inputs
set_output_delay -clock clk -max [expr {450.0 - $spine_latency}] $stream_outputs
set_output_delay -clock clk -min [expr {-$fast_latency}]         $stream_outputs

# ======================================================================
# Report
# ======================================================================

set report $::env(REPORT_DIR)/ports_600ps.rpt
set failures 0
foreach {direction ports} [list from $stream_inputs to $stream_outputs] {
    foreach {side corner} {max slow min fast} {
        set paths [find_timing_paths -$direction $ports -path_delay $side -corner $corner -group_path_count 1]
        if {![llength $paths]} {
            puts "FAIL ports_600ps: no $side path $direction the stream ports at $corner"
            incr failures
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        puts [format "stream %s %s at %s: slack %.1f ps" $direction [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack]
        if {$slack < 0} {
            incr failures
        }
        report_checks -$direction $ports -path_delay $side -corner $corner >> $report
    }
}

if {$failures} {
    puts "ports_600ps: $failures failures"
    exit 1
}
puts "ports_600ps: clean"
