# ============================================================================
# kit.tcl : ASAP7 files, corners and cell choices
# ============================================================================

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir  $kit_dir/lib/NLDM
set kit_lef_dir  $kit_dir/lef

set kit_site     asap7sc7p5t
set kit_row_h    0.270
set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# RVT comes first, and the tap, tie and fill cells are taken from it.
set kit_vt_flavours {R L SL}

set kit_cell_lefs {}
foreach vt $kit_vt_flavours {
    lappend kit_cell_lefs $kit_lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Memory macro
# ----------------------------------------------------------------------------
# The kit ships one typical view of the SRAM. It is read at every corner,
# where the constraints derate it.
set kit_sram        fakeram_256x64
set kit_sram_lef    $kit_lef_dir/$kit_sram.lef
set kit_sram_lib    $kit_lib_dir/$kit_sram.lib

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# corner  library suffix  voltage  temperature
set kit_corners {
    ss  SS  0.63  100
    tt  TT  0.70  25
    ff  FF  0.77  0
}

proc kit_liberty {corner} {
    global kit_lib_dir kit_vt_flavours kit_corners kit_sram_lib
    set suffix [lindex $kit_corners [expr {[lsearch -exact $kit_corners $corner] + 1}]]
    set files {}
    foreach vt $kit_vt_flavours {
        set tag ${vt}VT
        lappend files $kit_lib_dir/asap7sc7p5t_AO_${tag}_${suffix}_nldm_211120.lib.gz
        lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${tag}_${suffix}_nldm_220122.lib.gz
        lappend files $kit_lib_dir/asap7sc7p5t_OA_${tag}_${suffix}_nldm_211120.lib.gz
        lappend files $kit_lib_dir/asap7sc7p5t_SIMPLE_${tag}_${suffix}_nldm_211120.lib.gz
        lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${tag}_${suffix}_nldm_220123.lib
    }
    lappend files $kit_sram_lib
    return $files
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# Fractional-drive cells crowd M1 pin access and are kept out everywhere.
# DFFHQx4 has no scan twin, and the set/reset flop none without a reset, so
# every register maps to DFFHQN and is swapped for SDFH after the floorplan.
set kit_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4*
    DFFLQx4*
    DFFASRHQN*
}

set kit_tap_cell   TAPCELL_ASAP7_75t_R
set kit_tie_hi     {TIEHIx1_ASAP7_75t_R H}
set kit_tie_lo     {TIELOx1_ASAP7_75t_R L}
set kit_fill_cells {
    FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R
    DECAPx2_ASAP7_75t_R
    DECAPx4_ASAP7_75t_R
    DECAPx6_ASAP7_75t_R
    DECAPx10_ASAP7_75t_R
}

# Scan twin of each register cell, by drive
set kit_scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

# ----------------------------------------------------------------------------
# Layouts for the GDS
# ----------------------------------------------------------------------------
# The kit ships no layout of the SRAM, which stays an empty cell.
set kit_lyt         $kit_dir/KLayout/asap7.lyt
set kit_cell_gds    {}
foreach vt $kit_vt_flavours {
    lappend kit_cell_gds $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set kit_empty_cells {fakeram_.*}
