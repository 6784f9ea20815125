# ============================================================================
# floorplan.tcl : kaunas_bgs6 die, slice arch, keep-out, pockets and pins
# ============================================================================

source flow/common/stage.tcl
source flow/kaunas_bgs/settings.tcl
source flow/kaunas_bgs/views.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_kit_liberty {ss}
read_slice_liberty {ss}
read_kit_lef
read_lef $::env(SLICE_LEF)
read_verilog $build_dir/synth.v
link_design kaunas_bgs
read_top_timing

# Registers become scan cells before the pockets take their units, so the
# groups hold the new cells.
source flow/common/scan_swap.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------
initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

set core     [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set site_w   [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bgs_slice"} {
        regexp {([0-9]+)} [$inst getName] -> index
        dict set slices $index $inst
    }
}
set arch_slices [lsort -integer [lmap {index row column} $slice_arch {set index}]]
if {[lsort -integer [dict keys $slices]] ne $arch_slices} {
    error "the arch places slices $arch_slices, the netlist has [lsort -integer [dict keys $slices]]"
}

set slice_master [[dict get $slices 0] getMaster]
set slice_w [expr {[$slice_master getWidth] / double($dbu)}]
set slice_h [expr {[$slice_master getHeight] / double($dbu)}]

# The top row spans the die between two equal edges. The bottom row holds
# one slice each side of the keep-out and its margin, and a pocket between
# each slice and the die's edge.
foreach {index row column} $slice_arch {
    dict set arch_position $row $column $index
}
set top_columns    [dict size [dict get $arch_position top]]
set bottom_columns [dict size [dict get $arch_position bottom]]
if {$bottom_columns != 2} {
    error "the bottom row holds $bottom_columns slices; the arch needs one each side of the keep-out"
}
set row_span   [expr {$top_columns * $slice_w + ($top_columns - 1) * $channel_width}]
set edge_x     [expr {($die_width - $row_span) / 2.0}]
set edge_y     [expr {($die_height - 2 * $slice_h - $channel_width) / 2.0}]
set keepout_x0 [expr {$keepout_llx - $keepout_margin}]
set keepout_x1 [expr {$keepout_llx + $keepout_size + $keepout_margin}]
set pocket_west [expr {$keepout_x0 - $slice_w - $edge_x}]
set pocket_east [expr {$die_width - $edge_x - $keepout_x1 - $slice_w}]
puts [format "arch: slice %.3f x %.3f um, top row span %.3f um, edges %.3f um (x) and %.3f um (y), bottom pockets %.3f and %.3f um" \
          $slice_w $slice_h $row_span $edge_x $edge_y $pocket_west $pocket_east]
set edge_least [list [expr {$core_margin + [lindex $slice_halo 0]}] [expr {$core_margin + [lindex $slice_halo 1]}]]
if {$edge_x < [lindex $edge_least 0] || $edge_y < [lindex $edge_least 1]} {
    error [format "the arch does not fit the die: edges %.3f and %.3f um, each needs the core margin and the slice halo (%.3f and %.3f um)" \
               $edge_x $edge_y {*}$edge_least]
}
if {$pocket_west < 0 || $pocket_east < 0} {
    error "the bottom row does not fit beside the keep-out: pockets $pocket_west and $pocket_east um"
}

# Snap a coordinate to a grid, rounding up or down
proc snap {value origin step direction} {
    set steps [expr {($value - $origin) / $step}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$origin + $steps * $step}]
}

# First signal pin of the master on a layer of the given direction
proc reference_pin {master direction} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getDirection] eq $direction} {
                    return [list [$mterm getName] [$layer getName]]
                }
            }
        }
    }
    error "[$master getName] has no signal pin on a [string tolower $direction] layer"
}

