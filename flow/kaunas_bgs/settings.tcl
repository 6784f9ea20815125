# ============================================================================
# settings.tcl : kaunas_bgs outline, grid and placement settings
# ============================================================================
# The grid stage and the bump source generator read the same numbers, so the
# sign-off sources always fall on the straps that were built.

# ----------------------------------------------------------------------------
# Die and slice array
# ----------------------------------------------------------------------------
set die_width       585.0
set die_height      280.0
set core_margin       1.08
set channel_width    12.0

# Slice arch: instance index, row, column from the west. The bottom row is
# turned R180, so its south-edge ports face the channel between the rows and
# its halo ports meet the chain neighbours.
set slice_arch {
    2  top     0
    3  top     1
    4  top     2
    5  top     3
    1  bottom  0
    0  bottom  1
    7  bottom  2
    6  bottom  3
}

# Rows stop this far from a slice (x, y)
set slice_halo        {1.08 1.08}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The sensor square touches the south edge at the middle of the die. The
# margin ring around its three inner sides is blocked like the square itself.
set keepout_size     80.0
set keepout_margin    6.0
set keepout_llx      [expr {($die_width - $keepout_size) / 2.0}]
set keepout_lly       0.0

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Sites at (25 + 50i, 25 + 50j), VDD where i + j is even
set bump_first       25.0
set bump_pitch       50.0
set bump_pad         20.0

# ----------------------------------------------------------------------------
# Upper grid
# ----------------------------------------------------------------------------
# M9 runs vertically and M8 horizontally. A VDD and a VSS strap repeat every
# 5 um, centred 1.25 and 3.75 um into each period, so every 20 um pad at a
# bump site covers four straps of each net. Straps of 1 um and wider need
# 1 um of spacing on these layers, which sets the width.
set upper_width       1.5
set upper_pitch       5.0
set upper_vdd_centre  1.25
set upper_vss_centre  3.75

# Supply sources of the sign-off, where placement feeds its drop estimate
set sources_file     signoff/kaunas_bgs.sources.toml

# Power of one slice for the drop estimate at placement: its eight SRAMs at
# the specification's 2.5 mW and as much again for its logic, until the
# slice's own power run gives the figure
set slice_power_estimate 0.040

# M7 straps over the top's own cells, in the channels and pockets
set m7_core_width     0.544
set m7_core_pitch    10.8

# ----------------------------------------------------------------------------
# Pockets
# ----------------------------------------------------------------------------
# Units are matched on the first level of their instance names. The decoder
# stands with its consumers in the centre pocket rather than under the stream
# pins: its configuration registers feed the splat distributor's arithmetic
# directly, and from the north-west pocket that path missed 1 GHz by 317 ps
# at placement. The match FIFO's registered read port now spans the distance.
# The reset controller stands beside the stream port, whose synchronizers and
# clear handshake feed it across the clock boundary.
set pocket_north_west_units {u_stream_port* u_*fifo* u_reset_ctrl*}
set pocket_centre_units     {u_cfg_decoder* u_solver_ctrl* u_reduce* u_divider* u_splat_dist* u_slicer*}

# The FIFOs' read data is not registered in the FIFO, so the registers that
# take it stand in the north-west pocket. The row multiplexers then stay
# beside their rows, and one word crosses to the centre in place of sixteen.
set pocket_north_west_registers {u_cfg_decoder.beat_* u_slicer.beat*}

# Width and height (um) of the centre pocket's top corners, which its cells
# leave to the wires that turn into it from the row channel
set centre_corner {6.0 20.0}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set stream_ports {s_match_* s_guide_* m_depth_* clk_stream rst_stream_n}
set core_ports   {clk_core rst_core_n stat_phase*}
set test_ports   {scan_en test_mode scan_in* scan_out*}
set pin_layer_h  M4
set pin_layer_v  M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers   M2-M7
set clock_layers    M4-M7
set place_density   0.60
set repair_slew_margin 20
set tap_distance    25
set async_ports     {rst_core_n rst_stream_n}
set scan_chains {
    {scan_in[16] scan_out[16] clk_core}
    {scan_in[17] scan_out[17] clk_core}
    {scan_in[18] scan_out[18] clk_stream}
}

# Least number of spare groups of twelve cells, about 1.5% of the placed
# cells. More are placed where the 25 um reach needs them. The sites are
# chosen from the places after the first repair, or after the last with
# spare_after_repair. With spare_reach_move, logic that later repair stands
# farther than spare_reach_um from every group is moved into that reach.
set spare_groups       40
set spare_after_repair 0
set spare_reach_move   0
set spare_reach_um     23.0

# Pockets whose clock tree buffers are placed inside them. The clock tree
# step moves each leaf buffer to its registers, which in the centre pocket
# lie inside the pocket, so the centre joins too.
set pocket_buffer_groups {north_west centre}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The register trees are built by the tree builder with the slices taken
# off. Low-Vt buffers of x4 and up, as in the slice.
set cts_root_buffer   BUFx16f_ASAP7_75t_L
set cts_buffers       {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts_max_skew      40
set cts_max_slew      60

# The eight slice clock pins hang on a tree of their own along the row
# channel, fed from the port through a trunk of repeaters down the core
# pin channel. Delay buffers go on the earlier of the two trees until the
# slices' flops, at the latency their views give, meet the top's registers
# within the tolerance (ps, at SS).
set slice_clock_buffer    BUFx16f_ASAP7_75t_L
set slice_clock_repeat    70.0
set clock_delay_buffer    BUFx4f_ASAP7_75t_L
set clock_balance_margin  10.0

# The tester may change a scan input at the clock edge, a hold budget of 0 ps
# that the functional constraints, which cut the scan inputs, do not show.
# Each top chain takes its scan input through this many buffers.
set scan_input_delay        5
set scan_input_delay_buffer BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Margins in ps over the constraints. Repair may spend area freely, since
# the channels and pockets are far from full.
set setup_margin      10
set hold_margin       10
set area_per_period   20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Share of each layer's tracks that global routing leaves to the detailed
# router. About 590 nets pass the west side of the centre pocket in the row
# channel, which has some 680 free tracks on M2, M4 and M6 there, so those
# layers give up almost none. Signal wires stop at M7.
set route_adjustments {M2 0.05 M3 0.15 M4 0.0 M5 0.15 M6 0.0 M7 0.15}
set route_top_layer   M7
# Signals are not routed on M1, whose wire over a cell's pin changed the M1
# width at the cell's V0 (rule V0.M1.AUX.3 at sign-off). Pins on M1 are
# reached through V1, as in the slice.
set route_bottom_layer M2

# Rounds of moving cells at the violations that the router leaves, and the
# sites they move by in each
set route_repair_rounds 3
set route_repair_sites  8

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# make GRADE=NAME builds a speed grade, whose settings then follow these
if {[info exists ::env(FLOW_GRADE)]} {
    source flow/kaunas_bgs/grade_$::env(FLOW_GRADE).tcl
}

# ----------------------------------------------------------------------------
# Derivative
# ----------------------------------------------------------------------------
# make DERIVATIVE=NAME builds a derivative of the top, whose settings then
# follow these
if {[info exists ::env(FLOW_DERIVATIVE)]} {
    source flow/kaunas_bgs$::env(FLOW_DERIVATIVE)/settings.tcl
}
