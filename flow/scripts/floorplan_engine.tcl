# ----------------------------------------------------------------------
# floorplan_engine.tcl
# Engine outline, partitions, banks, pins and taps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source $::env(FLOORPLAN_SETTINGS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_lef $::env(PARTITION_VIEWS)/solve_partition.lef
read_verilog $::env(NETLIST)
link_design sptrsv_engine
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ======================================================================
# Outline
# ======================================================================

set partitions {}
set banks      {}
set tables     {}
set cell_area  0.0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    switch -glob [$master getName] {
        solve_partition  { lappend partitions $inst }
        fakeram7_2048x39 { lappend banks $inst }
        fakeram_256x64   { lappend tables $inst }
        default {
            set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
}
if {[llength $partitions] != 4 || [llength $banks] != 4 || [llength $tables] != 1} {
    error "expected four partitions, four banks and one descriptor table"
}

set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set table_master [[lindex $tables 0] getMaster]
set table_area [expr {[microns [$table_master getWidth]] * [microns [$table_master getHeight]]}]

# The spine takes the full height between the partition columns. It is
# as wide as the top's cells need at the spine utilization, and never
# narrower than the four banks with three logic columns beside them.
set core_height [expr {2 * $partition_height + $partition_channel}]
set spine_width [expr {($cell_area / $spine_utilization + 4 * $bank_width * $bank_height + $table_area) / $core_height}]
set spine_width [expr {max($spine_width, $spine_width_min)}]
set spine_width [expr {0.432 * ceil($spine_width / 0.432)}]
set core_width  [expr {2 * $partition_width + $spine_width}]

# The die height is rounded up to whole 2.16 um steps. The rounding goes
# into the north margin, so that the channel keeps its planned width.
set die_width  [expr {$core_width  + 2 * $core_margin}]
set die_height [expr {2.16 * ceil(($core_height + 2 * $core_margin) / 2.16)}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$core_margin + $core_height}]] \
    -site      asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set spine_left  [expr {$core_left + $partition_width}]
set spine_right [expr {$spine_left + $spine_width}]

puts [format "Floorplan: top cells %.1f um2, spine %.3f um, die %.3f x %.3f um (%.2f:1)" \
    $cell_area $spine_width $die_width $die_height [expr {$die_width / $die_height}]]

# ======================================================================
# Partitions
# ======================================================================

# Macro pins lie on M4 tracks of their own outline (0.048 um pitch,
# 0.012 um offset), so each macro's origin is moved, inward, to where
# those pins land on the engine's M4 tracks. Off them, the router finds
# no access point for some pins (run R08).
proc on_m4_tracks {y height flipped inward} {
    set pitch 0.048
    set shift [expr {$flipped ? 0.024 - $height : 0.0}]
    set steps [expr {($y - $shift) / $pitch}]
    set steps [expr {$inward eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * $pitch + $shift}]
}

# Each copy sits in its corner, turned so that its pin edge faces the
# spine and its test and clock corner faces the engine centre.
foreach inst $partitions {
    if {![regexp {u_part(\d+)} [$inst getName] -> index] && ![regexp {(\d+)} [$inst getName] -> index]} {
        error "cannot tell the copy of [$inst getName]"
    }
    lassign [dict get $partition_places $index] vertical horizontal orient
    set x [expr {$horizontal eq "west" ? $core_left : $core_right - $partition_width}]
    set y [expr {$vertical eq "south" ? $core_bottom : $core_top - $partition_height}]
    set y [on_m4_tracks $y $partition_height [expr {$orient in {MX R180}}] \
        [expr {$vertical eq "south" ? "up" : "down"}]]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Partition %s %s at %.3f %.3f" [$inst getName] $orient $x $y]
}

# ======================================================================
# Banks and descriptor table
# ======================================================================

# The banks stand upright in the spine's north part, back to back in
# pairs, with the west, centre and east logic columns facing their pins.
set column [expr {($spine_width - 4 * $bank_width) / 3.0}]
set x [expr {$spine_left + $column}]
set y [on_m4_tracks [expr {$core_top - $bank_height}] $bank_height 0 down]
foreach inst $banks orient $bank_orients {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Bank %s %s at %.3f %.3f" [$inst getName] $orient $x $y]
    set x [expr {$x + $bank_width}]
    if {$orient eq "MY"} {
        set x [expr {$x + $column}]
    }
}

# The descriptor table sits between the ingress and egress logic, lifted
# off the south edge so that the clock and reset pins below stay open.
set inst [lindex $tables 0]
set x [expr {($spine_left + $spine_right - [microns [$table_master getWidth]]) / 2.0}]
set x [expr {0.054 * round($x / 0.054)}]
set y [on_m4_tracks [expr {$core_bottom + $table_lift}] 0 0 up]
$inst setOrient $table_orient
$inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
$inst setPlacementStatus FIRM
puts [format "Table %s %s at %.3f %.3f" [$inst getName] $table_orient $x $y]

# ======================================================================
# Pins
# ======================================================================

# Streams under the spine's two halves, clock and reset between them,
# and the test pins at the mouth of the west channel.
set spine_centre [expr {($spine_left + $spine_right) / 2.0}]
set channel_bottom [expr {$core_bottom + $partition_height}]
set regions [dict create \
    {south west}   [format "bottom:%.3f-%.3f" $spine_left [expr {$spine_centre - 4.0}]] \
    {south centre} [format "bottom:%.3f-%.3f" [expr {$spine_centre - 4.0}] [expr {$spine_centre + 4.0}]] \
    {south east}   [format "bottom:%.3f-%.3f" [expr {$spine_centre + 4.0}] $spine_right] \
    {west channel} [format "left:%.3f-%.3f" $channel_bottom [expr {$channel_bottom + $partition_channel}]]]
foreach {name group} $pin_groups {
    lassign $group vertical horizontal patterns
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    set_io_pin_constraint -pin_names $names -region [dict get $regions [list $vertical $horizontal]]
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0 -min_distance 0.096

# ======================================================================
# Taps
# ======================================================================

tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

write_db $::env(OUTPUT_DB)