# Whether a pin's centre lies on a routing track of its layer, across the
# track (x for vertical layers, y for horizontal ones)
proc on_track {iterm layer_name} {
    global block
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set box   [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        set tracks [$grid getGridY]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set origin [lindex $tracks 0]
    set step   [expr {[lindex $tracks 1] - $origin}]
    return [expr {($centre - $origin) % $step == 0}]
}

# Place a slice on the site and row grid, then step along the grid until its
# pins sit on the top's tracks. Under R180 the pin offsets are mirrored, so the
# step count differs from R0.
set pin_v [reference_pin $slice_master VERTICAL]
set pin_h [reference_pin $slice_master HORIZONTAL]
proc place_slice {inst orient x y x_direction y_direction} {
    global core_llx core_lly site_w kit_row_h dbu pin_v pin_h
    $inst setOrient $orient
    set x [snap $x $core_llx $site_w $x_direction]
    set y [snap $y $core_lly $kit_row_h $y_direction]
    set x_step [expr {$x_direction eq "up" ? $site_w : -$site_w}]
    set y_step [expr {$y_direction eq "up" ? $kit_row_h : -$kit_row_h}]
    for {set i 0} {$i < 64} {incr i} {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        if {[on_track [$inst findITerm [lindex $pin_v 0]] [lindex $pin_v 1]]} {
            break
        }
        set x [expr {$x + $x_step}]
    }
    for {set i 0} {$i < 64} {incr i} {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        if {[on_track [$inst findITerm [lindex $pin_h 0]] [lindex $pin_h 1]]} {
            break
        }
        set y [expr {$y + $y_step}]
    }
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

# The top row is placed from the west, the first slice snapped away from the
# edge and the next ones toward their neighbour, so no channel grows past
# its width. The bottom row's slices start at the keep-out's margin and are
# snapped away from it, toward their pockets.
set bottom_y [lindex [place_slice [dict get $slices [dict get $arch_position bottom 0]] R180 \
                          [expr {$keepout_x0 - $slice_w}] $edge_y down up] 1]
place_slice [dict get $slices [dict get $arch_position bottom 1]] R180 $keepout_x1 $edge_y up up
set x $edge_x
set x_direction up
set y [expr {$bottom_y + $slice_h + $channel_width}]
for {set column 0} {$column < $top_columns} {incr column} {
    lassign [place_slice [dict get $slices [dict get $arch_position top $column]] R0 $x $y $x_direction down] x top_y
    set x [expr {$x + $slice_w + $channel_width}]
    set x_direction down
}

# Channels and pins on track
set boxes {}
foreach {index row column} $slice_arch {
    set box [[dict get $slices $index] getBBox]
    dict set boxes $row $column [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    puts [format "slice %d: %-6s row, column %d, %-4s at (%.3f, %.3f)" $index $row $column \
              [[dict get $slices $index] getOrient] {*}[lrange [dict get $boxes $row $column] 0 1]]
}
set widest 0.0
for {set column 0} {$column < $top_columns - 1} {incr column} {
    set gap [expr {[lindex [dict get $boxes top [expr {$column + 1}]] 0] - [lindex [dict get $boxes top $column] 2]}]
    set widest [expr {max($widest, $gap)}]
    puts [format "channel top %d-%d: %.3f um" $column [expr {$column + 1}] $gap]
}
set gap [expr {$top_y - [lindex [dict get $boxes bottom 0] 3]}]
set widest [expr {max($widest, $gap)}]
puts [format "channel between rows: %.3f um" $gap]
if {$widest > $channel_width + 1e-6} {
    error "a channel is $widest um wide, more than $channel_width um"
}

# Neither bottom slice may enter the keep-out or its margin
set west_end [lindex [dict get $boxes bottom 0] 2]
set east_end [lindex [dict get $boxes bottom 1] 0]
puts [format "keep-out margin %.3f to %.3f um, bottom slices end at %.3f and start at %.3f um" \
          $keepout_x0 $keepout_x1 $west_end $east_end]
if {$west_end > $keepout_x0 + 1e-6 || $east_end < $keepout_x1 - 1e-6} {
    error "a bottom slice enters the keep-out or its margin"
}
foreach {index row column} $slice_arch {
    lassign [dict get $boxes $row $column] x0 y0 x1 y1
    if {$x0 < [lindex $edge_least 0] - 1e-6 || $y0 < [lindex $edge_least 1] - 1e-6
        || $x1 > $die_width - [lindex $edge_least 0] + 1e-6 || $y1 > $die_height - [lindex $edge_least 1] + 1e-6} {
        error "slice $index lies within the core margin and its halo of the die's edge"
    }
}

set off_track 0
dict for {index inst} $slices {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        if {![on_track $iterm [$layer getName]]} {
            incr off_track
        }
    }
}
puts "slice pins off the top's tracks: $off_track"
if {$off_track > 0} {
    error "$off_track slice pins are off the top's routing tracks"
}

# The slice's abstract obstructs M1 to M6 and V1 to V5 over its outline by
# itself, so the top adds no blockage over the slices.

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# No cells and no wires below M8 in the square and its margin. M9 and the
# V8 cuts are kept out too, so the M9 straps stop at its edge while the M8
# straps cross it.
set keepout_box [list [expr {$keepout_llx - $keepout_margin}] $keepout_lly \
                      [expr {$keepout_llx + $keepout_size + $keepout_margin}] \
                      [expr {$keepout_lly + $keepout_size + $keepout_margin}]]
create_blockage -region $keepout_box
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 V8 M9} {
    create_obstruction -region $keepout_box -layer $layer
}

# Rows are split around the keep-out, since tapcell would otherwise put taps
# and end caps inside it.
lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] cut_x0 cut_y0 cut_x1 cut_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $cut_y1 || [$box yMax] <= $cut_y0 || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set count  [$row getSiteCount]
    set step   [$site getWidth]
    lassign [$row getOrigin] x y
    odb::dbRow_destroy $row

    set west_sites [expr {($cut_x0 - $x) / $step}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $step
    }
    set east_first [expr {($cut_x1 - $x + $step - 1) / $step}]
    if {$east_first < $count} {
        odb::dbRow_create $block ${name}_east $site [expr {$x + $east_first * $step}] $y $orient \
            HORIZONTAL [expr {$count - $east_first}] $step
    }
}

