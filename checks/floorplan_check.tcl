# ============================================================================
# floorplan_check.tcl : placed layout against floorplan and scan targets
# ============================================================================
# Run by the open layout tool on a DEF, with CHECK_LEVEL, CHECK_DEF and
# CHECK_NETLIST (the synthesized netlist) in the environment. The targets
# are those of checks/targets/LEVEL.tcl. The spare inventory of the same
# stage is read from spares/STAGE.csv beside the DEF, or from CHECK_SPARES.
# Exit 1 on any failure, 2 when the check itself cannot run.

set passes   0
set failures 0
set first_failure ""
set summary [format "%s %s" [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "no level"}] \
                 [expr {[info exists ::env(CHECK_DEF)] ? [file tail $::env(CHECK_DEF)] : "no DEF"}]]

proc pass {message} {
    global passes
    incr passes
    puts "pass  $message"
}

proc fail {message} {
    global failures first_failure
    incr failures
    if {$first_failure eq ""} {
        set first_failure $message
    }
    puts "FAIL  $message"
}

# Names of the spare inventory, with the count of its flip-flops
proc read_spares {path} {
    if {![file readable $path]} {
        error "no spare inventory $path"
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[lindex $lines 0] ne "name,kind,group,master,x_um,y_um"} {
        error "$path starts with '[lindex $lines 0]', not the inventory header"
    }
    set names {}
    set flops 0
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != 6 || [lindex $fields 0] eq ""} {
            error "$path has an unreadable line '$line'"
        }
        dict set names [lindex $fields 0] 1
        if {[lindex $fields 1] eq "dff"} {
            incr flops
        }
    }
    return [list $names $flops]
}

proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
    } else {
        fail $message
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    return [$layer getRoutingLevel]
}

proc is_pass_through {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Loads of a net, looking through buffers and inverters, with the largest
# fanout met on the way
proc loads_of {net} {
    set loads {}
    set bterms {}
    set widest 0
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            incr fanout
            set inst [$iterm getInst]
            if {[is_pass_through $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend bterms [$bterm getName]
                incr fanout
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    return [list $loads $bterms $widest]
}

proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[regexp {^ICG} [[$driver getMaster] getName]]} {
            set iterm [$driver findITerm CLK]
        } elseif {[is_pass_through $driver]} {
            set iterm [$driver findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc overlaps {box rect} {
    lassign $rect x1 y1 x2 y2
    return [expr {[um [$box xMax]] > $x1 && [um [$box xMin]] < $x2 &&
                  [um [$box yMax]] > $y1 && [um [$box yMin]] < $y2}]
}

# Rectangle {x1 y1 x2 y2} in um of a database box
proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc rects_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax2 > $bx1 && $ax1 < $bx2 && $ay2 > $by1 && $ay1 < $by2}]
}

# Layers that a routing keep-out holds free: routing layers below the top
# layer named, and the cuts whose lower metal is one of them
proc keepout_layers {top} {
    set level [layer_level $top]
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            if {[$layer getRoutingLevel] < $level} {
                lappend layers [$layer getName]
            }
        } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" &&
                  [[$layer getLowerLayer] getRoutingLevel] >= 1 &&
                  [[$layer getLowerLayer] getRoutingLevel] < $level} {
            lappend layers [$layer getName]
        }
    }
    return $layers
}

# Routed shapes of a net as {layer x1 y1 x2 y2} in um: segments between the
# points of its wire, and each via on its cut layer
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == 12} {
            break
        }
        switch -- $opcode {
            0 - 1 - 2 {
                set layer [[$decoder getLayer] getName]
                set last ""
            }
            4 - 5 {
                set point [$decoder getPoint]
                if {$last ne ""} {
                    lassign $last x1 y1
                    lassign $point x2 y2
                    lappend shapes [list $layer [um [expr {min($x1, $x2)}]] [um [expr {min($y1, $y2)}]] \
                                                [um [expr {max($x1, $x2)}]] [um [expr {max($y1, $y2)}]]]
                }
                set last [lrange $point 0 1]
            }
            6 - 7 {
                set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                foreach box [$via getBoxes] {
                    set cut [$box getTechLayer]
                    if {$cut ne "NULL" && [$cut getType] eq "CUT" && $last ne ""} {
                        lassign $last x y
                        lappend shapes [list [$cut getName] [um $x] [um $y] [um $x] [um $y]]
                    }
                }
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
            }
        }
    }
    return $shapes
}

