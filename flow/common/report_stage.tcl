# ============================================================================
# report_stage.tcl : cell count, utilization and slack of a stage
# ============================================================================

# Cells exclude taps, fill and decap. Utilization counts every standard
# cell, taps included but not fill, and the macros over the core.
proc report_stage {stage} {
    global build_dir
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set area_unit [expr {double($dbu) * $dbu}]

    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macros 0
    set macro_area 0.0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $area_unit}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {[regexp {^TAPCELL} [$master getName]]} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $area_unit}]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

    file mkdir $build_dir/reports
    set report [open $build_dir/reports/$stage.txt w]
    foreach line [list \
        [format "%-22s %12d" cells $cells] \
        [format "%-22s %12.1f" cell_area_um2 $cell_area] \
        [format "%-22s %12.1f" tap_area_um2 $tap_area] \
        [format "%-22s %12d" macros $macros] \
        [format "%-22s %12.1f" macro_area_um2 $macro_area] \
        [format "%-22s %12.1f" core_area_um2 $core_area] \
        [format "%-22s %12.2f" utilization_pct $utilization] \
        [format "%-22s %12.2f" slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]] \
        [format "%-22s %12.1f" wns_ps [sta::worst_slack -max]] \
        [format "%-22s %12.1f" tns_ps [sta::total_negative_slack -max]] \
        [format "%-22s %12.1f" hold_wns_ps [sta::worst_slack -min]]] {
        puts $line
        puts $report $line
    }
    close $report
    report_checks -path_delay max -group_path_count 10 > $build_dir/reports/${stage}_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${stage}_drv.txt
}
