# ============================================================================
# macros.tcl : SRAM pairs, row cuts, taps and channel mouths
# ============================================================================

source flow/common/stage.tcl
source flow/bgs_slice/settings.tcl

open_stage floorplan ss

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# SRAMs by bank index
# ----------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $kit_sram} {
        continue
    }
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
        error "no bank index in [$inst getName]"
    }
    lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
    error "expected 8 SRAMs, found [llength $banks]"
}

set master [[lindex $banks 0 1] getMaster]
set sram_w [expr {double([$master getWidth]) / $dbu}]
set sram_h [expr {double([$master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Facing pairs
# ----------------------------------------------------------------------------
# All SRAM pins are on the west edge, so the west SRAM of a pair is mirrored
# (MY) and both face the channel between them. The west pair stands on the
# west edge of the die, the east pair on the east edge, and the room left
# between their backs takes logic. Banks 0-3 fill the north row and banks
# 4-7 the row below it, west to east.

# Both SRAM rows sit on whole M4 pitches, which puts the pins on M4 tracks.
# The rows stand apart by a gap, because the lowest pin of a north SRAM lies
# 60 nm above its edge, and a wire into it broke M4 spacing to the M4
# obstruction of an abutting south SRAM.
set pitch_m4 [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set row_north [expr {floor(($slice_height - $sram_h) / $pitch_m4) * $pitch_m4}]
set row_south [expr {floor(($row_north - $sram_h - $slice_sram_row_gap) / $pitch_m4) * $pitch_m4}]
set row_y [list $row_north $row_south]

set pair_width [expr {2 * $sram_w + $slice_channel}]
set pair_x [list 0.0 [expr {$slice_width - $pair_width}]]

foreach entry $banks {
    lassign $entry index inst
    set row    [expr {$index / 4}]
    set column [expr {$index % 4}]
    set pair   [expr {$column / 2}]
    if {$column % 2 == 0} {
        set x [lindex $pair_x $pair]
        set orient MY
    } else {
        set x [expr {[lindex $pair_x $pair] + $sram_w + $slice_channel}]
        set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list $x [lindex $row_y $row]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
lassign $slice_macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------
set mouth_top [lindex $row_y 1]
set mouth_bottom [expr {$mouth_top - $slice_mouth_height}]
foreach x $pair_x {
    set channel_left [expr {$x + $sram_w}]
    set channel_right [expr {$channel_left + $slice_channel}]
    create_blockage -region [list $channel_left $mouth_bottom $channel_right $mouth_top] -soft
}

# ----------------------------------------------------------------------------
# Room for hold buffers
# ----------------------------------------------------------------------------
# The strip starts past the end caps of the cut rows, which are fixed cells
# and may not lie under a blockage. Two cap widths cover the caps' snap to
# the site grid.
lassign $slice_pin_strip strip_width strip_density
set cap_width [expr {double([[[ord::get_db] findMaster $kit_tap_cell] getWidth]) / $dbu}]
set strip_gap [expr {$halo_x + 2 * $cap_width}]
foreach entry $banks {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set y1 [expr {double([$box yMin]) / $dbu}]
    set y2 [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {double([$box xMax]) / $dbu + $strip_gap}]
        set x2 [expr {$x1 + $strip_width}]
    } else {
        set x2 [expr {double([$box xMin]) / $dbu - $strip_gap}]
        set x1 [expr {$x2 - $strip_width}]
    }
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $strip_density
}

save_stage macros
