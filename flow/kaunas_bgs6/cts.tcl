# ============================================================================
# cts.tcl : kaunas_bgs6 clock trees, slice clock tree and timing repair
# ============================================================================

source flow/common/stage.tcl
source flow/kaunas_bgs/settings.tcl
source flow/kaunas_bgs/views.tcl
source flow/kaunas_bgs/clocks.tcl
source flow/kaunas_bgs/pockets.tcl

open_top_stage place {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------
# The tree builder reaches the slice pins through the register tree and then
# delays every register by the latency inside the slices. The pins come off
# the clock here and get a tree of their own below.
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bgs_slice"} {
        set iterm [$inst findITerm clk_core]
        if {[$iterm getNet] ne [[$block findBTerm clk_core] getNet]} {
            error "[$inst getName] is not clocked straight from clk_core"
        }
        lappend slice_pins $iterm
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -max_skew $cts_max_skew -max_slew $cts_max_slew

# ----------------------------------------------------------------------------
# Leaf buffers at their registers
# ----------------------------------------------------------------------------
# The tree builder puts a leaf buffer only where the rows have room. The
# centre pocket is filled to 75 to 80% in every 10 um square after
# placement, and the builder found no room among the slicer's registers:
# half of the pocket's 342 leaf buffers stood more than 20 um from the mean
# place of their registers, up to 67 um, at the pocket's edges, and those
# leaf nets reached a clock slew of 91 to 98 ps at TT once routed (sign-off
# allows 60). Each leaf buffer moves to the mean place of the pins that it
# drives, and the legalization below makes room by moving its neighbours.
set moved_leaves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
    }
    if {$loads == 0} {
        error "leaf buffer [$inst getName] drives nothing"
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $loads - [$master getWidth] / 2.0)}] \
                      [expr {round($sum_y / $loads - [$master getHeight] / 2.0)}]
    incr moved_leaves
}
puts "leaf buffers moved to their registers: $moved_leaves"

# Add a buffer, placed at (x, y) in um, from one net to another
proc add_buffer {name master x y input output} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc add_clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Each port drives its tree's root across half the die, with the weak driver
# that the constraints give the port. A buffer at the port takes that wire.
foreach port {clk_core clk_stream} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set root_net [add_clock_net ${port}_root]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] / double($dbu) - 2.0}]
    add_buffer ${port}_port_buffer $cts_root_buffer $x $y $port_net $root_net
}

# ----------------------------------------------------------------------------
# Slice clock tree
# ----------------------------------------------------------------------------
# The pins face the channel between the rows. Sorted by x they pair up, one
# slice of each row, and each node of the tree is a buffer at the middle of
# the two below it, on the centre line of the channel.
set channel_low  0.0
set channel_high [expr {$die_height}]
foreach iterm $slice_pins {
    set box [[$iterm getInst] getBBox]
    if {[[$iterm getInst] getOrient] eq "R180"} {
        set channel_low [expr {max($channel_low, [$box yMax] / double($dbu))}]
    } else {
        set channel_high [expr {min($channel_high, [$box yMin] / double($dbu))}]
    }
}
set channel_y [expr {($channel_low + $channel_high) / 2.0}]

set leaves {}
foreach iterm $slice_pins {
    lassign [$iterm getAvgXY] found x y
    lappend leaves [list [expr {$x / double($dbu)}] $iterm]
}
set leaves [lsort -real -index 0 $leaves]

