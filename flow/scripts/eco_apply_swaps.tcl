# ----------------------------------------------------------------------
# eco_apply_swaps.tcl
# Threshold-voltage swaps applied to the routed database
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set block  [ord::get_db_block]
set report $::env(REPORT_DIR)/eco_setup.rpt

# The L, R and SL views of a cell share size and pins, so every wire
# stays; a net that loses its wire stops the stage
set stream [open $::env(ECO_SWAPS)]
set swaps [split [string trim [read $stream]] \n]
close $stream
foreach line $swaps {
    if {$line eq ""} {
        continue
    }
    lassign $line name master
    set inst [$block findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            lappend nets $net
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            error "net [$net getName] lost its wire when $name became $master"
        }
    }
}
puts "swaps applied with their wires kept: [llength $swaps]"
write_db $::env(OUTPUT_DB)

# Extraction and timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(OUTPUT_SPEF)
}
set_propagated_clock [all_clocks]
set stream [open $report a]
puts $stream "---------------------------------------------------------------- [llength $swaps] swaps applied, extracted"
puts $stream "setup slack   [format %.1f [sta::worst_slack -max]] ps"
puts $stream "hold slack    [format %.1f [sta::worst_slack -min]] ps"
puts $stream "max slew violations [sta::max_slew_violation_count]"
close $stream
report_tns >> $report
report_checks -path_delay max -corner slow >> $report
report_checks -path_delay min -corner fast >> $report
close [open $::env(REPORT_DIR)/eco_setup_rerouted.txt w]