# ----------------------------------------------------------------------------
# Pockets
# ----------------------------------------------------------------------------
# The stream port registers and FIFOs sit in the south-west pocket, whose
# stream nets come down over u_slice_1 from the pins. The decoder, solver
# control, reductions, divider, splat distributor and slicer sit in the
# centre pocket above the keep-out, between the two bottom slices, where the
# res_* buses arrive. The south-east pocket is left to other cells and spare
# groups, which may use the other pockets too.
set halo_x [lindex $slice_halo 0]
set halo_y [lindex $slice_halo 1]
set south_west_box [list $core_llx $core_lly [expr {[lindex [dict get $boxes bottom 0] 0] - $halo_x}] \
                         [expr {[lindex [dict get $boxes bottom 0] 3] + $halo_y}]]
set centre_box     [list [expr {[lindex [dict get $boxes bottom 0] 2] + $halo_x}] [lindex $keepout_box 3] \
                         [expr {[lindex [dict get $boxes bottom 1] 0] - $halo_x}] \
                         [expr {[lindex [dict get $boxes bottom 0] 3] + $channel_width / 2.0}]]

# Registers and clock gates keep their unit in their names, logic cells do
# not. A logic cell joins a pocket when every register, block or port that
# it feeds belongs to that pocket's units.
proc unit_of {inst} {
    global pockets pocket_stream_registers
    foreach pattern $pocket_stream_registers {
        if {[string match $pattern [$inst getName]]} {
            return south_west
        }
    }
    if {![regexp {^([^./]+)[./]} [$inst getName] -> unit]} {
        return ""
    }
    foreach {pocket box patterns} $pockets {
        foreach pattern $patterns {
            if {[string match $pattern $unit]} {
                return $pocket
            }
        }
    }
    return ""
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$inst findITerm CLK] eq "NULL"}]
}

# Mark with a label every logic cell in the cones that drive the given nets
proc mark_cones {label nets} {
    global marks
    set pending $nets
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            if {![$driver isOutputSignal] || ![is_logic $inst] || [dict exists $marks $inst $label]} {
                continue
            }
            dict set marks $inst $label 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
}

set pockets [list \
    south_west $south_west_box $pocket_stream_units \
    centre     $centre_box     $pocket_centre_units]

set marks   {}
set members {}
set others  {}
foreach inst [$block getInsts] {
    if {[is_logic $inst]} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    set pocket [unit_of $inst]
    if {$pocket eq ""} {
        lappend others {*}$inputs
    } else {
        dict lappend members $pocket $inst
        mark_cones $pocket $inputs
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        lappend others [$bterm getNet]
    }
}
mark_cones other $others
dict for {inst labels} $marks {
    if {[dict size $labels] == 1 && ![dict exists $labels other]} {
        dict lappend members [lindex [dict keys $labels] 0] $inst
    }
}

