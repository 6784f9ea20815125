# ============================================================================
# spares.tcl : spare cell groups and their inventory
# ============================================================================

# ----------------------------------------------------------------------------
# Group mix
# ----------------------------------------------------------------------------
# kind    instance  master                  inputs tied
set spare_mix {
    nand2  nand2  NAND2x1_ASAP7_75t_R   high
    nor2   nor2   NOR2x1_ASAP7_75t_R    low
    inv    inv0   INVx1_ASAP7_75t_R     low
    inv    inv1   INVx1_ASAP7_75t_R     low
    buf    buf0   BUFx2_ASAP7_75t_R     low
    buf    buf1   BUFx2_ASAP7_75t_R     low
    aoi22  aoi22  AOI22x1_ASAP7_75t_R   low
    oai22  oai22  OAI22x1_ASAP7_75t_R   low
    xor2   xor2   XOR2x1_ASAP7_75t_R    low
    dff    dff    DFFHQNx1_ASAP7_75t_R  low
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low  TIELOx1_ASAP7_75t_R

# Sites are chosen within spare_site_radius of every logic cell, which leaves
# legalization a few um of the 25 um reach.
set spare_site_radius  22.0
set spare_dense_radius 12.5
set spare_site_pitch   2.0
set spare_site_edge    2.0
set spare_macro_margin 2.0

proc spare_logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# ----------------------------------------------------------------------------
# Group sites and cells
# ----------------------------------------------------------------------------
# Called after global placement and the first repair, before the detailed
# placement that legalizes the groups. The flip-flops hang on the core
# clock's port net, so that the tree builder takes them as sinks.
proc insert_spares {groups clock_port} {
    global build_dir spare_mix spare_tie_high spare_tie_low
    global spare_site_radius spare_dense_radius spare_site_pitch spare_site_edge spare_macro_margin
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [expr {double([$block getDefUnits])}]

    file mkdir $build_dir/spares
    set query $build_dir/spares/sites_in.txt
    set sites $build_dir/spares/sites.txt
    set channel [open $query w]
    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $channel [format "row %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                           [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        puts $channel [format "keepout %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                           [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            puts $channel [format "region %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                               [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
    set logic 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            puts $channel [format "keepout %.3f %.3f %.3f %.3f" \
                               [expr {[$box xMin] / $dbu - $spare_macro_margin}] [expr {[$box yMin] / $dbu - $spare_macro_margin}] \
                               [expr {[$box xMax] / $dbu + $spare_macro_margin}] [expr {[$box yMax] / $dbu + $spare_macro_margin}]]
        } elseif {[spare_logic_cell $inst]} {
            puts $channel [format "cell %.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            incr logic
        }
    }

    # Repair and hold buffers are added later beside the ports, and repeaters
    # along the die edge on a port's net. Those points count as logic. At the
    # top, repeaters of the north-edge ports' nets stood up to 106 um from
    # any group before.
    # Tie cells of block inputs are moved beside the block's pin, so each such
    # pin counts too, just outside the block. At the top the tie of a slice
    # input on the east edge stood 26 um from any group before.
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}] \
            block_x0 block_y0 block_x1 block_y1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            set tied 0
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            set pin_x [expr {$pin_x / $dbu}]
            set pin_y [expr {$pin_y / $dbu}]
            set out [expr {$spare_macro_margin + 0.5}]
            set edges [list [list [expr {$pin_x - $block_x0}] [expr {$block_x0 - $out}] $pin_y] \
                            [list [expr {$block_x1 - $pin_x}] [expr {$block_x1 + $out}] $pin_y] \
                            [list [expr {$pin_y - $block_y0}] $pin_x [expr {$block_y0 - $out}]] \
                            [list [expr {$block_y1 - $pin_y}] $pin_x [expr {$block_y1 + $out}]]]
            lassign [lindex [lsort -real -index 0 $edges] 0] distance point_x point_y
            puts $channel [format "path %.3f %.3f" $point_x $point_y]
        }
    }

    set core [$block getCoreArea]
    set core_box [list [expr {[$core xMin] / $dbu + 1.0}] [expr {[$core yMin] / $dbu + 1.0}] \
                       [expr {[$core xMax] / $dbu - 1.0}] [expr {[$core yMax] / $dbu - 1.0}]]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$bterm getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $channel [format "cell %.3f %.3f" $port_x $port_y]
        lassign $core_box core_x0 core_y0 core_x1 core_y1
        set along_x [expr {$port_y <= $core_y0 || $port_y >= $core_y1}]
        set edge_x [expr {min(max($port_x, $core_x0), $core_x1)}]
        set edge_y [expr {min(max($port_y, $core_y0), $core_y1)}]
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {$along_x} {
                set corner [list $pin_x $edge_y]
            } else {
                set corner [list $edge_x $pin_y]
            }
            foreach {from to} [list [list $edge_x $edge_y] $corner] {
                lassign $from x0 y0
                lassign $to x1 y1
                set steps [expr {max(1, int(hypot($x1 - $x0, $y1 - $y0) / 10.0))}]
                for {set step 0} {$step <= $steps} {incr step} {
                    puts $channel [format "path %.3f %.3f" [expr {$x0 + ($x1 - $x0) * $step / double($steps)}] \
                                       [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]]
                }
            }
        }
    }
    close $channel
    exec python3 flow/common/spare_sites.py $query $sites $spare_site_radius $spare_dense_radius \
        $groups $spare_site_pitch $spare_site_edge >@ stdout

    set clock_net [[$block findBTerm $clock_port] getNet]
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
    set group 0
    set channel [open $sites]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line site_x site_y
        set name [format "spare_g%02d" $group]
        set high [odb::dbNet_create $block ${name}_high]
        set low  [odb::dbNet_create $block ${name}_low]

        # Two rows of six cells about the site, legalized later
        set cells {}
        foreach {kind suffix master tie} $spare_mix {
            lappend cells ${name}_$suffix $master $tie
        }
        lappend cells ${name}_tiehi $spare_tie_high "" ${name}_tielo $spare_tie_low ""
        set x [expr {round($site_x * $dbu)}]
        set y [expr {round($site_y * $dbu)}]

        # A site inside a placement region joins its group, since the
        # legalizer keeps every other cell out of the region
        set member ""
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set member [lindex [$region getGroups] 0]
                }
            }
        }
        set column 0
        foreach {cell_name master_name tie} $cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spare master $master_name not found"
            }
            set inst [odb::dbInst_create $block $master $cell_name]
            $inst setLocation [expr {$x + round(($column % 6 - 3) * 0.6 * $dbu)}] \
                              [expr {$y + ($column / 6 - 1) * $row_height}]
            $inst setPlacementStatus PLACED
            if {$member ne ""} {
                $member addInst $inst
            }
            incr column
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$master_name eq $spare_tie_high} {
                    $iterm connect $high
                } elseif {$master_name eq $spare_tie_low} {
                    $iterm connect $low
                } elseif {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect [expr {$tie eq "high" ? $high : $low}]
                }
            }
            if {![regexp {_dff$} $cell_name]} {
                $inst setDoNotTouch 1
            }
        }
        incr group
    }
    close $channel
    if {$group == 0} {
        error "no spare groups placed"
    }
    global_connect
    puts "spares: $group groups near $logic logic cells"
}

