# ============================================================================
# cts.tcl : kaunas_bgs clock trees, slice clock tree and timing repair
# ============================================================================

source flow/common/stage.tcl
source flow/kaunas_bgs/settings.tcl
source flow/kaunas_bgs/views.tcl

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

# Trunk from the port down the core pin channel to the row channel, then
# along it to the root, with a repeater every slice_clock_repeat um
set root_x   [node_x $leaves]
set port_net [[$block findBTerm clk_core] getNet]
set port_box [[$block findBTerm clk_core] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y   [expr {[$port_box yMin] / double($dbu) - 2.0}]
set trunk_length [expr {($port_y - $channel_y) + abs($port_x - $root_x)}]
set repeaters [expr {max(1, int(ceil($trunk_length / $slice_clock_repeat)))}]

proc trunk_point {fraction} {
    global port_x port_y root_x channel_y trunk_length
    set distance [expr {$fraction * $trunk_length}]
    set down [expr {$port_y - $channel_y}]
    if {$distance <= $down} {
        return [list $port_x [expr {$port_y - $distance}]]
    }
    set along [expr {$distance - $down}]
    return [list [expr {$port_x + ($root_x < $port_x ? -$along : $along)}] $channel_y]
}

set trunk_net $port_net
for {set i 1} {$i <= $repeaters} {incr i} {
    set output [add_clock_net slice_clock_trunk_$i]
    add_buffer slice_clock_trunk_${i}_buffer $slice_clock_buffer \
        {*}[trunk_point [expr {double($i - 1) / $repeaters}]] $trunk_net $output
    set trunk_net $output
}
tree_node $leaves slice_clock $trunk_net
set first_trunk_pin [[$block findInst slice_clock_trunk_1_buffer] findITerm A]
detailed_placement

# ----------------------------------------------------------------------------
# Balance against the latency inside the slices
# ----------------------------------------------------------------------------
# The slice view gives the tree delay inside the slice as a table over the
# slew at its clock pin. The latency of a flop in the slice is taken as the
# pin arrival plus that delay, against the mean arrival at the top's
# registers; arrivals are midway between early and late, as the port budgets
# count them.
proc internal_latency {lib slew} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set table {pin\("clk_core"\).*?timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)[^"]*"([^"]+)"}
    if {![regexp $table $text -> template values]} {
        error "$lib gives no max_clock_tree_path for clk_core"
    }
    set axis "lu_table_template\\($template\\)\[^\"\]*index_1\\(\"(\[^\"\]+)\""
    if {![regexp $axis $text -> index]} {
        error "$lib has no template $template"
    }
    set slews  [split $index ,]
    set delays [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set d0 [lindex $delays [expr {$i - 1}]]
    set d1 [lindex $delays $i]
    return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Arrival of the rising clock at a pin at one corner, midway between early
# and late, read off the timer's arrival report
proc corner_arrival {pin corner {clock clk_core}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no $clock arrival at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Register clock pins of a clock, without the slices and the clock gates
proc register_clock_pins {{clock clk_core}} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Mean over every step-th register, enough for the balance
proc register_latency {corner {step 1}} {
    set sum 0.0
    set count 0
    set pins [register_clock_pins]
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        set sum [expr {$sum + [corner_arrival [lindex $pins $i] $corner]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc slice_latency {corner} {
    global slice_pins
    set sum 0.0
    foreach iterm $slice_pins {
        set pin [get_pins [[$iterm getInst] getName]/clk_core]
        set slew [get_property $pin slew_max_rise]
        set lib $::env(SLICE_LIB_[string toupper $corner])
        set sum [expr {$sum + [corner_arrival $pin $corner] + [internal_latency $lib $slew]}]
    }
    return [expr {$sum / [llength $slice_pins]}]
}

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
for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set registers [register_latency ss 8]
    set slices    [slice_latency ss]
    set line [format "round %2d: registers %6.1f ps, slice flops %6.1f ps" $round $registers $slices]
    puts $line
    puts $balance_report $line
    if {abs($registers - $slices) <= $clock_balance_margin} {
        break
    }
    if {$registers > $slices} {
        delay_in_front $first_trunk_pin slice_clock_delay_$round
        set first_trunk_pin [[$block findInst slice_clock_delay_${round}_buffer] findITerm A]
    } else {
        delay_in_front [$register_root findITerm A] clk_core_delay_$round
        set register_root [$block findInst clk_core_delay_${round}_buffer]
    }
    detailed_placement
}
close $balance_report
if {abs($registers - $slices) > $clock_balance_margin} {
    error [format "the slices stay %.1f ps off the registers after %d rounds" [expr {$slices - $registers}] $round]
}

# ----------------------------------------------------------------------------
# Skew at the slices and the port registers
# ----------------------------------------------------------------------------
set port_inputs  {s_match_t* s_guide_t* m_depth_tready scan_in*}
set port_outputs {s_match_tready s_guide_tready m_depth_t* stat_phase* scan_out*}

proc clock_report {file} {
    global slice_pins build_dir port_inputs port_outputs
    set channel [open $build_dir/reports/$file w]
    foreach corner {ss ff} {
        set lib $::env(SLICE_LIB_[string toupper $corner])
        foreach iterm $slice_pins {
            set name [[$iterm getInst] getName]
            set pin [get_pins $name/clk_core]
            set arrival [corner_arrival $pin $corner]
            set slew [get_property $pin slew_max_rise]
            puts $channel [format "%s %-12s pin %6.1f ps, flops %6.1f ps" $corner $name $arrival \
                               [expr {$arrival + [internal_latency $lib $slew]}]]
        }

        # Registers on port paths: behind the stream, status and scan ports,
        # leaving out the resets and test pins, which reach every register
        set ports {}
        foreach cell [concat [get_fanout -from [get_ports $port_inputs] -endpoints_only -only_cells] \
                             [get_fanin -to [get_ports $port_outputs] -startpoints_only -only_cells]] {
            dict set ports [get_full_name $cell] 1
        }
        foreach clock {clk_core clk_stream} {
            set all {}
            set port {}
            foreach pin [register_clock_pins $clock] {
                set arrival [corner_arrival $pin $corner $clock]
                lappend all $arrival
                if {[dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} {
                    lappend port $arrival
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
            puts $channel [format "%s %-10s %5d registers, mean %6.1f ps, from %6.1f to %6.1f ps" $corner $clock \
                               [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
            if {[llength $port] > 0} {
                puts $channel [format "%s %-10s %5d port registers, from %+6.1f to %+6.1f ps of the mean" $corner \
                                   $clock [llength $port] [expr {[tcl::mathfunc::min {*}$port] - $mean}] \
                                   [expr {[tcl::mathfunc::max {*}$port] - $mean}]]
            }
        }
    }
    close $channel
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

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
set_opt_config -area_per_period $area_per_period
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
