# ============================================================================
# slice_check.tcl : spliced slice database and its router check
# ============================================================================

source flow/common/stage.tcl
source flow/bgs_slice/settings.tcl

set ::clock_tree_built 1
read_kit_liberty {ss ff}
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_sram_lef] {
    read_lef $lef
}
read_def $::env(SPLICED_DEF)
read_timing

# A DEF holds no dont_touch, so the spare gates get it back as the release
# database had it (the flip-flops never had it)
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_g[0-9]+_} [$inst getName]] && ![string match *_dff [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# A marker left after routing stops the stage
detailed_route -check_only -output_drc $build_dir/reports/eco_drc_check.rpt
set markers 0
set channel [open $build_dir/reports/eco_drc_check.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $channel
puts "router violations after the patch: $markers"
if {$markers > 0} {
    error "$markers router violations after the patch: see $build_dir/reports/eco_drc_check.rpt"
}
check_placement
save_stage eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
source flow/common/report_stage.tcl
report_stage eco
