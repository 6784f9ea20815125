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

# Constraints and parasitics of the level, after the design is read. A
# constraint that names nothing, or an endpoint that no constraint reaches,
# stops the stage. The SDC holds scan_en and test_mode by case analysis in
# each mode. The layout frees them after that check, so that one pass of
# repair sees the shift paths (SI to D) as well as the functional ones.
proc read_timing {} {
    global build_dir

    # The timer reports differences between the corners' libraries when it
    # first builds its graph. That is done here, ahead of the SDC, so those
    # lines are not taken for faults of the constraints.
    report_worst_slack -max

    tee -variable sdc_log "read_sdc $::env(SDC)"
    if {[regexp {\[(WARNING|ERROR) } $sdc_log]} {
        error "the constraints name objects that do not exist or do nothing"
    }
    file mkdir $build_dir/reports
    set report $build_dir/reports/unconstrained.txt
    check_setup -unconstrained_endpoints -verbose > $report

    # Scan inputs stay open from the swap to the stitching and count as none
    set channel [open $report]
    set unconstrained 0
    foreach line [split [read $channel] "\n"] {
        set pin [string trim $line]
        if {$pin eq "" || [string match Warning:* $pin]} {
            continue
        }
        if {[string match */SI $pin] && [[sta::sta_to_db_pin [get_pins $pin]] getNet] eq "NULL"} {
            continue
        }
        incr unconstrained
    }
    close $channel
    if {$unconstrained > 0} {
        error "$unconstrained unconstrained endpoints, listed in $report"
    }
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

# Cells added since the grid was built get their supply pins here, and a
# supply pin left open stops the stage. The .def is for the picture, the
# checks and sign-off, which cannot read the router's database.
proc save_stage {stage} {
    global build_dir
    set block [ord::get_db_block]
    if {[$block findNet VDD] ne "NULL"} {
        global_connect
        set open 0
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                    incr open
                }
            }
        }
        if {$open > 0} {
            error "$open supply pins unconnected"
        }
    }
    write_db  $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}
