# ============================================================================
# pdn.tcl : kaunas_bgs power grid, M1 rails to M9 straps
# ============================================================================

source flow/common/stage.tcl
source flow/kaunas_bgs/settings.tcl
source flow/kaunas_bgs/views.tcl

open_top_stage floorplan {ss}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails and the M5/M6 mesh feed the top's own cells in the channels and
# pockets, and M7 joins them to the upper grid.
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 has twice the platform's width and density. With the platform's M5 the
# top's own cells above the keep-out dropped 2.7% in the placement estimate,
# against the specification's 1.8%. With this one they drop 1.3%.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 1.134 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_core_width \
    -spacing [expr {$m7_core_pitch / 2.0 - $m7_core_width}] -pitch $m7_core_pitch -offset 2.5

# The upper straps follow the bump pattern from the die origin. The first
# strap inside the core is VSS, 3.75 um into the first period.
set upper_spacing [expr {$upper_pitch / 2.0 - $upper_width}]
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing \
    -pitch $upper_pitch -offset [expr {$upper_vss_centre - $core_lly}]
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing \
    -pitch $upper_pitch -offset [expr {$upper_vss_centre - $core_llx}]

# Cut pitches keep the V6 and V8 arrays at the deck's spacing, which
# pdngen's default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------------
# M7 straps over each slice land on its M6 supply pins at the positions that
# the slice's own sign-off takes as its sources. The set is symmetric about
# the slice's vertical centre line, net for net, so it lands on the same
# points under R0 and R180. VDD and VSS are drawn as separate stripe sets,
# because pdngen draws whole pairs and would add a VSS strap past the last VDD.
source flow/common/grid.tcl
set slice_master [[ord::get_db] findMaster bgs_slice]
set slice_w [expr {[$slice_master getWidth] / double($dbu)}]
set m7_straps {}
foreach strap [grid_m7_straps $slice_w] {
    dict lappend m7_straps {*}$strap
}

define_pdn_grid -name slice -macro -cells bgs_slice -voltage_domains CORE
foreach net_name {VDD VSS} {
    set positions [dict get $m7_straps $net_name]
    add_pdn_stripe -grid slice -layer M7 -nets $net_name -width $grid_m7_width -pitch $grid_m7_pitch \
        -offset [lindex $positions 0] -number_of_straps [llength $positions]
}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

# The core grid's M5 and M6 straps must stop at the slices. Obstructions of
# the top over each slice keep them out while pdngen runs.
set slice_covers {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $slice_master} {
        set box [$inst getBBox]
        foreach layer {M5 M6} {
            lappend slice_covers [odb::dbObstruction_create $block [$tech findLayer $layer] \
                                      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# The top has no supply pins, since its bumps are the only entry, so the
# check takes the grid without terminals.
pdngen
foreach cover $slice_covers {
    odb::dbObstruction_destroy $cover
}
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# ----------------------------------------------------------------------------
# Straps against the bump pattern
# ----------------------------------------------------------------------------
# The sign-off sources are computed from settings.tcl alone, so every M9
# strap must sit where that pattern puts it, and none may cross the keep-out.
set keepout_top [expr {$keepout_lly + $keepout_size + $keepout_margin}]
set keepout_x0  [expr {$keepout_llx - $keepout_margin}]
set keepout_x1  [expr {$keepout_llx + $keepout_size + $keepout_margin}]
set misplaced 0
set m9_count  0
foreach net_name {VDD VSS} centre [list $upper_vdd_centre $upper_vss_centre] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            incr m9_count
            set x  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y0 [expr {[$box yMin] / double($dbu)}]
            set phase [expr {fmod($x - $centre, $upper_pitch)}]
            if {abs($phase) > 0.001 && abs($phase - $upper_pitch) > 0.001} {
                puts "misplaced $net_name M9 strap at x $x"
                incr misplaced
            }
            if {$x > $keepout_x0 && $x < $keepout_x1 && $y0 < $keepout_top} {
                puts "$net_name M9 strap at x $x crosses the keep-out"
                incr misplaced
            }
        }
    }
}
puts "M9 straps: $m9_count, off the bump pattern or over the keep-out: $misplaced"
if {$m9_count == 0 || $misplaced > 0} {
    error "the M9 straps do not follow the bump pattern"
}

# ----------------------------------------------------------------------------
# Landings on the slices
# ----------------------------------------------------------------------------
# Every slice must see the same V6 landings, net for net, in its own frame,
# and each one must lie on a strap that the slice's sources expect.
set reference ""
set half_strap [expr {round($grid_m7_width / 2.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice_master} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set turned [expr {[$inst getOrient] eq "R180"}]
    set landings {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach via [$swire getWires] {
                if {![$via isVia]} {
                    continue
                }
                if {[$via getTechVia] ne "NULL"} {
                    set bottom [[$via getTechVia] getBottomLayer]
                } else {
                    set bottom [[$via getBlockVia] getBottomLayer]
                }
                if {[$bottom getName] ne "M6"} {
                    continue
                }
                lassign [$via getViaXY] x y
                if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
                    continue
                }
                if {$turned} {
                    lappend landings [list $net_name [expr {$x1 - $x}] [expr {$y1 - $y}]]
                } else {
                    lappend landings [list $net_name [expr {$x - $x0}] [expr {$y - $y0}]]
                }
            }
        }
    }
    set landings [lsort $landings]
    foreach landing $landings {
        lassign $landing net_name x
        set expected 0
        foreach position [dict get $m7_straps $net_name] {
            if {abs($x - round($position * $dbu)) <= $half_strap} {
                set expected 1
            }
        }
        if {!$expected} {
            error "a $net_name landing on [$inst getName] lies off the straps that the slice expects"
        }
    }

    # The top's own straps below M7 must stop at the slice, whose abstract
    # may leave gaps in its obstructions.
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getRoutingLevel] >= 7} {
                    continue
                }
                if {[$wire xMax] > $x0 && [$wire xMin] < $x1 && [$wire yMax] > $y0 && [$wire yMin] < $y1} {
                    error "a [[$wire getTechLayer] getName] strap of $net_name runs over [$inst getName]"
                }
            }
        }
    }
    puts "[$inst getName] ([$inst getOrient]): [llength $landings] landings"
    if {[llength $landings] == 0} {
        error "no M7 strap lands on [$inst getName]"
    }
    if {$reference eq ""} {
        set reference $landings
    } elseif {$landings ne $reference} {
        error "the M7 landings on [$inst getName] differ from those on the other slices"
    }
}

save_stage pdn
