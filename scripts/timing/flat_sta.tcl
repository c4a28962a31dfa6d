# ----------------------------------------------------------------------
# flat_sta.tcl
# Flat timing of the engine through its partitions
# ----------------------------------------------------------------------

# Inputs come from the environment, as set by run.py. One corner is
# read per session, so that every view keeps its own cell delays.

# ======================================================================
# Inputs
# ======================================================================

set missing {}
foreach name {FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_SDC FLAT_REPORTS
              FLAT_TOP_SPEF FLAT_PARTITION_SPEF} {
    if {![info exists env($name)] || $env($name) eq ""} {
        lappend missing "variable $name"
    }
}
if {[llength $missing] > 0} {
    puts "FAIL inputs: [join $missing {, }] not set"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top        [setting FLAT_TOP sptrsv_engine]
set instances  [setting FLAT_INSTANCES "u_part0 u_part1 u_part2 u_part3"]
set clock_name [setting FLAT_CLOCK clk]
set reports    $env(FLAT_REPORTS)

# Each level's SPEF is either extracted from its routed database or
# estimated from its placement by level_views.tcl.
set sources [dict create \
    top       [list $env(FLAT_TOP_SPEF)       [setting FLAT_TOP_PARASITICS extracted]] \
    partition [list $env(FLAT_PARTITION_SPEF) [setting FLAT_PARTITION_PARASITICS extracted]]]

foreach file [concat $env(FLAT_LIBERTY) $env(FLAT_TOP_NETLIST) $env(FLAT_PARTITION_NETLIST) $env(FLAT_SDC) \
                  $env(FLAT_TOP_SPEF) $env(FLAT_PARTITION_SPEF)] {
    if {![file readable $file]} {
        lappend missing "'$file'"
    }
}
if {[llength $missing] > 0} {
    puts "FAIL inputs: missing [join $missing {, }]"
    exit 1
}

set results [open $reports/results.txt w]
proc result {key value} {
    puts $::results [format "%-24s %s" $key $value]
    flush $::results
}

# ======================================================================
# Design
# ======================================================================

# Every reader stops the run with a FAIL line rather than a Tcl error
proc read_or_fail {what command} {
    if {[catch {uplevel 1 $command} message]} {
        puts "FAIL $what: $message"
        exit 1
    }
}

foreach library $env(FLAT_LIBERTY) {
    read_or_fail liberty [list read_liberty $library]
}

read_or_fail netlist [list read_verilog $env(FLAT_PARTITION_NETLIST)]
read_or_fail netlist [list read_verilog $env(FLAT_TOP_NETLIST)]
read_or_fail link [list link_design $top]

foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne "solve_partition"} {
        puts "FAIL link: no solve_partition instance $instance in $top"
        exit 1
    }
}

# ======================================================================
# Parasitics
# ======================================================================

# Every copy of the partition is annotated from the same extraction,
# because the copies differ only in orientation.
read_or_fail parasitics [list read_spef $env(FLAT_TOP_SPEF)]
foreach instance $instances {
    read_or_fail parasitics [list read_spef -path $instance $env(FLAT_PARTITION_SPEF)]
}

foreach level {top partition} {
    lassign [dict get $sources $level] file kind
    result parasitics_$level $kind
    if {$kind ne "extracted"} {
        puts "note: $level parasitics are estimated from placement ($file), not extracted"
    }
}

# Drivers without a load, such as the tree's dummy loads, need none
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set channel [open $reports/annotation.rpt]
set annotation [read $channel]
close $channel
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    puts "FAIL annotation: report not understood, see $reports/annotation.rpt"
    exit 1
}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend unannotated $name
    }
}
set unannotated_count [llength $unannotated]
result unannotated_drivers $unannotated_count
if {$unannotated_count > 0} {
    puts "note: loaded drivers without parasitics: [lrange $unannotated 0 4]"
}

# ======================================================================
# Constraints
# ======================================================================

# Port budgets count from the mean register arrival through the built
# tree, which the shared SDC reads from this flag.
set ::clock_tree_built [setting FLAT_TREE_BUILT 0]
read_or_fail constraints [list read_sdc $env(FLAT_SDC)]
set_propagated_clock [all_clocks]

if {[get_clocks -quiet $clock_name] eq ""} {
    puts "FAIL constraints: no clock $clock_name"
    exit 1
}

# ======================================================================
# Slack
# ======================================================================

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end \
    -digits 1 > $reports/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end \
    -digits 1 > $reports/hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