proc node_x {leaves} {
    if {[llength $leaves] <= 2} {
        set xs [lmap leaf $leaves {lindex $leaf 0}]
    } else {
        set half [expr {[llength $leaves] / 2}]
        set xs [list [node_x [lrange $leaves 0 [expr {$half - 1}]]] [node_x [lrange $leaves $half end]]]
    }
    return [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

proc tree_node {leaves name input} {
    global slice_clock_buffer channel_y
    set net [add_clock_net $name]
    add_buffer ${name}_buffer $slice_clock_buffer [node_x $leaves] $channel_y $input $net
    if {[llength $leaves] <= 2} {
        foreach leaf $leaves {
            [lindex $leaf 1] connect $net
        }
    } else {
        set half [expr {[llength $leaves] / 2}]
        tree_node [lrange $leaves 0 [expr {$half - 1}]] ${name}_west $net
        tree_node [lrange $leaves $half end] ${name}_east $net
    }
}

# Each half of the arch gets a trunk of its own from a stem at the port,
# with a repeater every slice_clock_repeat um. Both run down the core pin
# channel, which leads from the port to the row channel at the die's middle.
proc trunk {name input points} {
    global slice_clock_buffer slice_clock_repeat
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set repeaters [expr {max(1, int(ceil($length / $slice_clock_repeat)))}]
    set net $input
    for {set i 1} {$i <= $repeaters} {incr i} {
        set distance [expr {($i - 1) * $length / $repeaters}]
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
            if {$distance <= $step} {
                set t [expr {$step > 0 ? $distance / $step : 0.0}]
                set x [expr {[lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0])}]
                set y [expr {[lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1])}]
                break
            }
            set distance [expr {$distance - $step}]
        }
        set output [add_clock_net ${name}_$i]
        add_buffer ${name}_${i}_buffer $slice_clock_buffer $x $y $net $output
        set net $output
    }
    return $net
}

set port_net [[$block findBTerm clk_core] getNet]
set port_box [[$block findBTerm clk_core] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y   [expr {[$port_box yMin] / double($dbu) - 2.0}]
set stem     [add_clock_net slice_clock_stem]
add_buffer slice_clock_stem_buffer $slice_clock_buffer $port_x $port_y $port_net $stem

set half        [expr {[llength $leaves] / 2}]
set west_leaves [lrange $leaves 0 [expr {$half - 1}]]
set east_leaves [lrange $leaves $half end]
set west_x [node_x $west_leaves]
set east_x [node_x $east_leaves]
tree_node $west_leaves slice_clock_west \
    [trunk slice_clock_west_trunk $stem [list [list $port_x $port_y] [list $port_x $channel_y] \
                                              [list $west_x $channel_y]]]
tree_node $east_leaves slice_clock_east \
    [trunk slice_clock_east_trunk $stem [list [list $port_x $port_y] [list $port_x $channel_y] \
                                              [list $east_x $channel_y]]]
join_pocket_buffers
detailed_placement

# ----------------------------------------------------------------------------
# Balance against the latency inside the slices
# ----------------------------------------------------------------------------
# Put a delay buffer in front of a tree: between the net that feeds it and
# the given input pin, next to that pin
proc delay_in_front {iterm name} {
    global clock_delay_buffer dbu
    set feed [$iterm getNet]
    set net [add_clock_net $name]
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    $iterm connect $net
    add_buffer ${name}_buffer $clock_delay_buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $feed $net
}

set ::clock_tree_built 1
read_top_timing
set balance_report [open $build_dir/reports/cts_balance.txt w]
set register_root [$block findInst clk_core_port_buffer]
set fronts [dict create \
    all  [[$block findInst slice_clock_stem_buffer] findITerm A] \
    west [[$block findInst slice_clock_west_trunk_1_buffer] findITerm A] \
    east [[$block findInst slice_clock_east_trunk_1_buffer] findITerm A]]
set west_pins [lmap leaf $west_leaves {lindex $leaf 1}]
set east_pins [lmap leaf $east_leaves {lindex $leaf 1}]

# The halves are evened out first, then the slices against the registers.
for {set round 0} {$round < 24} {incr round} {
    estimate_parasitics -placement
    set registers [register_latency ss 8]
    set west      [slice_latency ss $west_pins]
    set east      [slice_latency ss $east_pins]
    set slices    [expr {($west + $east) / 2.0}]
    set line [format "round %2d: registers %6.1f ps, slice flops %6.1f ps in the west and %6.1f ps in the east" \
                  $round $registers $west $east]
    puts $line
    puts $balance_report $line
    if {abs($west - $east) > $clock_balance_margin} {
        set side [expr {$west < $east ? "west" : "east"}]
    } elseif {abs($registers - $slices) > $clock_balance_margin} {
        set side [expr {$registers > $slices ? "all" : "registers"}]
    } else {
        break
    }
    if {$side eq "registers"} {
        delay_in_front [$register_root findITerm A] clk_core_delay_$round
        set register_root [$block findInst clk_core_delay_${round}_buffer]
    } else {
        delay_in_front [dict get $fronts $side] slice_clock_delay_$round
        dict set fronts $side [[$block findInst slice_clock_delay_${round}_buffer] findITerm A]
    }
    detailed_placement
}
close $balance_report
if {abs($west - $east) > $clock_balance_margin || abs($registers - $slices) > $clock_balance_margin} {
    error [format "the slices stay %.1f and %.1f ps off the registers after %d rounds" \
               [expr {$west - $registers}] [expr {$east - $registers}] $round]
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# The chains were stitched by place before the tree, so one cell in two
# hands its bit to a cell on another leaf of the tree, and the shift path
# from QN to SI then needs hold buffers. Each chain is ordered again by leaf:
# the leaves in the order in which the chain first reaches them, each leaf's
# cells in their old order. The last cell stays last, since place chose it.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set reordered 0
foreach chain $scan_chains {
    lassign $chain scan_in scan_out
    set cells {}
    set net [[$block findBTerm $scan_in] getNet]
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "the chain from $scan_in forks after [llength $cells] cells"
        }
        lappend cells [lindex $next 0]
        set net [[[lindex $next 0] findITerm QN] getNet]
    }

    set leaves {}
    foreach inst [lrange $cells 0 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order [concat {*}[dict values $leaves] [list [lindex $cells end]]]

    set previous [[$block findBTerm $scan_in] getNet]
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $previous} {
            $si disconnect
            $si connect $previous
            incr reordered
        }
        set previous [[$inst findITerm QN] getNet]
    }
    puts "scan chain $scan_in: [llength $cells] cells on [dict size $leaves] clock leaves"
}

