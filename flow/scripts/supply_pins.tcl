# ----------------------------------------------------------------------
# supply_pins.tcl
# Supply mesh of an abstract given as pins
# ----------------------------------------------------------------------

# The top's M8 and M9 carry its supply mesh and nothing else. The
# abstract gives their shapes as the supply pins, where the chip's bumps
# land, instead of blocking both layers whole.
set block [ord::get_db_block]
set supply_layers $::env(VIEW_SUPPLY_LAYERS)
set units [[$block getDb] getDbuPerMicron]

set shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $supply_layers} {
                continue
            }
            set rect [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {double([$wire xMin]) / $units}] [expr {double([$wire yMin]) / $units}] \
                [expr {double([$wire xMax]) / $units}] [expr {double([$wire yMax]) / $units}]]
            dict lappend shapes [$net getName] $layer $rect
        }
    }
}

# The port of each supply net is replaced by those shapes, and the
# blanket obstructions on the supply layers are dropped.
set stream [open $::env(OUTPUT_LEF)]
set lines [split [read $stream] "\n"]
close $stream

set output {}
set pin ""
set written {}
set state copy
foreach line $lines {
    set words [string trim $line]

    # Inside a supply port
    if {$state in {port extra}} {
        if {$words eq "END"} {
            if {$state eq "port"} {
                lappend output $line
            }
            set state copy
        }
        continue
    }

    # Inside the obstructions
    if {$state eq "obs"} {
        if {$words eq "END"} {
            set state copy
        } elseif {[regexp {^LAYER (\S+) ;$} $words -> layer]} {
            set dropped [expr {$layer in $supply_layers}]
        }
        if {$state eq "obs" && $dropped} {
            continue
        }
        lappend output $line
        continue
    }

    regexp {^PIN (\S+)$} $words -> pin
    if {$words eq "OBS"} {
        set state obs
        set dropped 0
    } elseif {$words eq "PORT" && [dict exists $shapes $pin]} {
        if {$pin in $written} {
            set state extra
            continue
        }
        lappend output $line
        foreach layer $supply_layers {
            set rects {}
            foreach {shape_layer rect} [dict get $shapes $pin] {
                if {$shape_layer eq $layer} {
                    lappend rects $rect
                }
            }
            if {[llength $rects]} {
                lappend output "      LAYER $layer ;" {*}[lsort -unique $rects]
            }
        }
        lappend written $pin
        set state port
        continue
    }
    lappend output $line
}

set stream [open $::env(OUTPUT_LEF) w]
puts -nonewline $stream [join $output "\n"]
close $stream
