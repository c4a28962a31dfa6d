# ----------------------------------------------------------------------
# views.tcl
# Abstract and timing views of one level, one corner
# ----------------------------------------------------------------------

# One corner per session, because with several loaded every view gets
# the slow corner's clock-to-output and hides hold at the engine.
source $::env(FLOW_VARS)
set_thread_count $::env(NUM_CORES)

set corner $::env(VIEW_CORNER)
if {$corner eq "typical"} {
    # The platform lists the TT cells apart; the memories have one view
    set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
    set libs $::env([string toupper $corner]_LIB_FILES)
}
if {[info exists ::env(PARTITION_VIEWS)]} {
    lappend libs $::env(PARTITION_VIEWS)/solve_partition_$corner.lib
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# A database with a built tree gives the model its real clock latency
if {[info exists ::env(VIEW_CLOCK_TREE)] && $::env(VIEW_CLOCK_TREE)} {
    set ::clock_tree_built 1
}

# Clock ports stay undriven, so the model does not count the driver
set ::env(SDC_VIEWS) 1
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(INPUT_SPEF)]} {
    read_spef $::env(INPUT_SPEF)
} else {
    estimate_parasitics -placement
}
read_sdc $::env(SDC)

write_timing_model -library_name [$block getName]_$corner $::env(OUTPUT_LIB)

# Clock latency through the partitions
# write_timing_model picks the earliest and latest sink with a
# partition's own clock_tree_path added, but writes only the arrival at
# that partition's clock pin. The full latencies are written over them,
# without derates as in every other arc of the model.
unset_timing_derate
set stream [open $::env(OUTPUT_LIB)]
set text [read $stream]
close $stream

foreach clock [all_clocks] {
    set port [get_property $clock sources]
    if {[llength $port] != 1} continue
    sta::redirect_string_begin
    report_clock_latency -clock $clock -include_internal_latency -digits 5
    set report [sta::redirect_string_end]

    set start [string first "pin(\"[get_full_name $port]\") \{" $text]
    if {$start < 0} {
        error "no pin group for clock port [get_full_name $port] in the model"
    }
    set end [string first "\n    \}\n" $text $start]
    set group [string range $text $start $end]
    foreach block [split [string map {"\n\n" \x01} $report] \x01] {
        if {![regexp {(rise|fall) -> (rise|fall)} $block -> source sink]} continue
        if {![regexp {\n *([-0-9.]+) +([-0-9.]+) latency\n} $block -> early late]} {
            error "latency report of [get_name $clock] not understood"
        }
        set sense [expr {$source eq $sink ? "positive_unate" : "negative_unate"}]
        foreach {side value} [list min $early max $late] {
            set arc {(timing_sense : SENSE;\s*timing_type : SIDE_clock_tree_path;\s*(?:cell_rise\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}\s*)?cell_EDGE\(scalar\) \{\s*values\(")[-0-9.]+}
            set arc [string map [list SENSE $sense SIDE $side EDGE $sink] $arc]
            if {![regsub $arc $group "\\1$value" group]} {
                error "no $side clock_tree_path ($sense, $sink) on pin [get_full_name $port]"
            }
        }
    }
    set text [string replace $text $start $end $group]
}

# Input slew limit
# The model's input checks are scalars, so the level above would pass an
# edge at an input pin that the first cell behind it cannot take. Every
# input gets the cells' own Liberty limit.
if {[info exists ::env(VIEW_INPUT_SLEW)]} {
    set limits [regsub -all {(\n( +)direction : input;)} $text "\\1\n\\2max_transition : $::env(VIEW_INPUT_SLEW);" text]
    if {$limits == 0} {
        error "no input pin in the model"
    }
    puts "views: max_transition $::env(VIEW_INPUT_SLEW) on $limits input pins"
}

set stream [open $::env(OUTPUT_LIB) w]
puts -nonewline $stream $text
close $stream

if {[info exists ::env(OUTPUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}

# The bloated obstructions follow the routed shapes, so the abstract of
# the clock-tree stage differed from the finished one by a 1 um strip at
# two edges, and sign-off's macros check failed the top built on it (run
# R19). Each obstruction is widened to the whole outline, which gives the
# same abstract at every stage.
if {[info exists ::env(OUTPUT_LEF)] && [info exists ::env(VIEW_OBSTRUCT_OUTLINE)]} {
    set stream [open $::env(OUTPUT_LEF)]
    set text [read $stream]
    close $stream
    regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height
    set obstruction [string first "  OBS" $text]
    set head [string range $text 0 [expr {$obstruction - 1}]]
    set tail [string range $text $obstruction end]
    regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ ;} $tail "RECT  0 0 $width $height ;" tail
    set stream [open $::env(OUTPUT_LEF) w]
    puts -nonewline $stream "$head$tail"
    close $stream
}

# The top's abstract gives its M8 and M9 mesh as supply pins
if {[info exists ::env(VIEW_SUPPLY_LAYERS)]} {
    source [file join [file dirname [info script]] supply_pins.tcl]
}
