# ----------------------------------------------------------------------
# level_views.tcl
# Netlist and estimated parasitics of one level
# ----------------------------------------------------------------------

# Inputs come from run.py: LEVEL_DB, LEVEL_LIBERTY, and LEVEL_NETLIST
# or LEVEL_SPEF for each file to write.

foreach name {LEVEL_DB LEVEL_LIBERTY} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "FAIL inputs: variable $name not set"
        exit 1
    }
}
foreach file [concat $env(LEVEL_LIBERTY) $env(LEVEL_DB)] {
    if {![file readable $file]} {
        puts "FAIL inputs: missing '$file'"
        exit 1
    }
}

# ======================================================================
# Design
# ======================================================================

foreach library $env(LEVEL_LIBERTY) {
    read_liberty $library
}
read_db $env(LEVEL_DB)

if {[info exists env(LEVEL_NETLIST)] && $env(LEVEL_NETLIST) ne ""} {
    write_verilog $env(LEVEL_NETLIST)
    puts "netlist written: $env(LEVEL_NETLIST)"
}

# ======================================================================
# Estimated parasitics
# ======================================================================

# Wire resistance and capacitance as the flow estimates them, with the
# clock on M5 as in the clock-tree stage.
if {[info exists env(LEVEL_SPEF)] && $env(LEVEL_SPEF) ne ""} {
    source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $env(LEVEL_SPEF)
    puts "estimated parasitics written: $env(LEVEL_SPEF)"
}
