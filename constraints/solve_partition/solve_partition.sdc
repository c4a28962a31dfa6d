# ----------------------------------------------------------------------
# solve_partition.sdc
# Partition constraints shared by every mode
# ----------------------------------------------------------------------

# Units are ps and fF. A mode file sets sdc_mode before sourcing this
# one. Read alone, as the implementation stages do, it leaves scan_en
# free so that shift paths get hold repair.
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
set wrck_period 40000.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name wrck -period $wrck_period [get_ports wrck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# wrck is the TAP clock and is asynchronous to clk. The WIR drives the
# clk-domain boundary cells as a static setting, so the crossing is
# bounded to one core period rather than cut, and its hold check is
# dropped. No path runs from clk to wrck inside the partition.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks wrck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks wrck] -to [get_clocks clk]

# ======================================================================
# Mode
# ======================================================================

switch $sdc_mode {
    func {
        # Functional use holds scan off
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Scan shift at 100 MHz. scan_en is left free, so that its setup
        # and hold to every SE pin and clock gate test enable are timed
        # against its budget at the shift period (port budgets below).
    }
    capture {
        # At-speed capture, chains closed
        set_case_analysis 0 [get_ports scan_en]
    }
    mbist {
        # Memory BIST and wrapper access run with scan off
        set_case_analysis 0 [get_ports scan_en]
    }
    implementation {
        # The implementation stages time scan_en as a free input at the
        # core period, so that placement, tree and repair treat its buffer
        # tree as data and shift paths get hold repair. The shift mode
        # times it too, at the shift period; func, capture and mbist hold
        # it low by case analysis.
    }
}

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The panel and index macros have typical views only, so their delays
# carry 10% at every corner.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ======================================================================
# Drivers and loads
# ======================================================================

set wrapper_inputs [get_ports {wrstn wsi selectwir shiftwr capturewr updatewr}]
set scan_inputs    [get_ports {scan_in[*] scan_en}]
set scan_outputs   [get_ports {scan_out[*]}]

# A views session leaves the clock pins undriven, because the timing
# model would otherwise count the driver into every arc.
set driven_inputs [all_inputs]
if {[info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS)} {
    set driven_inputs [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven_inputs

set_load 5  [all_outputs]
set_load 10 [get_ports wso]
set_load 10 $scan_outputs

# Liberty limits slew to 320 ps. Placement estimates read long nets up to
# 40% under their extracted slew (a scan_en leaf of run R09: 333 ps
# placed, 458 ps routed), so the implementation stages repair to 240 ps.
if {$sdc_mode eq "implementation"} {
    set_max_transition 240 [current_design]
}

# ======================================================================
# Port budgets
# ======================================================================

# Every functional port faces the spine, which registers it in the logic
# column next to the partition. The responses are the exception: they
# leave the bank registers through the crossbar's select, and the
# partition registers them at its pins, so they use a small part of the
# inside share. The top's clock reaches the spine and
# partition registers at one balanced arrival, so each budget is the
# outside share of one core period (1111 ps, 1076 ps after the setup
# uncertainty), counted from the mean arrival.
#
#   outside share at SS              input   output  response
#   spine register clock to output   60      -       60
#   spine register setup             -       30      -
#   crossbar select                  -       -       180
#   wire, up to 150 um repeated      150     150     150
#   skew between levels beyond the
#   uncertainty (100 - 35)           65      65      65
#   top repeaters and derate         175     205     175
#   budget                           450     450     650
#
# The partition keeps 626 ps from its pin to its own register, which its
# wrapper boundary stage needs well within. The responses leave the bank
# registers through the crossbar's select with no spine register after
# it (design review DR-16), so they take 650 ps outside and leave 426 ps
# for the boundary cell and the response register at the pins.
#
# Scan pins run straight from the engine's west edge, which gives them
# 4000 ps in shift. Up to 300 um of repeated wire across the top adds
# 500 ps, so the partition sees 4500 ps of its 10000 ps shift period.
# Outside shift they are timed like the functional ports.
#
# The wrapper serial port comes from the TAP at the engine's 40% of
# the test clock (16000 ps). wso feeds the next partition's wsi, or the
# TAP's tdo register on the falling edge, so it must arrive within half
# a period less the TAP's own 1000 ps, an output budget of 21000 ps.

set functional_inputs  [get_ports {rst_n pnl_valid pnl_data[*] pnl_last pnl_kind[*] dsp_valid dsp_desc[*] req_ready mbist_start}]
set response_inputs    [get_ports {rsp_valid rsp_data[*] rsp_tag[*] rsp_err}]
set functional_outputs [get_ports {pnl_ready dsp_ready dsp_done dsp_done_slot req_valid req_op[*] req_row[*] req_data[*] req_tag[*] req_err mbist_done mbist_fail[*]}]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk
set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 450 $functional_inputs
set_input_delay  {*}$core_clock -min 0   $functional_inputs
set_input_delay  {*}$core_clock -max 650 $response_inputs
set_input_delay  {*}$core_clock -min 0   $response_inputs
set_output_delay {*}$core_clock -max 450 $functional_outputs
set_output_delay {*}$core_clock -min 0   $functional_outputs

set scan_input_delay  450
set scan_output_delay 450
if {$sdc_mode eq "shift"} {
    set scan_input_delay  4500
    set scan_output_delay 4500
}
# scan_out is the chain's lockup latch gated by scan_en, so it carries
# data in shift mode only, where its 4500 ps budget of a 10000 ps period
# applies; in every other mode scan_en is held low and the port is
# constant. The implementation stages run at the core period with
# scan_en free, where the latch's half-cycle launch cannot meet 450 ps
# and would only draw needless repair, so they give it no outside share.
if {$sdc_mode eq "implementation"} {
    set scan_output_delay 0
}
set_input_delay  {*}$core_clock -max $scan_input_delay  $scan_inputs
set_input_delay  {*}$core_clock -min 0                  $scan_inputs
set_output_delay {*}$core_clock -max $scan_output_delay $scan_outputs
set_output_delay {*}$core_clock -min 0                  $scan_outputs

# --------------------------------------------------------------- wrck
set wrapper_clock [at_mean_arrival wrck]

set_input_delay  {*}$wrapper_clock -max 16000 $wrapper_inputs
set_input_delay  {*}$wrapper_clock -min 0     $wrapper_inputs
set_output_delay {*}$wrapper_clock -max 21000 [get_ports wso]
set_output_delay {*}$wrapper_clock -min 0     [get_ports wso]
