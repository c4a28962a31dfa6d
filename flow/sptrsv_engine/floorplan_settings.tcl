# ----------------------------------------------------------------------
# floorplan_settings.tcl
# Engine floorplan targets
# ----------------------------------------------------------------------

# ======================================================================
# Outline
# ======================================================================

set spine_width_min    140.0
set spine_utilization  0.50
set partition_channel  12.0
set core_margin        1.08
set macro_halo         2.0

# Partition copy by index: corner and orientation
set partition_places {
    0 {south west R0}
    1 {south east MY}
    2 {north west MX}
    3 {north east R180}
}

# Banks by index, west to east in the spine's north part
set bank_orients       {R0 MY R0 MY}
set table_orient       R0
set table_lift         12.0

# ======================================================================
# Pins
# ======================================================================

set pin_groups {
    ingress     {south west {s_axis_tdata[*] s_axis_tvalid s_axis_tready s_axis_tlast}}
    clock_reset {south centre {clk rst_n}}
    egress      {south east {m_axis_tdata[*] m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser[*]}}
    test        {west channel {tck trst_n tms tdi tdo scan_in[*] scan_out[*] scan_en test_mode}}
}

# ======================================================================
# Layers
# ======================================================================

set top_routing_layer  M7
set top_supply_layer   M9
set chain_count        8
set chain_balance      1.05
set bump_pitch         50.0
set bump_offset        25.0
set bump_start         2.0
set bump_pad           16.0
set mesh_pitch         12.5
set mesh_offset        4.0
set pad_straps         {-6.0 -2.0 2.0 6.0}
