# ----------------------------------------------------------------------
# ir_drop.tcl
# Static drop of one level, vectorless estimate
# ----------------------------------------------------------------------

# Inputs come from ir_sum.py: IR_DB, IR_LIBERTY, IR_SDC, IR_REPORTS,
# IR_SOURCE_TYPE, and optionally IR_SPEF, IR_MACRO_POWER and
# IR_INSTANCE_POWER (pairs of master or instance and milliwatts).

foreach name {IR_DB IR_LIBERTY IR_SDC IR_REPORTS IR_SOURCE_TYPE} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "FAIL inputs: variable $name not set"
        exit 1
    }
}
set files [concat $env(IR_LIBERTY) $env(IR_DB) $env(IR_SDC)]
if {[info exists env(IR_SPEF)] && $env(IR_SPEF) ne ""} {
    lappend files $env(IR_SPEF)
}
foreach file $files {
    if {![file readable $file]} {
        puts "FAIL inputs: missing '$file'"
        exit 1
    }
}

# ======================================================================
# Design and power
# ======================================================================

foreach library $env(IR_LIBERTY) {
    read_liberty $library
}
read_db $env(IR_DB)

if {[info exists env(IR_SPEF)] && $env(IR_SPEF) ne ""} {
    read_spef $env(IR_SPEF)
} else {
    source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement"
}

set sdc_mode func
read_sdc $env(IR_SDC)
set_propagated_clock [all_clocks]

# The memories' and partitions' power is given, not read from Liberty
set block [ord::get_db_block]
foreach {master milliwatts} [expr {[info exists env(IR_MACRO_POWER)] ? $env(IR_MACRO_POWER) : ""}] {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
        }
    }
}
foreach {name milliwatts} [expr {[info exists env(IR_INSTANCE_POWER)] ? $env(IR_INSTANCE_POWER) : ""}] {
    set_pdnsim_inst_power -inst $name -power [expr {$milliwatts * 1e-3}]
}

report_power -digits 4 > $env(IR_REPORTS)/power.rpt

# ======================================================================
# Grid resistance
# ======================================================================

# M8 and M9 carry no resistance in the platform, which stops the
# analysis (PSM-0021). They get the extraction rules' figures.
set tech [ord::get_db_tech]
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL" && [$tech_layer getResistance] == 0.0} {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 0.0
    }
}

# ======================================================================
# Static drop
# ======================================================================

# A partition is fed from its top-layer pins. The top is fed from bumps
# at the specification's pitch over the whole block.
if {$env(IR_SOURCE_TYPE) eq "BUMPS"} {
    set_pdnsim_source_settings -bump_dx $env(IR_BUMP_PITCH) -bump_dy $env(IR_BUMP_PITCH) \
        -bump_size $env(IR_BUMP_SIZE)
}

foreach net {VDD VSS} {
    puts "IR net $net"
    analyze_power_grid -net $net -source_type $env(IR_SOURCE_TYPE) \
        -voltage_file $env(IR_REPORTS)/$net.voltage.csv
}
