# ============================================================================
# views.tcl : bgs_slice LEF abstract and timing view of one corner
# ============================================================================
# VIEW_STAGE names the stage read, VIEW_CORNER the corner written. Each corner
# is written alone, because with several corners loaded every view would get
# the slow clock to output and hide hold misses at the top.

source flow/common/stage.tcl

# The SDC is read with SDC_NO_DRIVERS set, since a driver on clk_core would
# be counted into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    error "views need SDC_NO_DRIVERS"
}

# Behind the tree the clock is propagated, so the view carries the tree's
# latency, and the wires are extracted from the routed layout.
set corner $::env(VIEW_CORNER)
set routed [expr {$::env(VIEW_STAGE) ni {floorplan macros pdn pins place}}]
if {$routed} {
    set ::clock_tree_built 1
}
open_stage $::env(VIEW_STAGE) $corner
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
}

set views $build_dir/views
file mkdir $views

write_timing_model -corner $corner -library_name bgs_slice_$corner $views/bgs_slice_$corner.lib
# The abstract holds the slice's metal as drawn, without growing or merging
# it. Grown until they merged, as by default, the shapes came too near the
# top's wires at some pins, and the checker marked spacing and end-of-line
# keep-out against them. The pins then get their nets' metal from this file
# (abstract_pins.py), which gives the abstract that the top reads.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_factor 0 $views/bgs_slice_drawn.lef
}
