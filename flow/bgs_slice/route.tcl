# ============================================================================
# route.tcl : bgs_slice global and detailed routing, then fill
# ============================================================================

source flow/common/stage.tcl
source flow/bgs_slice/settings.tcl

set ::clock_tree_built 1
open_stage cts {ss ff}
set_routing_layers -signal $slice_signal_layers -clock $slice_clock_layers
set_dont_use $kit_dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow stops the stage here, before any time goes into detailed routing.
set_global_routing_layer_adjustment $slice_signal_layers $slice_route_adjustment
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max > $build_dir/reports/route_global_slack.txt
report_worst_slack -min >> $build_dir/reports/route_global_slack.txt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_timing -setup -setup_margin $slice_setup_margin
repair_timing -hold -hold_margin $slice_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max >> $build_dir/reports/route_global_slack.txt
report_worst_slack -min >> $build_dir/reports/route_global_slack.txt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules, so there is nothing to
# repair. The check still runs, and a violation stops the stage.
set antenna_violations [check_antennas -report_file $build_dir/reports/route_antennas_global.txt]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations on global routes"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Taken before fill, which would count into the utilization
estimate_parasitics -global_routing
source flow/common/report_stage.tcl
report_stage route

# ----------------------------------------------------------------------------
# Fill and supply pins
# ----------------------------------------------------------------------------
# The placement blockages go first. Fill keeps out of them, and the strips
# beside the SRAM pins then cut the n-wells of the channel rows off the taps
# at the row ends.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

source flow/common/fill.tcl
fill_rows

# Fill that lands next to a wire can break spacing, so the router's checker
# runs again on the filled layout.
detailed_route -check_only -output_drc $build_dir/reports/route_drc_filled.rpt
set antenna_violations [check_antennas -report_file $build_dir/reports/route_antennas.txt]
puts "antenna violations: $antenna_violations"

save_stage route
