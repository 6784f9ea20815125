# ============================================================================
# kaunas_bgs.tcl : floorplan and scan targets of the top
# ============================================================================

set target_extra_lefs [list $::env(SLICE_LEF)]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The eight slices of 113.13 x 125.82 um take 113,872 um2 of the
# 582.84 x 277.84 um core (161,936 um2, 70.3%), and the top's planned 16,000
# cells at about 0.19 um2 each (the first synthesis's average) take 3,040 um2
# (1.9%).
set target_utilization        {72.2 2.0}
set target_placed_utilization 80.0

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
set target_macro_orients {R0 R180}
set target_macro_pairs   0
set target_macro_halo    1.0
set target_mouth_blocks  0

# Orientation of each slice: the bottom row is turned, so both rows face the
# channel between them. No channel between neighbouring slices, or between
# the rows, is wider than the specification's 12 um.
set target_block_orients {
    u_slice_0 R180  u_slice_1 R180  u_slice_6 R180  u_slice_7 R180
    u_slice_2 R0    u_slice_3 R0    u_slice_4 R0    u_slice_5 R0
}
set target_channel_max 12.0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The 80 um sensor square at the middle of the south edge of the 585 um die
# (252.5 to 332.5 um) and its 6 um margin hold no cell, and no wire or via
# below M8.
set target_keepouts         {{246.5 0.0 338.5 86.0}}
set target_routing_keepouts {{246.5 0.0 338.5 86.0}}
set target_keepout_top      M8

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# edge, port patterns and the span along the edge
set target_pin_sides {
    top  {s_match_* s_guide_* m_depth_* clk_stream rst_stream_n} all
    top  {clk_core rst_core_n stat_phase*}                        all
    left {scan_en test_mode scan_in* scan_out*}                   all
}

# ----------------------------------------------------------------------------
# Layers and supply
# ----------------------------------------------------------------------------
# The bumps are the only supply entry, so the top has no supply pins.
set target_top_layer        M7
set target_supply_layer     M9
set target_supply_pins      0
set target_supply_symmetric 0
set target_settings         flow/kaunas_bgs/settings.tcl
set target_settings_layers  {signal_layers clock_layers}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 15 pass through the slices and are checked there.
set target_scan_chains {
    {scan_in[16] scan_out[16] clk_core}
    {scan_in[17] scan_out[17] clk_core}
    {scan_in[18] scan_out[18] clk_stream}
}
set target_scan_fanout 32
