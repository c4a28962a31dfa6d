# ----------------------------------------------------------------------
# eco_ties.tcl
# Tie cells of their own for constant pins over their slew limit
# ----------------------------------------------------------------------

# Pins over their slew limit, as report_check_types names them
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
            lappend pins $name
        } elseif {[regexp {VIOLATED} $line]} {
            error "slew report line not understood: $line"
        }
    }
    return $pins
}

# Synthesis drives the constant pins of a module from one tie cell, and
# placement spreads them: at the top of run R37 one TIEHI cell drove 58
# set and reset pins of the TAP's flops over 70 um, and the 24 of them
# that lay together 60 um from it saw up to 392 ps of slew (at FF) against
# Liberty's 320 ps. The loads over their limit on each tie cell's net
# move to one new tie cell of the same master, at their centroid, so
# that the round adds one cell a net (each added cell brings its row
# neighbours' nets into the in-place route); place_changes legalizes
# it. Returns the number of cells added.
proc split_tie_nets {pins} {
    set groups {}
    foreach name $pins {
        set pin [get_pins [string map {\[ \\\[ \] \\\]} $name]]
        if {[llength $pin] != 1} {
            error "split_tie_nets: no single pin $name"
        }
        set iterm [lindex [sta::sta_to_db_pin $pin] 0]
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || ![regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        dict lappend groups [$net getName] [list $driver $iterm]
    }
    set added 0
    dict for {name loads} $groups {
        set driver [lindex $loads 0 0]
        set master [[$driver getInst] getMaster]
        set x 0
        set y 0
        foreach load $loads {
            lassign [[[lindex $load 1] getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set count [llength $loads]
        set tie [odb::dbInst_create $::block $master eco_tie_$added]
        $tie setLocation [expr {$x / $count}] [expr {$y / $count}]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $::block eco_tie_net_$added]
        [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
        foreach load $loads {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $tie_net
        }
        puts "tie net $name: $count pins over their slew limit moved to [$tie getName]"
        incr added
    }
    puts "tie cells added for pins over their slew limit: $added"
    return $added
}