foreach {pocket box patterns} $pockets {
    if {![dict exists $members $pocket]} {
        error "no cell belongs to the $pocket pocket ($patterns)"
    }
    foreach pattern $patterns {
        set found 0
        foreach inst [dict get $members $pocket] {
            if {[regexp {^([^./]+)[./]} [$inst getName] -> unit] && [string match $pattern $unit]} {
                set found 1
                break
            }
        }
        if {!$found} {
            error "no cell of the $pocket pocket matches $pattern"
        }
    }

    # Every wire from the west enters the centre pocket at its top west
    # corner, beside u_slice_0, and every wire from the east at the other.
    # The pocket's own cells keep out of both corners, which the turning
    # wires fill.
    set region [odb::dbRegion_create $block $pocket]
    $region setRegionType INCLUSIVE
    lassign $box llx lly urx ury
    if {$pocket eq "centre"} {
        lassign $centre_corner corner_w corner_h
        set parts [list [list $llx $lly [expr {$llx + $corner_w}] [expr {$ury - $corner_h}]] \
                        [list [expr {$llx + $corner_w}] $lly [expr {$urx - $corner_w}] $ury] \
                        [list [expr {$urx - $corner_w}] $lly $urx [expr {$ury - $corner_h}]]]
    } else {
        set parts [list $box]
    }
    foreach part $parts {
        odb::dbBox_create $region {*}[lmap value $part {expr {round($value * $dbu)}}]
    }
    set group [odb::dbGroup_create $region $pocket]
    set area 0.0
    foreach inst [dict get $members $pocket] {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    lassign $box llx lly urx ury
    puts [format "pocket %s: %.1f x %.1f um, %d cells, %.0f um2 of cells, %.0f%% full" $pocket \
              [expr {$urx - $llx}] [expr {$ury - $lly}] [llength [dict get $members $pocket]] $area \
              [expr {100.0 * $area / (($urx - $llx) * ($ury - $lly))}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Stream ports stand on the north edge over u_slice_1, at the die's west
# end, and their nets reach the south-west pocket on M7 over the slice and
# across the row channel. The core clock, its reset and the phase enter above
# the channel between the second and third slice of the top row, which leads
# straight down to the centre pocket. Test ports sit on the west edge at the
# channel between the rows, where the scan chains run. The pin placer
# chooses each pin's place within its region.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            error "no port matches $pattern"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set stream_x0 [expr {ceil($core_llx)}]
set stream_x1 [expr {floor([lindex [dict get $boxes top 0] 2])}]
set core_x0   [expr {ceil([lindex [dict get $boxes top 1] 2])}]
set core_x1   [expr {floor([lindex [dict get $boxes top 2] 0])}]
set test_y0   [expr {ceil([lindex [dict get $boxes bottom 0] 3])}]
set test_y1   [expr {floor($top_y)}]

set regions [list $stream_ports top $stream_x0 $stream_x1 \
                  $core_ports   top $core_x0   $core_x1 \
                  $test_ports   left $test_y0  $test_y1]
set region_pins 0
foreach {patterns edge low high} $regions {
    set names [port_names $patterns]
    set_io_pin_constraint -pin_names $names -region $edge:$low-$high
    incr region_pins [llength $names]
    puts [format "pin region %-4s %7.2f to %7.2f um: %d pins" $edge $low $high [llength $names]]
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$region_pins != $signal_ports} {
    error "$region_pins pins have a region, but the top has $signal_ports signal ports"
}

# Release 3.1 keeps the pins of release 3.0, which the pin placer chose
# within these regions. Each pin stands where the LEF of release 3.0 has it
# (release_3_0_pins.tcl), since the placer moves most of them on a new
# netlist.
source flow/kaunas_bgs6/release_3_0_pins.tcl
set placed_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![dict exists $release_3_0_pins $name]} {
        error "port $name has no place in the pin table of release 3.0"
    }
    lassign [dict get $release_3_0_pins $name] layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed_pins
}
if {$placed_pins != [dict size $release_3_0_pins]} {
    error "$placed_pins ports placed, but the pin table of release 3.0 has [dict size $release_3_0_pins]"
}
puts "pins placed as in release 3.0: $placed_pins"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

save_stage floorplan