if {[catch {

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------
    set level $::env(CHECK_LEVEL)
    source flow/common/kit.tcl
    source checks/targets/$level.tcl

    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    read_lef $kit_sram_lef
    if {[info exists target_extra_lefs]} {
        foreach lef $target_extra_lefs {
            read_lef $lef
        }
    }
    read_def $::env(CHECK_DEF)

    if {[info exists ::env(CHECK_SPARES)]} {
        set spare_path $::env(CHECK_SPARES)
    } else {
        set spare_path [file join [file dirname $::env(CHECK_DEF)] spares [file rootname [file tail $::env(CHECK_DEF)]].csv]
    }
    lassign [read_spares $spare_path] spare_names spare_flops

    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set die   [$block getDieArea]
    set die_w [um [$die dx]]
    set die_h [um [$die dy]]
    set core  [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

    # A keep-out square at the middle of the south edge, with its margin
    # on the three inner sides, is placed on this die
    if {[info exists target_south_keepout]} {
        lassign $target_south_keepout size margin
        set x1 [expr {[um [$die xMin]] + ($die_w - $size) / 2.0 - $margin}]
        set y1 [um [$die yMin]]
        set target_keepouts [list [list $x1 $y1 [expr {$x1 + $size + 2 * $margin}] [expr {$y1 + $size + $margin}]]]
        set target_routing_keepouts $target_keepouts
    }

    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        } else {
            lappend cells $inst
        }
    }

    # ------------------------------------------------------------------------
    # Utilization
    # ------------------------------------------------------------------------
    # The synthesized netlist is read as text: each line that opens an
    # instance of a known cell adds that cell's area.
    set netlist [open $::env(CHECK_NETLIST)]
    set text [read $netlist]
    close $netlist
    set synth_area 0.0
    set synth_cells 0
    foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $text] {
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} {
            continue
        }
        incr synth_cells
        set synth_area [expr {$synth_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
    }
    if {$synth_cells == 0} {
        error "no cells read from $::env(CHECK_NETLIST)"
    }
    set synth_pct [expr {100.0 * $synth_area / $core_area}]
    lassign $target_utilization nominal band
    expect {abs($synth_pct - $nominal) <= $band} \
        [format "utilization of the synthesized netlist %.1f%% (target %.1f +- %.1f)" $synth_pct $nominal $band]

    # Fill and decap cells are left out, so that the routed DEF of a
    # metal-only change, which has no placed stage, is held to the same bound
    # as a placed one.
    set fill_masters {}
    foreach vt $kit_vt_flavours {
        foreach cell $kit_fill_cells {
            dict set fill_masters [regsub {_R$} $cell _$vt] 1
        }
    }
    set placed_area 0.0
    set fill_count 0
    foreach inst [concat $macros $cells] {
        if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
            incr fill_count
            continue
        }
        set box [$inst getBBox]
        set placed_area [expr {$placed_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set placed_pct [expr {100.0 * $placed_area / $core_area}]
    expect {$placed_pct <= $target_placed_utilization} \
        [format "placed utilization %.1f%% (at most %.1f)%s" $placed_pct $target_placed_utilization \
             [expr {$fill_count > 0 ? ", $fill_count fill cells left out" : ""}]]

    set unplaced 0
    foreach inst [concat $macros $cells] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    expect {$unplaced == 0} "$unplaced instances unplaced"

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------
    # Each macro's signal pins must face the channel that it shares with the
    # other macro of its pair.
    set illegal 0
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] ||
            [$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            incr illegal
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $macro && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
                [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
                incr illegal
            }
        }
    }
    expect {$illegal == 0} "[llength $macros] macros fixed inside the die without overlap ($illegal faults)"

    set facing {}
    foreach macro $macros {
        set name [$macro getName]
        set orient [$macro getOrient]
        expect {$orient in $target_macro_orients} "macro $name orientation $orient"

        set box [$macro getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set sum 0.0
        set count 0
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                set pin [$iterm getBBox]
                set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
                incr count
            }
        }
        set side [expr {$count > 0 && $sum / $count < $centre ? "west" : "east"}]
        lappend facing [list $macro $side]
    }

    if {$target_macro_pairs} {
        lassign $target_channel channel tolerance
        set channels {}
        foreach west $facing {
            lassign $west west_macro west_side
            if {$west_side ne "east"} {
                continue
            }
            set west_box [$west_macro getBBox]
            set partner ""
            foreach east $facing {
                lassign $east east_macro east_side
                set east_box [$east_macro getBBox]
                if {$east_side eq "west" && [$east_box yMin] == [$west_box yMin] &&
                    [$east_box xMin] > [$west_box xMax]} {
                    set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
                    if {abs($gap - $channel) <= $tolerance} {
                        set partner $east_macro
                    }
                }
            }
            if {$partner eq ""} {
                fail "macro [$west_macro getName] has no partner across a $channel um channel"
            } else {
                pass "macros [$west_macro getName] and [$partner getName] face one channel"
                dict lappend channels [list [um [$west_box xMax]] [um [[$partner getBBox] xMin]]] [um [$west_box yMin]]
            }
        }
        set paired [expr {2 * [llength [concat {*}[dict values $channels]]]}]
        expect {$paired == [llength $macros]} "$paired of [llength $macros] macros in facing pairs"

        if {$target_mouth_blocks} {
            dict for {span bottoms} $channels {
                lassign $span left right
                set mouth [tcl::mathfunc::min {*}$bottoms]
                set found 0
                foreach blockage [$block getBlockages] {
                    set box [$blockage getBBox]
                    if {[$blockage isSoft] && abs([um [$box xMin]] - $left) < 0.1 &&
                        abs([um [$box xMax]] - $right) < 0.1 && abs([um [$box yMax]] - $mouth) < 0.5} {
                        set found 1
                    }
                }
                expect {$found} [format "soft blockage at the mouth of the channel %.2f-%.2f" $left $right]
            }
        }
    }

    # ------------------------------------------------------------------------
    # Hardened blocks
    # ------------------------------------------------------------------------
    # Each block's orientation by instance name, and the widest channel
    # between neighbours: two blocks that face each other across a gap with
    # no other block and no keep-out in it.
    if {[info exists target_block_orients]} {
        dict for {name orient} $target_block_orients {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                fail "block $name is missing"
            } else {
                expect {[$inst getOrient] eq $orient} "block $name orientation [$inst getOrient] (target $orient)"
            }
        }
    }

    if {[info exists target_channel_max]} {
        set channels 0
        set widest 0.0
        set wide {}
        foreach a $macros {
            lassign [box_um [$a getBBox]] ax1 ay1 ax2 ay2
            foreach b $macros {
                lassign [box_um [$b getBBox]] bx1 by1 bx2 by2
                if {$bx1 >= $ax2 && min($ay2, $by2) > max($ay1, $by1)} {
                    set gap [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
                    set width [expr {$bx1 - $ax2}]
                } elseif {$by1 >= $ay2 && min($ax2, $bx2) > max($ax1, $bx1)} {
                    set gap [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
                    set width [expr {$by1 - $ay2}]
                } else {
                    continue
                }
                set blocked 0
                foreach other $macros {
                    if {$other ne $a && $other ne $b && [rects_overlap [box_um [$other getBBox]] $gap]} {
                        set blocked 1
                    }
                }
                foreach rect $target_keepouts {
                    if {[rects_overlap $rect $gap]} {
                        set blocked 1
                    }
                }
                if {$blocked} {
                    continue
                }
                incr channels
                set widest [expr {max($widest, $width)}]
                if {$width > $target_channel_max + 0.001} {
                    lappend wide [format "%s-%s %.3f um" [$a getName] [$b getName] $width]
                }
            }
        }
        expect {$channels > 0 && [llength $wide] == 0} \
            [format "%d channels between blocks, widest %.3f um (at most %.1f) %s" $channels $widest \
                 $target_channel_max [join $wide {, }]]
    }

    # ------------------------------------------------------------------------
    # Keep-outs and halos
    # ------------------------------------------------------------------------
    set intruders 0
    foreach inst $cells {
        set box [$inst getBBox]
        foreach rect $target_keepouts {
            if {[overlaps $box $rect]} {
                incr intruders
            }
        }
        foreach macro $macros {
            set halo [$macro getBBox]
            set rect [list [expr {[um [$halo xMin]] - $target_macro_halo}] [expr {[um [$halo yMin]] - $target_macro_halo}] \
                           [expr {[um [$halo xMax]] + $target_macro_halo}] [expr {[um [$halo yMax]] + $target_macro_halo}]]
            if {[overlaps $box $rect]} {
                incr intruders
            }
        }
    }
    set macro_intruders {}
    foreach macro $macros {
        foreach rect $target_keepouts {
            if {[overlaps [$macro getBBox] $rect]} {
                lappend macro_intruders "[$macro getName] inside a keep-out"
            }
        }
    }
    expect {$intruders == 0 && [llength $macro_intruders] == 0} \
        "$intruders cells inside keep-outs or within $target_macro_halo um of a macro[join [lmap text $macro_intruders {string cat ", " $text}] {}]"

    # Keep-outs for routing: every layer below the top one is obstructed over
    # the whole rectangle, and no wire or via of any net lies in it.
    if {[info exists target_routing_keepouts]} {
        set layers [keepout_layers $target_keepout_top]
        foreach rect $target_routing_keepouts {
            set open {}
            foreach layer $layers {
                set covered 0
                foreach obstruction [$block getObstructions] {
                    set box [$obstruction getBBox]
                    lassign [box_um $box] x1 y1 x2 y2
                    lassign $rect rx1 ry1 rx2 ry2
                    if {[[$box getTechLayer] getName] eq $layer &&
                        $x1 <= $rx1 + 0.001 && $y1 <= $ry1 + 0.001 && $x2 >= $rx2 - 0.001 && $y2 >= $ry2 - 0.001} {
                        set covered 1
                    }
                }
                if {!$covered} {
                    lappend open $layer
                }
            }
            expect {[llength $open] == 0} "routing keep-out {$rect} obstructed on [llength $layers] layers below $target_keepout_top (open: $open)"

            set inside {}
            foreach net [$block getNets] {
                set shapes [wire_shapes $net]
                foreach swire [$net getSWires] {
                    foreach sbox [$swire getWires] {
                        if {[$sbox isVia]} {
                            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                            foreach box [$via getBoxes] {
                                if {[[$box getTechLayer] getType] eq "CUT"} {
                                    lassign [$sbox getViaXY] x y
                                    lappend shapes [list [[$box getTechLayer] getName] [um $x] [um $y] [um $x] [um $y]]
                                }
                            }
                        } else {
                            lappend shapes [list [[$sbox getTechLayer] getName] {*}[box_um $sbox]]
                        }
                    }
                }
                foreach shape $shapes {
                    lassign $shape layer x1 y1 x2 y2
                    lassign $rect rx1 ry1 rx2 ry2
                    if {$layer in $layers && $x2 > $rx1 && $x1 < $rx2 && $y2 > $ry1 && $y1 < $ry2} {
                        lappend inside "[$net getName] on $layer"
                    }
                }
            }
            expect {[llength $inside] == 0} \
                "[llength $inside] wires or vias below $target_keepout_top in {$rect}: [join [lrange $inside 0 9] {, }]"
        }
    }

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    set band_top $die_h
    foreach macro $macros {
        set band_top [expr {min($band_top, [um [[$macro getBBox] yMin]])}]
    }
    set misplaced {}
    set checked 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set rule ""
        foreach {edge patterns span} $target_pin_sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set rule [list $edge $span]
                }
            }
        }
        incr checked
        if {$rule eq ""} {
            lappend misplaced "$name (no target edge)"
            continue
        }
        lassign $rule edge span
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] == 0} {
            lappend misplaced "$name (no pin shape)"
            continue
        }
        foreach box $boxes {
            set x1 [um [$box xMin]]
            set y1 [um [$box yMin]]
            set x2 [um [$box xMax]]
            set y2 [um [$box yMax]]
            set on [dict create left [expr {$x1 <= 0.001}] right [expr {$x2 >= $die_w - 0.001}] \
                                bottom [expr {$y1 <= 0.001}] top [expr {$y2 >= $die_h - 0.001}]]
            if {![dict get $on $edge]} {
                lappend misplaced "$name (not on the $edge edge)"
            } elseif {$span eq "below_macros" && $y2 > $band_top} {
                lappend misplaced "$name (above the macros' lower edge)"
            }
            if {[layer_level [[$box getTechLayer] getName]] > [layer_level $target_top_layer]} {
                lappend misplaced "$name (above $target_top_layer)"
            }
        }
    }
    expect {[llength $misplaced] == 0} "$checked signal pins on their edges: [join [lrange $misplaced 0 9] {, }]"

    # ------------------------------------------------------------------------
    # Layers
    # ------------------------------------------------------------------------
    unset -nocomplain slice_signal_layers
    source $target_settings
    foreach variable $target_settings_layers {
        set range [set $variable]
        set highest [lindex [split $range -] end]
        expect {[layer_level $highest] <= [layer_level $target_top_layer]} \
            "setting $variable = $range stays at or below $target_top_layer"
    }

    set supply_top 0
    set supply_pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layer [$sbox getTechLayer]
                if {$layer ne "NULL"} {
                    set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend supply_pins [list [$net getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    expect {$supply_top <= [layer_level $target_supply_layer]} "supply wires at or below $target_supply_layer"

    # A level fed from bumps has no supply pins of its own
    if {![info exists target_supply_pins] || $target_supply_pins} {
        set off_layer 0
        foreach pin $supply_pins {
            if {[lindex $pin 1] ne $target_supply_layer} {
                incr off_layer
            }
        }
        expect {[llength $supply_pins] > 0 && $off_layer == 0} \
            "[llength $supply_pins] supply pin shapes, $off_layer off $target_supply_layer"
    }

    # A slice turned by 180 degrees must show the same supply pins, net for
    # net, so that the top's straps land on them in both orientations.
    if {$target_supply_symmetric} {
        set shapes {}
        foreach pin $supply_pins {
            dict set shapes $pin 1
        }
        set width  [$die xMax]
        set height [$die yMax]
        set unmatched 0
        foreach pin $supply_pins {
            lassign $pin net layer x1 y1 x2 y2
            set turned [list $net $layer [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]]
            if {![dict exists $shapes $turned]} {
                incr unmatched
            }
        }
        expect {$unmatched == 0} "$unmatched supply pin shapes without a twin under R180"
    }

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    set scan_cells {}
    foreach inst $cells {
        if {[$inst findITerm SI] ne "NULL"} {
            dict set scan_cells $inst 0
        }
    }
    # The spare flip-flops of the inventory are plain registers in no chain
    set plain {}
    set exempted 0
    foreach inst $cells {
        if {[regexp {^DFF} [[$inst getMaster] getName]]} {
            if {[dict exists $spare_names [$inst getName]]} {
                incr exempted
            } else {
                lappend plain [$inst getName]
            }
        }
    }
    set text "[llength $plain] registers without scan"
    if {[llength $plain] > 0} {
        append text " ([join [lrange $plain 0 4] {, }])"
    }
    expect {[llength $plain] == 0 && $exempted == $spare_flops} \
        "$text, $exempted of $spare_flops spare flip-flops of [file tail $spare_path] exempted"

    foreach chain $target_scan_chains {
        lassign $chain scan_in scan_out clock
        set bterm [$block findBTerm $scan_in]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "chain $scan_in has no net"
            continue
        }
        set net [$bterm getNet]
        set length 0
        set domains {}
        set ended ""
        for {set step 0} {$step <= [dict size $scan_cells]} {incr step} {
            lassign [loads_of $net] loads outputs
            set next {}
            foreach iterm $loads {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend next [$iterm getInst]
                }
            }
            if {[llength $outputs] > 0 && [llength $next] == 0} {
                set ended [expr {$scan_out in $outputs ? $scan_out : [join $outputs]}]
                break
            }
            if {[llength $next] != 1} {
                set ended "a fork or an open end after $length cells"
                break
            }
            set inst [lindex $next 0]
            if {[dict get $scan_cells $inst] != 0} {
                set ended "a cell met twice ([$inst getName])"
                break
            }
            dict set scan_cells $inst 1
            incr length
            dict set domains [clock_root $inst] 1
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set ended "an open QN after $length cells"
                break
            }
        }
        expect {$ended eq $scan_out} "chain $scan_in ends at $ended after $length cells"
        expect {[dict keys $domains] eq [list $clock]} "chain $scan_in clocked by [dict keys $domains] alone"
    }
    set missing 0
    dict for {inst stitched} $scan_cells {
        if {!$stitched} {
            incr missing
        }
    }
    expect {$missing == 0} "$missing of [dict size $scan_cells] scan cells on no chain"

    # scan_en must reach every SE pin through a buffer tree
    lassign [loads_of [[$block findBTerm scan_en] getNet]] loads outputs widest
    set enabled 0
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "SE" && [dict exists $scan_cells [$iterm getInst]]} {
            incr enabled
        }
    }
    expect {$enabled == [dict size $scan_cells]} "scan_en reaches $enabled of [dict size $scan_cells] scan cells"
    expect {$widest <= $target_scan_fanout} "scan_en tree fanout $widest (at most $target_scan_fanout)"

} message]} {
    puts "ERROR $message"
    puts "0 passed, 1 failed"
    puts "floorplan: ERROR, $summary: cannot run: $message"
    exit 2
}

puts "$passes passed, $failures failed"
if {$failures > 0} {
    puts "floorplan: FAIL, $summary: $failures of [expr {$passes + $failures}] rules failed, the first: $first_failure"
    exit 1
}
puts "floorplan: PASS, $summary: all $passes rules held"
exit 0
