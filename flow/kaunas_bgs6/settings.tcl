# ============================================================================
# settings.tcl : kaunas_bgs6 outline, arch, pockets and pins
# ============================================================================
# Read after the top's own settings, whose values stand where none is given
# here.

set design_name     kaunas_bgs6

# ----------------------------------------------------------------------------
# Die and slice arch
# ----------------------------------------------------------------------------
set die_width       505.0
set die_height      280.0

# Slice arch: instance index, row, column from the west. The chain runs from
# u_slice_0 beside the keep-out up to the west end of the top row, east along
# it and down to u_slice_5 on the keep-out's other side. The bottom row's two
# slices stand one each side of the keep-out.
set slice_arch {
    1  top     0
    2  top     1
    3  top     2
    4  top     3
    0  bottom  0
    5  bottom  1
}

# The keep-out stays at the middle of the south edge of the narrower die
set keepout_llx     [expr {($die_width - $keepout_size) / 2.0}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains {
    {scan_in[12] scan_out[12] clk_core}
    {scan_in[13] scan_out[13] clk_core}
    {scan_in[14] scan_out[14] clk_stream}
}

# ----------------------------------------------------------------------------
# Pockets
# ----------------------------------------------------------------------------
# Units are matched on the first level of their instance names, as at the
# 8-slice top, with the stream side in the south-west pocket
set pocket_stream_units    {u_stream_port* u_*fifo* u_reset_ctrl*}
set pocket_stream_registers {u_cfg_decoder.beat_* u_slicer.beat*}
set pocket_buffer_groups   {south_west centre}

# ----------------------------------------------------------------------------
# Supply sources and spares
# ----------------------------------------------------------------------------
set sources_file           signoff/kaunas_bgs6.sources.toml
set spare_groups           32

# Repair of the repaired RTL stood slew buffers up to 28.5 um from every
# group, so logic that repair stands beyond 23 um after the sites are chosen
# is moved into reach. Sites chosen after the last repair of placement
# instead needed 44 groups, 2.04% of the placed cells.
set spare_reach_move       1
