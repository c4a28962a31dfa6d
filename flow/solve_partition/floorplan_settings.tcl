# ----------------------------------------------------------------------
# floorplan_settings.tcl
# Solve partition floorplan targets
# ----------------------------------------------------------------------

# ======================================================================
# Outline
# ======================================================================

set utilization        0.54
set utilization_margin 0.02
set engine_aspect      1.6
set spine_width        140.0
set partition_channel  12.0
set core_margin        1.08

# ======================================================================
# Macros
# ======================================================================

# Pairs of panel memories face each other across a pin channel. Each
# channel takes about 400 memory pins and their hold buffers; at 12 um
# the detailed router found no path to some of them (run R07).
set pin_channel        18.0
set pin_keepout        3.0
set macro_halo         2.0
set macro_orients      {MY R0 MY R0 MY}

# ======================================================================
# Pins
# ======================================================================

# Spine-facing edge, listed from the corner nearest the engine centre.
# clk stands between the request and response bands, level with the
# middle of the logic above the memory row, where the register load is
# centred.
set pin_side           right
set pin_layer          M4
set pin_groups {
    test       {rst_n scan_en scan_in[*] scan_out[*] wrck wrstn wsi wso selectwir shiftwr capturewr updatewr mbist_start mbist_done mbist_fail[*]}
    requests   {req_valid req_ready req_op[*] req_row[*] req_data[*] req_tag[*] req_err}
    clock      {clk}
    responses  {rsp_valid rsp_data[*] rsp_tag[*] rsp_err}
    dispatch   {dsp_valid dsp_ready dsp_desc[*] dsp_done dsp_done_slot}
    panel      {pnl_valid pnl_ready pnl_data[*] pnl_last pnl_kind[*]}
}

# ======================================================================
# Layers and scan
# ======================================================================

set top_routing_layer  M6
set top_supply_layer   M6
set chain_count        8
set chain_balance      1.05
