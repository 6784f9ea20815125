# ============================================================================
# eco.tcl : bgs_slice repair of the last violations on the routed slice
# ============================================================================
# Runs between routing and the final database when SLICE_ECO is 1, after a
# sign-off run has shown a few violations. ECO_PARASITICS names the
# sign-off's parasitics folder (SS.spef and FF.spef), so that the repair sees
# the wires as sign-off does. Without it the routed slice is extracted here.

source flow/common/stage.tcl
source flow/bgs_slice/settings.tcl

set ::clock_tree_built 1
open_stage route {ss ff}
set_routing_layers -signal $slice_signal_layers -clock $slice_clock_layers
set_dont_use $kit_dont_use

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
    read_spef -corner ss $::env(ECO_PARASITICS)/SS.spef
    read_spef -corner ff $::env(ECO_PARASITICS)/FF.spef
} else {
    extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
}
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_before.txt
report_worst_slack -max >> $build_dir/reports/eco_before.txt
report_worst_slack -min >> $build_dir/reports/eco_before.txt
report_check_types -min_delay -violators >> $build_dir/reports/eco_before.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only new and resized cells may move. The rest stay locked through the
# legalization and are placed again after it.
remove_fillers
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $slice_setup_margin
repair_timing -hold -hold_margin $slice_hold_margin
detailed_placement
global_route -end_incremental

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill and supply pins
# ----------------------------------------------------------------------------
source flow/common/fill.tcl
fill_rows
detailed_route -check_only -output_drc $build_dir/reports/eco_drc_filled.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
source flow/common/report_stage.tcl
report_stage eco

save_stage eco
