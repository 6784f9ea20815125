# ============================================================================
# views.tcl : hardened slice views read at the top
# ============================================================================

# The slice's LEF abstract and one Liberty file a corner, written by the
# slice flow after its placement. The LEF goes into the floorplan database
# and travels with it; the Liberty is read again by every stage.
proc read_slice_liberty {corners} {
    foreach corner $corners {
        set variable SLICE_LIB_[string toupper $corner]
        if {![info exists ::env($variable)]} {
            error "$variable is not set, so the slice has no $corner timing view"
        }
        read_liberty -corner $corner $::env($variable)
    }
}

# Every stage after the floorplan
proc open_top_stage {previous corners} {
    global build_dir
    read_kit_liberty $corners
    read_slice_liberty $corners
    read_db $build_dir/$previous.odb
    read_timing
}
