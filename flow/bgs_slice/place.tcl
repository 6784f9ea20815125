# ============================================================================
# place.tcl : bgs_slice placement, scan stitching and repair
# ============================================================================

source flow/common/stage.tcl
source flow/bgs_slice/settings.tcl

open_stage pins ss
set_routing_layers -signal $slice_signal_layers -clock $slice_clock_layers
set_dont_use $kit_dont_use

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------
# scan_en is left alone here and buffered as a tree once the chains exist.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -virtual_cts -density $slice_density
unset_dont_touch [get_nets scan_en]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set scan_chains $slice_scan_chains
source flow/common/scan_stitch.tcl

# The timing-driven passes would rebuild the new scan_en tree, so it is held
# until they are done.
set scan_en_nets [get_nets {scan_en scan_en_tree_*}]
set_dont_touch $scan_en_nets
global_placement -incremental -timing_driven -density $slice_density
unset_dont_touch $scan_en_nets

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
source flow/common/spares.tcl
insert_spares $spare_groups clk_core

detailed_placement
improve_placement
optimize_mirroring
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source flow/common/report_stage.tcl
report_stage place

save_stage place
write_verilog $build_dir/place.v
write_spare_inventory place
