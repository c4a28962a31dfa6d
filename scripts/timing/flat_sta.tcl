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
foreach name {FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_SDC FLAT_REPORTS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        lappend missing "variable $name"
    }
}
if {[llength $missing] > 0} {
    puts "FAIL inputs: [join $missing {, }] not set"
    exit 1
}

set top        [expr {[info exists env(FLAT_TOP)] ? $env(FLAT_TOP) : "sptrsv_engine"}]
set instances  [expr {[info exists env(FLAT_INSTANCES)] ? $env(FLAT_INSTANCES) : "u_part0 u_part1 u_part2 u_part3"}]
set clock_name [expr {[info exists env(FLAT_CLOCK)] ? $env(FLAT_CLOCK) : "clk"}]
set top_spef   [expr {[info exists env(FLAT_TOP_SPEF)] ? $env(FLAT_TOP_SPEF) : ""}]
set part_spef  [expr {[info exists env(FLAT_PARTITION_SPEF)] ? $env(FLAT_PARTITION_SPEF) : ""}]
set parasitics [expr {$top_spef ne "none"}]

set files [concat $env(FLAT_LIBERTY) $env(FLAT_TOP_NETLIST) $env(FLAT_PARTITION_NETLIST) $env(FLAT_SDC)]
if {$parasitics} {
    lappend files $top_spef $part_spef
}
foreach file $files {
    if {$file eq "" || ![file readable $file]} {
        lappend missing "'$file'"
    }
}
if {[llength $missing] > 0} {
    puts "FAIL inputs: missing [join $missing {, }]"
    exit 1
}

# ======================================================================
# Design
# ======================================================================

foreach library $env(FLAT_LIBERTY) {
    read_liberty $library
}

read_verilog $env(FLAT_PARTITION_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
if {[catch {link_design $top} message]} {
    puts "FAIL link: $message"
    exit 1
}

foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} {
        puts "FAIL link: no instance $instance in $top"
        exit 1
    }
}

# ======================================================================
# Parasitics
# ======================================================================

# Every copy of the partition is annotated from the same extraction,
# because the copies differ only in orientation.
if {$parasitics} {
    read_spef $top_spef
    foreach instance $instances {
        read_spef -path $instance $part_spef
    }
    report_parasitic_annotation > $env(FLAT_REPORTS)/annotation.rpt
} else {
    puts "note: no parasitics read, wire delays are zero"
}

# ======================================================================
# Constraints
# ======================================================================

read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

if {[get_clocks -quiet $clock_name] eq ""} {
    puts "FAIL constraints: no clock $clock_name"
    exit 1
}

# ======================================================================
# Slack
# ======================================================================

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $env(FLAT_REPORTS)/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $env(FLAT_REPORTS)/hold.rpt
report_clock_skew -setup -digits 1 > $env(FLAT_REPORTS)/skew.rpt
report_clock_skew -hold -digits 1 >> $env(FLAT_REPORTS)/skew.rpt
report_clock_latency -digits 1 > $env(FLAT_REPORTS)/latency.rpt

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
set setup_tns   [total_negative_slack -max]
set hold_tns    [total_negative_slack -min]

# ======================================================================
# Clock insertion
# ======================================================================

# Arrival at every register clock pin of the core clock, partitions and
# macros included. Skew is taken as the spread of those arrivals, which
# is what the chip's clock spine sees.
set latest   -1e30
set earliest 1e30
set latest_pin   ""
set earliest_pin ""
set pin_count 0
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set late  [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
        set earliest $early
        set earliest_pin [get_full_name $pin]
    }
    incr pin_count
}
if {$pin_count == 0} {
    puts "FAIL clock: no register clock pins on $clock_name"
    exit 1
}
set skew [expr {$latest - $earliest}]

# ======================================================================
# Results
# ======================================================================

set insertion_limit 600.0
set skew_limit      100.0

puts [format "%-22s %10.1f ps" "setup WNS"         $setup_slack]
puts [format "%-22s %10.1f ps" "setup TNS"         $setup_tns]
puts [format "%-22s %10.1f ps" "hold WNS"          $hold_slack]
puts [format "%-22s %10.1f ps" "hold TNS"          $hold_tns]
puts [format "%-22s %10.1f ps  %s" "insertion max"  $latest $latest_pin]
puts [format "%-22s %10.1f ps  %s" "insertion min"  $earliest $earliest_pin]
puts [format "%-22s %10.1f ps" "skew"              $skew]
puts [format "%-22s %10d"      "clock pins"        $pin_count]

set results [list \
    setup     [expr {$setup_slack >= 0.0}]          [format "WNS %.1f ps" $setup_slack] \
    hold      [expr {$hold_slack >= 0.0}]           [format "WNS %.1f ps" $hold_slack] \
    insertion [expr {$latest <= $insertion_limit}]  [format "%.1f ps, limit %.0f ps" $latest $insertion_limit] \
    skew      [expr {$skew <= $skew_limit}]         [format "%.1f ps, limit %.0f ps" $skew $skew_limit]]

set failed 0
foreach {name good detail} $results {
    if {$good} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}
exit [expr {$failed > 0}]
