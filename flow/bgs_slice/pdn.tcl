# ============================================================================
# pdn.tcl : bgs_slice power grid, M1 rails to M6 pins
# ============================================================================

source flow/common/stage.tcl
source flow/bgs_slice/settings.tcl

open_stage macros ss

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M6 strap placement
# ----------------------------------------------------------------------------
# Strap centres sit at c + k p/2 with 2c = H mod p, so the pattern maps onto
# itself, net for net, when the slice is turned by 180 degrees. A first
# centre too close to the edge moves up half a pitch, which keeps that.
# The offset of a strap is that of its centre line, not its edge.
set m6_half  [expr {$slice_m6_pitch / 2.0}]
set m6_first [expr {fmod($slice_height, $slice_m6_pitch) / 2.0}]
if {$m6_first < $slice_m6_width} {
    set m6_first [expr {$m6_first + $m6_half}]
}
set m6_spacing [expr {$m6_half - $slice_m6_width}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $slice_m5_width -spacing $slice_m5_spacing \
    -pitch $slice_m5_pitch -offset $slice_m5_offset
add_pdn_stripe -grid core -layer M6 -width $slice_m6_width -spacing $m6_spacing \
    -pitch $slice_m6_pitch -offset $m6_first
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# SRAM supply pins are M4 bars across the macro, joined by the core's M5.
lassign $slice_macro_halo halo_x halo_y
define_pdn_grid -name sram -macro -cells $kit_sram -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The rails end on the die edge, where the grid also makes M1 and M2 pin
# shapes. The top joins the slice on M6 alone, so each supply pin is rebuilt
# from its M6 shapes.
foreach net {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set keep {}
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M6"} {
                    lappend keep [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
            if {[llength $keep] > 0} {
                set bpin [odb::dbBPin_create $bterm]
                foreach shape $keep {
                    odb::dbBox_create $bpin {*}$shape
                }
                $bpin setPlacementStatus FIRM
            }
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