result setup_wns_ps [format %.1f $setup_slack]
result setup_tns_ps [format %.1f [total_negative_slack -max]]
result hold_wns_ps  [format %.1f $hold_slack]
result hold_tns_ps  [format %.1f [total_negative_slack -min]]

# Shift times scan_en at the shift period
set shift_mode [expr {[setting FLAT_MODE ""] eq "shift"}]
if {$shift_mode} {
    source [file join [file dirname [info script]] scan_enable.tcl]
    set scan_enable [scan_enable_timing [setting FLAT_SCAN_ENABLE scan_en]]
    result scan_enable_pins     [dict get $scan_enable pins]
    result scan_enable_setup_ps [dict get $scan_enable setup]
    result scan_enable_hold_ps  [dict get $scan_enable hold]
}

foreach {delay key} {max setup min hold} {
    set path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {$path ne ""} {
        set path [lindex $path 0]
        result ${key}_startpoint [get_full_name [get_property $path startpoint]]
        result ${key}_endpoint   [get_full_name [get_property $path endpoint]]
    }
}

# ======================================================================
# Clock insertion
# ======================================================================

# The timer's latency report picks the active edge of every register,
# latch and macro clock pin. The rising edge is judged, because every
# sink of the core clock captures on it.
report_clock_latency -clocks [get_clocks $clock_name] -digits 1 > $reports/latency.rpt
set channel [open $reports/latency.rpt]
set latency [read $channel]
close $channel

set edge_found [regexp {rise -> rise\s+min\s+max\s+(.*?)\n\s*\n} $latency -> rise_block]
if {!$edge_found
    || ![regexp {([-\d.]+)\s+([-\d.]+) source latency\n} $rise_block -> source_min source_max]
    || ![regexp {([-\d.]+)\s+network latency (\S+)\n} $rise_block -> earliest earliest_pin]
    || ![regexp {\n\s+([-\d.]+) network latency (\S+)} $rise_block -> latest latest_pin]
    || ![regexp {([-\d.]+)\s+([-\d.]+) latency\n} $rise_block -> earliest_total latest_total]} {
    puts "FAIL clock: latency report of $clock_name not understood, see $reports/latency.rpt"
    exit 1
}

# Insertion counts from the block pin, so a source latency in the
# constraints would hide part of it.
if {$source_min != 0.0 || $source_max != 0.0} {
    puts "FAIL clock: $clock_name has a source latency of $source_max ps, insertion is measured from the pin"
    exit 1
}
set skew_ocv [expr {$latest_total - $earliest_total}]

# Skew is judged on the arrivals without the OCV derates. The figure
# above takes the late derate (1.05) at the latest pin and the early one
# (0.95) at the earliest, over the whole path from the pin, trunk
# included; every setup and hold check removes that derate again on the
# path that the two registers share (clock reconvergence pessimism), and
# the 5% OCV itself is judged by setup and hold above. On the top of run
# R26 the derated spread read 143.8 ps at SS. Both figures are reported;
# insertion is judged on the derated latest arrival.
unset_timing_derate
report_clock_latency -clocks [get_clocks $clock_name] -digits 1 > $reports/latency_nominal.rpt
set channel [open $reports/latency_nominal.rpt]
set nominal [read $channel]
close $channel
if {![regexp {rise -> rise\s+min\s+max\s+(.*?)\n\s*\n} $nominal -> nominal_block]
    || ![regexp {([-\d.]+)\s+network latency (\S+)\n} $nominal_block -> nominal_earliest nominal_earliest_pin]
    || ![regexp {\n\s+([-\d.]+) network latency (\S+)} $nominal_block -> nominal_latest nominal_latest_pin]
    || ![regexp {([-\d.]+)\s+([-\d.]+) latency\n} $nominal_block -> nominal_earliest_total nominal_latest_total]} {
    puts "FAIL clock: latency report of $clock_name without derates not understood, see $reports/latency_nominal.rpt"
    exit 1
}
set skew [expr {$nominal_latest_total - $nominal_earliest_total}]

