# ============================================================================
# final.tcl : kaunas_bgs final database, hand-off views and extracted timing
# ============================================================================

source flow/common/stage.tcl
source flow/kaunas_bgs/settings.tcl
source flow/kaunas_bgs/views.tcl
source flow/kaunas_bgs/clocks.tcl

set ::clock_tree_built 1
open_top_stage eco {ss ff}
set slice_pins [slice_clock_pins]

# ----------------------------------------------------------------------------
# Final database and hand-off views
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches. The
# constraints go out as the timer holds them, port delays at their
# reference registers.
save_stage final
write_verilog $build_dir/final.v
source flow/common/spares.tcl
write_spare_inventory final
write_sdc $build_dir/final.sdc

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

source flow/common/report_stage.tcl
report_stage final
report_worst_slack -min > $build_dir/reports/final_hold.txt
report_check_types -min_delay -violators >> $build_dir/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_drv.txt
report_clock_skew > $build_dir/reports/final_skew.txt
clock_report final_clocks.txt
report_wire_length -summary > $build_dir/reports/final_wires.txt
