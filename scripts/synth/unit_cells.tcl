# ----------------------------------------------------------------------
# unit_cells.tcl
# Hierarchical synthesis of one level for cells by unit
# ----------------------------------------------------------------------

# The flow's synthesis flattens the level. This run keeps every module,
# with the flow's libraries, flop map and ABC script, so that each
# unit's share can be counted.
yosys -import
source $::env(FLOW_VARS)

set top    $::env(UNIT_TOP)
set output $::env(UNIT_OUTPUT)
set work   [file dirname $output]

set lib_args {}
foreach lib $::env(LIB_FILES) {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(UNIT_DONT_USE) {
    lappend dont_use_args -dont_use $cell
}

# ======================================================================
# Read
# ======================================================================

read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
foreach macro $::env(UNIT_BLACKBOXES) {
    lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(UNIT_FILES)
setattr -unset init
hierarchy -check -top $top
opt_clean -purge

# ======================================================================
# Map
# ======================================================================

set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run :fine -noabc -extra-map $extra_map
synth -top $top -run fine: -noabc -extra-map $extra_map
chformal -remove
delete t:\$print
opt -purge

dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $work/$top.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $work/$top.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# ======================================================================
# Count
# ======================================================================

tee -q -o $output stat -json {*}$lib_args