# ----------------------------------------------------------------------------
# Inventory
# ----------------------------------------------------------------------------
proc write_spare_inventory {stage} {
    global build_dir spare_mix spare_tie_high spare_tie_low
    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDefUnits])}]
    set kinds [dict create tiehi tiehi tielo tielo]
    foreach {kind suffix master tie} $spare_mix {
        dict set kinds $suffix $kind
    }
    set lines {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(g[0-9]+)_(\w+)$} [$inst getName] -> group suffix]} {
            continue
        }
        if {![dict exists $kinds $suffix]} {
            error "spare cell [$inst getName] of no known kind"
        }
        set box [$inst getBBox]
        lappend lines [format "%s,%s,%s,%s,%.3f,%.3f" [$inst getName] [dict get $kinds $suffix] $group \
                           [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {[llength $lines] == 0} {
        error "no spare cells in the design"
    }
    file mkdir $build_dir/spares
    set channel [open $build_dir/spares/$stage.csv w]
    puts $channel "name,kind,group,master,x_um,y_um"
    puts $channel [join [lsort $lines] "\n"]
    close $channel
    puts "spare inventory: [llength $lines] cells in $build_dir/spares/$stage.csv"
}

# ----------------------------------------------------------------------------
# Reach after repair
# ----------------------------------------------------------------------------
# Repair after the sites are chosen can stand a buffer where no logic stood,
# out of every group's reach. Each logic cell beyond limit um of the nearest
# group centre is moved straight toward that centre to limit um, left to the
# legalizer, and its nets' wires are taken out to be routed again. Clock tree
# cells, which the reach leaves out, stay where the tree put them.
proc move_into_spare_reach {limit} {
    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDefUnits])}]

    set members [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
            set box [$inst getBBox]
            dict lappend members $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                             [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    set centres {}
    dict for {group points} $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    if {[llength $centres] == 0} {
        error "no spare group to move logic into reach of"
    }

    set moved 0
    foreach inst [$block getInsts] {
        if {![spare_logic_cell $inst] || [string match spare_* [$inst getName]]} {
            continue
        }
        set tree 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set tree 1
            }
        }
        if {$tree} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest ""
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) / $dbu}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance {*}$centre]
            }
        }
        lassign $nearest distance centre_x centre_y
        if {$distance <= $limit + 0.1} {
            continue
        }
        set scale [expr {$limit / $distance}]
        set new_x [expr {round($centre_x + ($x - $centre_x) * $scale - [$box dx] / 2.0)}]
        set new_y [expr {round($centre_y + ($y - $centre_y) * $scale - [$box dy] / 2.0)}]
        $inst setPlacementStatus PLACED
        $inst setLocation $new_x $new_y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts [format "spare reach: %s moved %.1f um toward a group %.1f um away" \
                  [$inst getName] [expr {$distance - $limit}] $distance]
        incr moved
    }
    puts "spare reach: $moved cells moved into $limit um of a group"
}
