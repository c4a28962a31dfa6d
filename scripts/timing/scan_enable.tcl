# ----------------------------------------------------------------------
# scan_enable.tcl
# Setup and hold from scan_en to every SE pin
# ----------------------------------------------------------------------

# A port under case analysis starts no path and leaves no unconstrained
# endpoint behind, so check_setup cannot see a held scan_en. The SE pins
# of the scan flops and clock gates are matched against the paths that
# the timer finds from the port instead. Prints the figures and a FAIL
# line for each kind of check that misses a pin, and returns a dict of
# pins, setup, hold and failures.
proc scan_enable_timing {port {corner ""}} {
    set label $port
    set scope {}
    if {$corner ne ""} {
        set label "$port $corner"
        set scope [list -corner $corner]
    }

    set flops [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
    set gates [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
    set pins  [concat $flops $gates]
    set count [llength $pins]
    if {$count == 0 || [get_ports -quiet $port] eq ""} {
        puts "FAIL $label: no port $port or no scan flop or clock gate to time"
        return [dict create pins $count setup - hold - failures 1]
    }

    set figures [dict create pins $count failures 0]
    set misses {}
    foreach {delay check} {max setup min hold} {
        set slacks [dict create]
        foreach path [find_timing_paths -from [get_ports $port] -to $pins -path_delay $delay {*}$scope \
                          -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set slack [get_property $path slack]
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
                dict set slacks [get_full_name [get_property $path endpoint]] $slack
            }
        }

        set untimed {}
        foreach pin $pins {
            set name [get_full_name $pin]
            if {![dict exists $slacks $name]} {
                lappend untimed $name
            }
        }
        if {[llength $untimed] > 0} {
            lappend misses "FAIL $label: [llength $untimed] of $count SE pins have no $check path from $port, first [join [lrange $untimed 0 4] {, }]"
            dict incr figures failures
        }

        set worst -
        if {[dict size $slacks] > 0} {
            set worst [format %.1f [tcl::mathfunc::min {*}[dict values $slacks]]]
        }
        dict set figures $check $worst
    }

    puts [format "%s: %d SE pins (%d scan flops, %d clock gates), worst setup %s ps, worst hold %s ps" \
              $label $count [llength $flops] [llength $gates] [dict get $figures setup] [dict get $figures hold]]
    foreach line $misses {
        puts $line
    }
    return $figures
}
