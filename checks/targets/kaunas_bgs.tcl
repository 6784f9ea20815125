# ============================================================================
# kaunas_bgs.tcl : floorplan and scan targets of the top
# ============================================================================

set target_extra_lefs [list $::env(SLICE_LEF)]
set target_settings   flow/kaunas_bgs/settings.tcl

# The outline, slice arch, keep-out and top chains of the flow's settings,
# which read a derivative's own after them. They are read apart, so that
# nothing else of the settings stands in the check's variables.
set outline [interp create]
$outline eval [list source $target_settings]
foreach name {die_width die_height core_margin slice_arch keepout_size keepout_margin scan_chains} {
    set outline_$name [$outline eval [list set $name]]
}
interp delete $outline

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The slices of the abstract's size over the core, and the top's planned
# 16,000 cells at about 0.19 um2 each (the first synthesis's average). Eight
# slices of 113.13 x 125.82 um take 113,872 um2 of the 582.84 x 277.84 um core
# (161,936 um2, 70.3%) and the top's cells 3,040 um2 (1.9%), 72.2% in all.
# The six of the derivative take 85,404 um2 of its 502.84 x 277.84 um core
# (139,709 um2, 61.1%) and the top's cells 2.2%, 63.3% in all.
set target_top_cells_um2 [expr {16000 * 0.19}]
if {[file readable [lindex $target_extra_lefs 0]]} {
    set channel [open [lindex $target_extra_lefs 0]]
    set found [regexp {\mSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} [read $channel] -> slice_width slice_height]
    close $channel
    if {!$found} {
        error "[lindex $target_extra_lefs 0] gives no size"
    }
    set core_um2 [expr {($outline_die_width - 2 * $outline_core_margin) * ($outline_die_height - 2 * $outline_core_margin)}]
    set slices_um2 [expr {[llength $outline_slice_arch] / 3 * $slice_width * $slice_height}]
    set target_utilization [list [expr {round(1000.0 * ($slices_um2 + $target_top_cells_um2) / $core_um2) / 10.0}] 2.0]
}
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
set target_block_orients {}
foreach {row orient} {bottom R180 top R0} {
    set members {}
    foreach {index slice_row column} $outline_slice_arch {
        if {$slice_row eq $row} {
            lappend members $index
        }
    }
    foreach index [lsort -integer $members] {
        lappend target_block_orients u_slice_$index $orient
    }
}
set target_channel_max 12.0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The 80 um sensor square at the middle of the south edge of the die and its
# 6 um margin hold no cell, and no wire or via below M8. The check places
# the square on the die of the DEF that it reads: 246.5 to 338.5 um on the
# 585 um die, 206.5 to 298.5 um on the derivative's 505 um die.
set target_south_keepout [list $outline_keepout_size $outline_keepout_margin]
set target_keepout_top   M8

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
set target_settings_layers  {signal_layers clock_layers}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's own chains follow those of the slices (chains 0 to 15 of the
# eight slices, 0 to 11 of the derivative's six), which are checked there.
set target_scan_chains $outline_scan_chains
set target_scan_fanout 32
