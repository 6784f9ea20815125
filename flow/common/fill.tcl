# ============================================================================
# fill.tcl : fill of every row, with a check for empty sites
# ============================================================================

# Fill of each threshold flavour, so every gap gets the implant of its
# neighbours. Every site of every row must then hold a cell, or a well can
# lose its tap. Placement blockages must be gone, since fill keeps out of
# them.
proc fill_rows {} {
    global kit_vt_flavours kit_fill_cells
    set fill_cells {}
    foreach vt $kit_vt_flavours {
        foreach cell $kit_fill_cells {
            lappend fill_cells [regsub {_R$} $cell _$vt]
        }
    }
    filler_placement $fill_cells
    global_connect
    check_placement

    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
        }
    }
    set empty [expr {($row_area - $cell_area) / $dbu / $dbu}]
    puts [format "rows %.1f um2, cells %.1f um2, left empty %.3f um2" \
        [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] $empty]
    if {abs($empty) > 0.001} {
        error "fill leaves [format %.3f $empty] um2 of the rows empty"
    }
}
