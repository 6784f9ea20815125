# ============================================================================
# stage.tcl : opening and saving a layout stage
# ============================================================================

source flow/common/kit.tcl

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

proc read_kit_liberty {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [kit_liberty $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_kit_lef {} {
    global kit_tech_lef kit_cell_lefs kit_sram_lef
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    read_lef $kit_sram_lef
}

# Constraints and parasitics of the level, after the design is read. The SDC
# holds scan_en and test_mode by case analysis in each mode. The layout frees
# them again, so that one pass of repair sees the shift paths (SI to D) as
# well as the functional ones and pads their hold.
proc read_timing {} {
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports {scan_en test_mode}]
    source flow/common/rc.tcl
}

# Every stage continues from the database of the one before it
proc open_stage {previous corners} {
    global build_dir
    read_kit_liberty $corners
    read_db $build_dir/$previous.odb
    read_timing
}

# The .def is for the picture, the checks and sign-off, which cannot read the
# router's database.
proc save_stage {stage} {
    global build_dir
    write_db  $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}
