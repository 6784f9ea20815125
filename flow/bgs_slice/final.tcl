# ============================================================================
# final.tcl : bgs_slice final database, netlist and extracted timing
# ============================================================================

source flow/common/stage.tcl
source flow/bgs_slice/settings.tcl

# The ECO stage, when it runs, comes between routing and this one
set previous route
if {[info exists ::env(SLICE_ECO)] && $::env(SLICE_ECO) eq "1"} {
    set previous eco
}
set ::clock_tree_built 1
open_stage $previous {ss ff}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
save_stage final
write_verilog $build_dir/final.v
source flow/common/spares.tcl
write_spare_inventory final

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
source flow/common/report_stage.tcl
report_stage final
report_worst_slack -min > $build_dir/reports/final_hold.txt
report_check_types -min_delay -violators >> $build_dir/reports/final_hold.txt
report_clock_skew > $build_dir/reports/final_skew.txt
report_wire_length -summary > $build_dir/reports/final_wires.txt
