# ============================================================================
# bgs_slice.tcl : floorplan and scan targets of the slice
# ============================================================================

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Synthesized standard cells plus macros over the core, in percent, and the
# band it may stray by. The placed figure adds scan cells, taps and repair
# buffers, and has a ceiling of its own.
set target_utilization        {54.0 1.5}
set target_placed_utilization 70.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set target_macro_orients {R0 MY}
set target_macro_pairs   1
set target_channel       {18.0 0.5}
set target_macro_halo    1.0
set target_mouth_blocks  1

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rectangles {x1 y1 x2 y2} in um that hold no cell. The slice has none
# beyond its macro halos.
set target_keepouts {}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# edge, port patterns and the span along the edge (all, or below_macros)
set target_pin_sides {
    bottom {clk_core rst_n scan_* test_mode ctl_* splat_* res_*} all
    left   {halo_lo_*}                                          below_macros
    right  {halo_hi_*}                                          below_macros
}

# ----------------------------------------------------------------------------
# Layers and supply
# ----------------------------------------------------------------------------
set target_top_layer        M6
set target_supply_layer     M6
set target_supply_symmetric 1
set target_settings         flow/bgs_slice/settings.tcl
set target_settings_layers  {slice_signal_layers slice_clock_layers}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# scan_in, scan_out and the clock port of every chain
set target_scan_chains {
    {scan_in[0] scan_out[0] clk_core}
    {scan_in[1] scan_out[1] clk_core}
}
set target_scan_fanout 32
