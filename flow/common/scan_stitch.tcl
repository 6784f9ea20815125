# ============================================================================
# scan_stitch.tcl : scan chains by location and the scan_en tree
# ============================================================================
# Sourced after a first global placement, with scan_chains set by the level
# as {scan_in scan_out clock_port} per chain. Chains take the scan cells of
# their clock alone, so no chain crosses a clock domain.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set scan_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Cells that only pass a signal through: buffers, inverters and clock gates
proc pass_through_input {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
        return [$inst findITerm CLK]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        return [$inst findITerm A]
    }
    return NULL
}

# Port at the root of the clock of one register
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
        set iterm [pass_through_input $driver]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order that runs up the west half of a set and back down its east half, in
# bands of alternating direction, so a chain starts and ends near the south
# edge where its ports are.
proc loop_order {items} {
    # Bands of ten rows
    set band 2.7
    set by_x [lsort -real -index 1 $items]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
        set banded {}
        foreach item $part {
            set row [expr {int(floor([lindex $item 2] / $band))}]
            set key [expr {$row % 2 == 0 ? [lindex $item 1] : -[lindex $item 1]}]
            lappend banded [list $row $key $item]
        }
        set banded [lsort -real -index 1 $banded]
        if {$direction eq "up"} {
            set banded [lsort -integer -index 0 -increasing $banded]
        } else {
            set banded [lsort -integer -index 0 -decreasing $banded]
        }
        foreach entry $banded {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

# ----------------------------------------------------------------------------
# Scan cells by clock domain
# ----------------------------------------------------------------------------
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set root [clock_root $inst]
    if {$root eq ""} {
        error "no clock port found for scan cell [$inst getName]"
    }
    lassign [centre $inst] x y
    dict lappend domains $root [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The cells of a domain are cut into strips by x, one strip a chain, and each
# strip is walked as a loop.
set stitched {}
foreach domain [dict keys $domains] {
    set chains {}
    foreach chain $scan_chains {
        if {[lindex $chain 2] eq $domain} {
            lappend chains $chain
        }
    }
    if {[llength $chains] == 0} {
        error "no scan chain for clock $domain"
    }
    set cells [lsort -real -index 1 [dict get $domains $domain]]
    set count [llength $cells]
    set share [expr {int(ceil(double($count) / [llength $chains]))}]

    set index 0
    foreach chain [lsort -index 0 $chains] {
        lassign $chain scan_in scan_out
        set strip [lrange $cells [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
        incr index

        set in_net [[$block findBTerm $scan_in] getNet]
        if {$in_net eq "NULL"} {
            error "$scan_in has no net"
        }
        set previous $in_net
        foreach item [loop_order $strip] {
            set inst [lindex $item 0]
            [$inst findITerm SI] connect $previous
            set out_iterm [$inst findITerm QN]
            set previous [$out_iterm getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                $out_iterm connect $previous
            }
        }

        # The RTL drives scan_out with a constant, which a buffer from the
        # last cell replaces. The tie cell or buffer that drove the constant
        # loses its only load and is removed.
        set out_net [[$block findBTerm $scan_out] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        # The name takes no brackets. Sign-off's parasitics did not reach the
        # nets of a cell named scan_out[0]_buffer, which reads as a bus bit.
        set buffer [odb::dbInst_create $block $port_buffer "[string map {[ _ ] {}} $scan_out]_buffer"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [centre [lindex $item 0]] x y
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED

        lappend stitched "$scan_in -> $scan_out ($domain): [llength $strip] cells"
    }
}
foreach line $stitched {
    puts "scan chain $line"
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# Any buffers or inverters already on scan_en are taken out, and the loads are
# grouped by the same loop order into clusters of at most 24, each behind a
# buffer at its centre, level by level up to the port.
set root_net [[$block findBTerm scan_en] getNet]
set loads {}
set pending [list [list $root_net 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set next [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$next ne "NULL"} {
                lappend pending [list $next [expr {$inverted ^ [string match INV* $master]}]]
            }
            continue
        }
        if {$inverted} {
            error "scan_en reaches [$inst getName] inverted"
        }
        lassign [centre $inst] x y
        lappend loads [list $iterm $x $y]
        $iterm disconnect
    }
    if {$net ne $root_net} {
        odb::dbNet_destroy $net
    }
}

set fanout 24
set level 0
while {[llength $loads] > $fanout} {
    set ordered [loop_order $loads]
    set next_loads {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
        set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
        set name "scan_en_tree_${level}_[llength $next_loads]"
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $scan_buffer "${name}_buffer"]
        [$buffer findITerm Y] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach item $group {
            [lindex $item 0] connect $net
            set sum_x [expr {$sum_x + [lindex $item 1]}]
            set sum_y [expr {$sum_y + [lindex $item 2]}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend next_loads [list [$buffer findITerm A] $x $y]
    }
    puts "scan_en tree level $level: [llength $next_loads] buffers"
    set loads $next_loads
    incr level
}
foreach item $loads {
    [lindex $item 0] connect $root_net
}
