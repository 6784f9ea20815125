# ============================================================================
# pins.tcl : bgs_slice port placement by edge
# ============================================================================

source flow/common/stage.tcl
source flow/bgs_slice/settings.tcl

open_stage pdn ss

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Ports by edge
# ----------------------------------------------------------------------------
set ports_on {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {edge patterns} $slice_pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    if {$side eq ""} {
        error "port $name has no edge"
    }
    dict lappend ports_on $side $name
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
# A speed grade is a drop-in for release 1.1, so each signal pin goes where
# that release's table has it (slice_pin_table in the grade's settings).
if {[info exists slice_pin_table]} {
    source $slice_pin_table
    set signal_ports [concat {*}[dict values $ports_on]]
    if {[lsort $signal_ports] ne [lsort [dict keys $release_1_1_pins]]} {
        error "the signal ports differ from the pins of $slice_pin_table"
    }
    foreach name $signal_ports {
        lassign [dict get $release_1_1_pins $name] layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    }
    puts "pins placed as in release 1.1: [llength $signal_ports]"
} else {
    # Halo ports
    # Each bit of halo_hi_out sits at the height of the same bit of halo_lo_in,
    # and halo_hi_in at that of halo_lo_out, so that the links between two slices
    # of one row run straight across the channel. The group is centred on the
    # datapath band below the SRAMs.
    set west_slots {}
    set east_slots {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend west_slots "halo_lo_in\[$bit\]"
        lappend east_slots "halo_hi_out\[$bit\]"
    }
    lappend west_slots halo_lo_present
    lappend east_slots halo_hi_present
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend west_slots "halo_lo_out\[$bit\]"
        lappend east_slots "halo_hi_in\[$bit\]"
    }
    if {[lsort [concat $west_slots $east_slots]] ne [lsort [concat [dict get $ports_on left] [dict get $ports_on right]]]} {
        error "halo ports differ from the slots"
    }

    set band_top $slice_height
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $kit_sram} {
            set band_top [expr {min($band_top, double([lindex [$inst getLocation] 1]) / $dbu)}]
        }
    }

    # Four M4 tracks between halo ports, on the M4 track grid
    set track_m4  [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 0]
    set pitch_m4  [expr {double([lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]) / $dbu}]
    set offset_m4 [expr {double($track_m4) / $dbu}]
    set slot_pitch [expr {4 * $pitch_m4}]
    set group_height [expr {([llength $west_slots] - 1) * $slot_pitch}]
    set first_slot [expr {$band_top / 2.0 - $group_height / 2.0}]
    set first_slot [expr {$offset_m4 + round(($first_slot - $offset_m4) / $pitch_m4) * $pitch_m4}]

    for {set slot 0} {$slot < [llength $west_slots]} {incr slot} {
        set y [expr {$first_slot + $slot * $slot_pitch}]
        place_pin -pin_name [lindex $west_slots $slot] -layer $slice_pin_layer_h \
            -location [list 0 $y] -force_to_die_boundary
        place_pin -pin_name [lindex $east_slots $slot] -layer $slice_pin_layer_h \
            -location [list $slice_width $y] -force_to_die_boundary
    }

    # South edge
    # Everything that faces the top goes on the south edge. Its order is left to
    # the pin placer, which follows the trial placement of the cells.
    set_io_pin_constraint -region bottom:* -pin_names [dict get $ports_on bottom]
    place_pins -hor_layers $slice_pin_layer_h -ver_layers $slice_pin_layer_v -corner_avoidance 2.0
}

save_stage pins