# Hold of the scan inputs in shift, which the repair below does not see:
# buffers between each top chain's scan input and its first cell
foreach chain $scan_chains {
    set scan_in [lindex $chain 0]
    set net [[$block findBTerm $scan_in] getNet]
    set first [lindex [scan_loads $net] 0]
    set si [$first findITerm SI]
    lassign [$first getLocation] x y
    for {set i 0} {$i < $scan_input_delay} {incr i} {
        set name "[string map {[ _ ] {}} $scan_in]_delay_$i"
        set output [odb::dbNet_create $block $name]
        set buffer [add_buffer ${name}_buffer $scan_input_delay_buffer [expr {$x / double($dbu)}] \
                        [expr {$y / double($dbu)}] [$si getNet] $output]
        $buffer setDoNotTouch 1
        $si disconnect
        $si connect $output
    }
}

# Buffers that served only the old shift paths now drive nothing
set removed 1
while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
}
puts "scan inputs joined anew: $reordered"

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Read again, so the port delays count from the new mean arrival
read_top_timing
estimate_parasitics -placement
clock_report cts_clocks_before_repair.txt

# The chains ordered by leaf and the scan input delays left long shift wires
# with slews up to 870 ps, which no later stage repairs.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
set_opt_config -area_per_period $area_per_period
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_pocket_buffers
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source flow/common/report_stage.tcl
report_stage cts
clock_report cts_clocks.txt
report_clock_skew > $build_dir/reports/cts_skew.txt
report_check_types -min_delay -violators > $build_dir/reports/cts_hold.txt

save_stage cts
