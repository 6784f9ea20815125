# ============================================================================
# floorplan.tcl : bgs_slice outline, rows, tracks and scan cells
# ============================================================================

source flow/common/stage.tcl
source flow/bgs_slice/settings.tcl

read_kit_liberty ss
read_kit_lef
read_verilog $build_dir/synth.v
link_design bgs_slice
read_timing

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Core and die coincide. The slice abuts the top's channels, which keep the
# spacing to its neighbours.
set outline [list 0 0 $slice_width $slice_height]
initialize_floorplan -die_area $outline -core_area $outline -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------------
source flow/common/scan_swap.tcl

save_stage floorplan
