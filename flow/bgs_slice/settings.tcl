# ============================================================================
# settings.tcl : bgs_slice outline, grid and placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 54% of the core is standard cells plus the eight SRAMs, with an aspect of
# about 0.9. The first synthesis gave 7,682 um2 (2,064 of cells and 5,618 of
# SRAMs), so the core is 14,226 um2, or 113.1 x 125.7 um, rounded to whole
# sites (0.054 um) and rows (0.270 um).
set slice_width        113.130
set slice_height       125.820

# Pin channel between the two SRAMs of a facing pair
set slice_channel      18.0

# Gap between the north and south SRAM rows
set slice_sram_row_gap 0.96

# Rows stop this far from an SRAM (x, y)
set slice_macro_halo   {1.08 1.08}

# Soft blockage over the mouth of each pin channel, as a height below the
# lower SRAM row, to keep the datapath from filling it
set slice_mouth_height 4.0

# Strip along the pin edge of each SRAM, beyond its halo, held at half
# density for the hold buffers that come with the clock tree (about five
# for each of its 74 inputs)
set slice_pin_strip    {2.16 50}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set slice_pin_sides {
    bottom {clk_core rst_n scan_* test_mode ctl_* splat_* res_*}
    left   {halo_lo_*}
    right  {halo_hi_*}
}
set slice_pin_layer_h M4
set slice_pin_layer_v M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M6 straps are the slice's supply pins. VDD and VSS alternate at half the
# pitch, and the pattern is symmetric about the horizontal centre line, so
# the top's M7 straps land on the same nets under R0 and R180.
set slice_m5_width     0.12
set slice_m5_spacing   0.072
set slice_m5_pitch     5.4
set slice_m5_offset    0.3
set slice_m6_width     0.288
set slice_m6_pitch     5.4

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set slice_signal_layers M2-M6
set slice_clock_layers  M4-M6
set slice_density       0.60
set slice_scan_chains {
    {scan_in[0] scan_out[0] clk_core}
    {scan_in[1] scan_out[1] clk_core}
}

# Least number of spare groups of twelve cells, about 1.4% of the placed
# cells. More are placed where the 25 um reach needs them.
set spare_groups        25

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Low-Vt buffers of x4 and up. The tree is estimated on M5, and the skew bound
# keeps the builder from spending skew on the data paths.
set slice_cts_root      BUFx12f_ASAP7_75t_L
set slice_cts_buffers   {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set slice_cts_max_skew  30
set slice_cts_max_slew  45

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Margins in ps over the constraints. Hold keeps 20 ps in hand at SS and FF
# because extraction at sign-off reads the short paths into the SRAMs a few
# ps faster than the placement estimate.
set slice_setup_margin  10
set slice_hold_margin   20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Share of each layer's tracks that global routing leaves to the detailed
# router, as in the kit's own flow
set slice_route_adjustment 0.25

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# make GRADE=NAME builds a speed grade, whose settings then follow these
if {[info exists ::env(FLOW_GRADE)]} {
    source flow/bgs_slice/grade_$::env(FLOW_GRADE).tcl
}
