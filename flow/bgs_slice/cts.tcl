# ============================================================================
# cts.tcl : bgs_slice clock tree and timing repair
# ============================================================================

source flow/common/stage.tcl
source flow/bgs_slice/settings.tcl

open_stage place {ss ff}
set_routing_layers -signal $slice_signal_layers -clock $slice_clock_layers
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that drive their inputs. Their clock pins are
# taken off the clock before the tree and hung on its register leaves after.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $kit_sram} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    lappend sram_pins [list $iterm [$net getName]]
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $slice_cts_root -buf_list $slice_cts_buffers \
    -max_skew $slice_cts_max_skew -max_slew $slice_cts_max_slew

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register leaves
# ----------------------------------------------------------------------------
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from
# the net of a register leaf. It then sees the latency of the register
# leaves, while the load of its pin stays off their nets, where it broke the
# clock slew limit. The buffer is the smallest of the tree's: a copy of the
# leaf, up to BUFx16f for one pin, took the slice's VSS drop to 0.608% at
# the buffer of bank 4, over the 0.6% limit.
proc leaf_buffers {root_name} {
    set leaves {}
    set pending [list [[ord::get_db_block] findNet $root_name]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers == 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[$driver getMaster] getName]]} {
                lappend leaves $driver
            }
        }
    }
    return $leaves
}

set sram_buffers {}
foreach entry $sram_pins {
    lassign $entry iterm root_name
    set sram [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y

    set ranked {}
    foreach leaf [leaf_buffers $root_name] {
        lassign [$leaf getLocation] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
    }
    if {[llength $ranked] == 0} {
        error "no register leaf under $root_name"
    }
    set ranked [lsort -real -index 0 $ranked]
    lassign [lindex $ranked 0] nearest_distance nearest

    regexp {bank[^0-9]*([0-9]+)} [$sram getName] -> index
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $slice_cts_buffers end]] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock %s beside %s, %.1f um away" \
        [$sram getName] [$nearest getName] [expr {$nearest_distance / $dbu}]]
    lappend sram_buffers [list $buffer $iterm [lmap entry [lrange $ranked 0 4] {lindex $entry 1}]]
}

# ----------------------------------------------------------------------------
# SRAM clock arrival against the registers
# ----------------------------------------------------------------------------
# The nearest leaf can sit early or late in the tree. With the spare cells
# in, banks 2 and 3 were clocked 51 ps before and 56 ps after the registers'
# mean, beyond the 50 ps that the arrival check allows. Each SRAM's buffer is
# fed instead from the input net of whichever of the five nearest leaves
# brings its clock pin nearest the registers' mean arrival at SS.
set ::clock_tree_built 1
read_timing
proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}
proc sram_clock_pin {iterm} {
    set cell [sta::find_instance [[$iterm getInst] getName]]
    return [get_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
}
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend arrivals [clock_arrival $pin]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "register clock arrival: mean %.1f ps over %d registers" $register_mean [llength $arrivals]]
foreach entry $sram_buffers {
    lassign $entry buffer iterm leaves
    set input [$buffer findITerm A]
    set best ""
    foreach leaf $leaves {
        $input disconnect
        $input connect [[$leaf findITerm A] getNet]
        estimate_parasitics -placement
        set offset [expr {[clock_arrival [sram_clock_pin $iterm]] - $register_mean}]
        if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
            set best [list $leaf $offset]
        }
    }
    lassign $best leaf offset
    $input disconnect
    $input connect [[$leaf findITerm A] getNet]
    puts [format "SRAM clock %s fed beside %s, %+.1f ps from the registers' mean" \
        [[$iterm getInst] getName] [$leaf getName] $offset]
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Read again with the tree built, so that the port delays count from the
# mean arrival at the registers and the clock is propagated.
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew_before_repair.txt

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $slice_setup_margin
repair_timing -hold -hold_margin $slice_hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source flow/common/report_stage.tcl
report_stage cts
report_clock_skew > $build_dir/reports/cts_skew.txt
report_check_types -min_delay -violators > $build_dir/reports/cts_hold.txt

save_stage cts
