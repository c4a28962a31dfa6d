# ----------------------------------------------------------------------
# floorplan_partition.tcl
# Solve partition outline, macros, pins and taps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source $::env(FLOORPLAN_SETTINGS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design solve_partition
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Outline
# ======================================================================

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Two partitions and the spine side by side, and two partitions and a
# channel stacked, make the engine's outline. The partition's width
# follows from its height: width = aspect * height + offset.
set offset [expr {($engine_aspect * $partition_channel - $spine_width) / 2.0 - 2.0 * $core_margin}]
set core_height [expr {(-$offset + sqrt($offset * $offset + 4.0 * $engine_aspect * $core_area)) / (2.0 * $engine_aspect)}]
set core_width  [expr {$core_area / $core_height}]

# The macro row with its two pin channels must fit, with a logic column
# as wide as a channel beside it. A smaller netlist keeps the 54% by
# giving up some of the aspect.
set row_width 0.0
foreach inst $macros {
    set row_width [expr {$row_width + double([[$inst getMaster] getWidth]) / $dbu}]
}
set row_width [expr {$row_width + 3 * $pin_channel}]
if {$core_width < $row_width} {
    set core_width  $row_width
    set core_height [expr {$core_area / $core_width}]
}

# Widths snap to 0.432 um, a multiple of the site and the M3 to M5
# pitches, and heights to 2.16 um, a multiple of the row and M4 pitches.
set die_width  [expr {0.432 * ceil(($core_width  + 2 * $core_margin) / 0.432)}]
set die_height [expr {2.16  * ceil(($core_height + 2 * $core_margin) / 2.16)}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site      asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" \
    $cell_area $macro_area $die_width $die_height]

# ======================================================================
# Macros
# ======================================================================

# Panel memories by name, then the index map. They stand in a row along
# the south edge. Each pair is mirrored so that their pin edges face one
# channel that opens north into the logic, and the index map turns its
# pins east toward the logic beside it.
set panel_memories {}
set index_maps     {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64  { lappend panel_memories $inst }
        fakeram7_256x32 { lappend index_maps $inst }
        default         { error "unexpected macro [$inst getName]" }
    }
}
if {[llength $panel_memories] != 4 || [llength $index_maps] != 1} {
    error "expected four panel memories and one index map"
}

# The memory pins lie on M4 tracks of their own outline (0.048 um pitch,
# 0.012 um offset), so the row starts on a multiple of the M4 pitch.
# At the core's 1.08 um they fell half a pitch off the tracks and the
# router found no path to some of them (run R07).
set core [$block getCoreArea]
set x [$core xMin]
set pitch [expr {round(0.048 * $dbu)}]
set y [expr {$pitch * int(ceil(double([$core yMin]) / $pitch))}]
foreach inst [concat $panel_memories $index_maps] orient $macro_orients {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {$orient eq "MY" && $inst ni $index_maps} {
        set x [expr {$x + round($pin_channel * $dbu)}]
    }
    puts [format "Macro %s %s at %.3f %.3f" [$inst getName] $orient \
        [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}]]
}

# ======================================================================
# Pins
# ======================================================================

# Each interface takes a band of the spine-facing edge in proportion to
# its pin count, starting at the corner nearest the engine centre.
set edge_top    [expr {$die_height - $core_margin}]
set edge_length [expr {$die_height - 2 * $core_margin}]
set total 0
foreach {name patterns} $pin_groups {
    set ports($name) [get_ports $patterns]
    incr total [llength $ports($name)]
}
set top $edge_top
foreach {name patterns} $pin_groups {
    set bottom [expr {$top - $edge_length * [llength $ports($name)] / $total}]
    set names {}
    foreach port $ports($name) {
        lappend names [get_full_name $port]
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $pin_side $bottom $top]
    set top $bottom
}
place_pins -hor_layers $pin_layer -ver_layers M5 -corner_avoidance 0 -min_distance 0.096

# ======================================================================
# Taps
# ======================================================================

# The memory pins sit at the pin edge on M4 and are reached only along
# M4 from the channel. Rows are cut back further beside the macros, so
# that no cell, and none of the hold buffers that repair puts beside the
# pins, blocks those tracks (run R07).
tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   [expr {max($macro_halo, $pin_keepout)}] \
    -halo_width_y   $macro_halo

write_db $::env(OUTPUT_DB)
