# ----------------------------------------------------------------------
# sptrsv_engine.sdc
# Engine constraints shared by every mode
# ----------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 libraries. A mode file sets
# sdc_mode before sourcing this one. Read alone, as the implementation
# stages do, it leaves scan_en and test_mode free so that shift paths
# get hold repair at the functional period.
if {![info exists sdc_mode]} {
    set sdc_mode implementation
}

# ======================================================================
# Clocks
# ======================================================================

set clk_period 1111.0
if {$sdc_mode eq "shift"} {
    set clk_period 10000.0
}
set tck_period 40000.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

# The chip's spine clocks the host-interface neighbour 600 ps after the
# clk pin at SS. Once the tree is built, the implementation stages time
# the stream ports against it as well (see the port delays), so that
# repair speeds up the input paths and pads the shortest output paths.
# Before the tree every register would sit 600 ps ahead of it, and a
# views session would write it into the model, so neither gets it.
set spine_point 0
if {$sdc_mode eq "implementation" && [info exists ::clock_tree_built] && $::clock_tree_built
        && !([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))} {
    set spine_point 1
    create_clock -name spine -period $clk_period
    set_clock_latency -source 600 [get_clocks spine]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# clk and tck are asynchronous. Every crossing passes a two-flop
# synchronizer or holds a static TAP setting, so each is bounded to one
# core period rather than cut, and its hold check is dropped.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# Reverse direction of the crossing above, with the same bound
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# ======================================================================
# Mode
# ======================================================================

switch $sdc_mode {
    func {
        # Functional use holds both test controls low
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Scan shift at 100 MHz. scan_en is left free, so that its setup
        # and hold to every SE pin and clock gate test enable are timed
        # against its budget at the shift period (port delays below).
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # At-speed capture, chains closed
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    mbist {
        # Memory BIST and TAP access run with scan off
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
}

# Each partition drives its scan_out through an AND with its scan_en
# pin, which the top feeds from the scan_en port, so the pins are low
# wherever scan_en is held low. The partition's timing view has no
# condition on that arc, so the constant is stated here. The gate is
# checked on the routed partition by scripts/scan/check_out_gate.py.
if {$sdc_mode in {func capture mbist}} {
    set_case_analysis 0 [get_pins {u_part*/scan_out[*]}]
}

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The descriptor table and bank macros have typical views only, so their
# delays carry 10% at every corner.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ======================================================================
# Drivers and loads
# ======================================================================

set tap_inputs  [get_ports {tdi tms trst_n}]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]

# A views session leaves the clock pins undriven, because the timing
# model would otherwise count the driver into every arc.
set driven_inputs [all_inputs]
if {[info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS)} {
    set driven_inputs [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven_inputs

set_load 5  [all_outputs]
set_load 10 [get_ports tdo]
set_load 10 $scan_outputs

# ======================================================================
# Port delays
# ======================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk
set core_clock [at_mean_arrival clk]

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

set_input_delay  {*}$core_clock -max 500 $stream_inputs
set_input_delay  {*}$core_clock -min 0   $stream_inputs
set_output_delay {*}$core_clock -max 450 $stream_outputs
set_output_delay {*}$core_clock -min 0   $stream_outputs

# The same budgets against the spine's point. At FF the neighbour sits
# at 600 ps scaled by the engine tree's FF-to-SS ratio, about 370 ps
# (0.61 in run R26), so the outputs' hold keeps 230 ps of the 600. The
# input hold and output setup against it are looser than the budgets
# above at both corners.
if {$spine_point} {
    set_input_delay  -clock spine -max 500 -add_delay $stream_inputs
    set_input_delay  -clock spine -min 0   -add_delay $stream_inputs
    set_output_delay -clock spine -max 450 -add_delay $stream_outputs
    set_output_delay -clock spine -min 230 -add_delay $stream_outputs
}

set scan_input_delay  500
set scan_output_delay 450
if {$sdc_mode eq "shift"} {
    set scan_input_delay  4000
    set scan_output_delay 4000
}
# A partition's scan_out leaves its lockup latch half a cycle late, so
# it meets its budget only at the shift period. The implementation
# stages run at the core period with scan_en free and would only draw
# needless repair on it, so they give the scan outputs no outside share.
if {$sdc_mode eq "implementation"} {
    set scan_output_delay 0
}
set_input_delay  {*}$core_clock -max $scan_input_delay  $scan_inputs
set_input_delay  {*}$core_clock -min 0                  $scan_inputs
set_output_delay {*}$core_clock -max $scan_output_delay $scan_outputs
set_output_delay {*}$core_clock -min 0                  $scan_outputs

# scan_en is timed in shift mode only: it may change up to 4000 ps after
# a rising edge and is then stable until the next, so its tree has the
# rest of the 10000 ps shift period, and its hold is checked from 0 ps.
# The other sign-off modes hold it low by case analysis. The implementation
# stages run at the core period with scan_en free for hold repair, and
# give it the same budget: nine core periods (9999 ps) from an input
# delay of 4000 ps.
if {$sdc_mode eq "implementation"} {
    set_input_delay {*}$core_clock -max 4000 [get_ports scan_en]
    set_multicycle_path -setup 9 -from [get_ports scan_en]
    set_multicycle_path -hold 8 -from [get_ports scan_en]
}

set_input_delay {*}$core_clock -max 500 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0   [get_ports rst_n]

# rst_n is asynchronous at the pin and is synchronized inside. Its path
# to the first synchronizer stage is bounded to one core period, and
# holds no hold check. The bound keeps the clock latency, because the
# input delay above already counts the mean arrival.
set_max_delay 1111 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------- tck
set test_clock [at_mean_arrival tck]
set tap_delay [expr {0.4 * $tck_period}]

set_input_delay  {*}$test_clock -max $tap_delay $tap_inputs
set_input_delay  {*}$test_clock -min 0          $tap_inputs
set_output_delay {*}$test_clock -max $tap_delay [get_ports tdo]
set_output_delay {*}$test_clock -min 0          [get_ports tdo]
