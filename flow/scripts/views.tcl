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
