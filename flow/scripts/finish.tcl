# ----------------------------------------------------------------------
# finish.tcl
# Fill, final database and GDS stream
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# ======================================================================
# Fill
# ======================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ======================================================================
# Net names
# ======================================================================

# insert_buffer numbers buffers and their nets from separate counters, so
# an ECO can give a net the name of an instance, which a Verilog netlist
# cannot hold. Such nets are renamed.
set instance_names [dict create]
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "finish: $renamed nets renamed"

# ======================================================================
# Final views
# ======================================================================

write_db      $::env(OUTPUT_DB)
write_def     $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

# The hand-off views read parasitics of the final database itself
if {[info exists ::env(OUTPUT_SPEF)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OUTPUT_SPEF)
}

# ======================================================================
# GDS stream
# ======================================================================

# KLayout reads LEF paths relative to the DEF's folder, so the layer
# file is written beside the DEF. Streamed from elsewhere, the GDS loses
# its vias with only a warning.
set def_dir [file dirname [file normalize $::env(OUTPUT_DEF)]]
set layers  $def_dir/klayout.lyt

# The top places the partition from its abstract and merges its GDS
set lefs      [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
set gds_files $::env(GDS_FILES)
if {[info exists ::env(PARTITION_LEF)]} {
    lappend lefs [file normalize $::env(PARTITION_LEF)]
    lappend gds_files [file normalize $::env(PARTITION_GDS)]
}

exec python3 $::env(UTILS_DIR)/generate_klayout_tech.py \
    --template      $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output        $layers \
    --lef-files     {*}$lefs \
    --reference-dir $def_dir \
    --use-relative-paths

# The panel and index memories have no layout, so they stream as empty
# cells from their LEF outlines.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}

exec klayout -zz \
    -rd design_name=[$block getName] \
    -rd in_def=[file normalize $::env(OUTPUT_DEF)] \
    -rd in_files=$gds_files \
    -rd seal_file= \
    -rd out_file=[file normalize $::env(OUTPUT_GDS)] \
    -rd tech_file=$layers \
    -rd layer_map= \
    -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