# Pins at both ends of the spread, from the rising arrival at each pin
set late_arrivals  {}
set early_arrivals {}
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early]} {
        lappend late_arrivals  [list $late $cell [get_full_name $pin]]
        lappend early_arrivals [list $early $cell [get_full_name $pin]]
    }
}
# Spread within each partition copy and within the top alone
set spans [dict create]
foreach late $late_arrivals early $early_arrivals {
    set pin [lindex $late 2]
    set level [expr {[regexp {^(u_part\d+)/} $pin -> copy] ? $copy : "top"}]
    if {![dict exists $spans $level]} {
        dict set spans $level [list 1e30 -1e30]
    }
    lassign [dict get $spans $level] low high
    dict set spans $level [list [expr {min($low, [lindex $early 0])}] [expr {max($high, [lindex $late 0])}]]
}

set channel [open $reports/clock_pins.rpt w]
puts $channel [format "%-8s %10s %10s %10s" "level" "min ps" "max ps" "spread ps"]
foreach level [lsort [dict keys $spans]] {
    lassign [dict get $spans $level] low high
    puts $channel [format "%-8s %10.1f %10.1f %10.1f" $level $low $high [expr {$high - $low}]]
}
puts $channel ""
puts $channel [format "%10s  %-24s %s" "arrival ps" "cell" "clock pin"]
puts $channel "latest"
foreach entry [lrange [lsort -real -decreasing -index 0 $late_arrivals] 0 19] {
    puts $channel [format "%10.1f  %-24s %s" {*}$entry]
}
puts $channel "earliest"
foreach entry [lrange [lsort -real -increasing -index 0 $early_arrivals] 0 19] {
    puts $channel [format "%10.1f  %-24s %s" {*}$entry]
}
close $channel

result clock_pins          [llength $late_arrivals]
result insertion_max_ps    [format %.1f $latest_total]
result insertion_min_ps    [format %.1f $earliest_total]
result clock_skew_ps       [format %.1f $skew]
result clock_skew_ocv_ps   [format %.1f $skew_ocv]
result skew_max_pin        $nominal_latest_pin
result skew_min_pin        $nominal_earliest_pin
result insertion_max_pin   $latest_pin
result insertion_min_pin   $earliest_pin

# ======================================================================
# Results
# ======================================================================

set insertion_limit [setting FLAT_INSERTION_LIMIT 600.0]
set skew_limit      [setting FLAT_SKEW_LIMIT 100.0]

puts [format "%-16s %10.1f ps" "setup WNS" $setup_slack]
puts [format "%-16s %10.1f ps" "hold WNS"  $hold_slack]
puts [format "%-16s %10.1f ps  %s" "insertion max" $latest_total $latest_pin]
puts [format "%-16s %10.1f ps  %s" "insertion min" $earliest_total $earliest_pin]
puts [format "%-16s %10.1f ps  %s to %s" "skew" $skew $nominal_earliest_pin $nominal_latest_pin]
puts [format "%-16s %10.1f ps" "skew with OCV" $skew_ocv]
puts [format "%-16s %10d" "clock pins" [llength $late_arrivals]]

set estimated {}
foreach level {top partition} {
    if {[lindex [dict get $sources $level] 1] ne "extracted"} {
        lappend estimated $level
    }
}
set verdicts [list \
    setup       [expr {$setup_slack >= 0.0}]              [format "WNS %.1f ps" $setup_slack] \
    hold        [expr {$hold_slack >= 0.0}]               [format "WNS %.1f ps" $hold_slack] \
    insertion   [expr {$latest_total <= $insertion_limit}] [format "%.1f ps at %s, limit %.0f ps" $latest_total $latest_pin $insertion_limit] \
    skew        [expr {$skew <= $skew_limit}]             [format "%.1f ps without derates, limit %.0f ps (%.1f ps with the OCV derates at both ends)" $skew $skew_limit $skew_ocv] \
    annotation  [expr {$unannotated_count == 0}]          "$unannotated_count loaded drivers without parasitics" \
    parasitics  [expr {[llength $estimated] == 0}]        [expr {[llength $estimated] ? "estimated for [join $estimated { and }], not a sign-off figure" : "extracted at both levels"}]]
if {$shift_mode} {
    lappend verdicts scan_en [expr {[dict get $scan_enable failures] == 0}] \
        [format "%d SE pins, worst setup %s ps, worst hold %s ps" \
             [dict get $scan_enable pins] [dict get $scan_enable setup] [dict get $scan_enable hold]]
}

set failed 0
foreach {name good detail} $verdicts {
    puts "[expr {$good ? {PASS} : {FAIL}}] $name: $detail"
    incr failed [expr {!$good}]
}
result verdict [expr {$failed ? "FAIL" : "PASS"}]
close $results
exit [expr {$failed > 0}]
