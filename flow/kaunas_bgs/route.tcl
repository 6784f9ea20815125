# ============================================================================
# route.tcl : kaunas_bgs global and detailed routing, then fill
# ============================================================================

source flow/common/stage.tcl
source flow/kaunas_bgs/settings.tcl
source flow/kaunas_bgs/views.tcl
source flow/kaunas_bgs/pockets.tcl

set ::clock_tree_built 1
open_top_stage cts {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use
set_opt_config -area_per_period $area_per_period

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow stops the stage here, before any time goes into detailed routing.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max > $build_dir/reports/route_global_slack.txt
report_worst_slack -min >> $build_dir/reports/route_global_slack.txt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Design rules are not repaired here: on global routes the repair took the
# detours round the slices for long wires and put in 10,000 buffers, which
# overflowed the row channel.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_pocket_buffers
if {$spare_reach_move} {
    source flow/common/spares.tcl
    move_into_spare_reach $spare_reach_um
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max >> $build_dir/reports/route_global_slack.txt
report_worst_slack -min >> $build_dir/reports/route_global_slack.txt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules, so nothing is repaired, but
# a violation still stops the stage.
set antenna_violations [check_antennas -report_file $build_dir/reports/route_antennas_global.txt]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations on global routes"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# M8 and M9 carry the supply alone, so signals stop at M7. The clock nets
# go first: routed with the rest, a leaf net of 22 pins in a 4 um square
# beside the centre pocket's corner took a way of 595 um round it and held
# its registers 110 ps late, which broke hold by 20 ps.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
    }
}
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 1 -first_nets $clock_nets

# The checker finds a few markers that the router's last count does not,
# such as a wire into the obstruction over a slice, so the repair below
# works from its report.
detailed_route -check_only -output_drc $build_dir/reports/route_drc.rpt

# ----------------------------------------------------------------------------
# Violations left by the router
# ----------------------------------------------------------------------------
# A few pins in the full centre pocket stay open, walled in by their
# neighbours and the grid's vias. The cell of each open pin is moved a few
# sites aside, the nets of every violation lose their wires, and the router
# runs again with those nets first while every other cell stays. A round
# that leaves more violations than it found is taken back.
proc router_violations {report} {
    set violations {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {violation type: (.*)$} $line -> type]} {
            set type [string trim $type]
        } elseif {[regexp {srcs: (.*)$} $line -> sources]} {
            set nets {}
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> name]} {
                    lappend nets $name
                }
            }
        } elseif {[regexp {bbox = \(\s*([0-9.]+),\s*([0-9.]+)\s*\)} $line -> x y]} {
            lappend violations [list $type $nets $x $y $sources]
        }
    }
    close $channel
    return $violations
}

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
# Markers against a slice's own obstructions, at the slice pins, are not
# mended by moving cells at the top, so the repair rounds leave them.
proc repairable {violations} {
    return [lsearch -all -inline -not -regexp $violations {inst:u_slice_}]
}

set report $build_dir/reports/route_drc.rpt
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    set violations [repairable [router_violations $report]]
    puts "router violations before repair round $round: [llength [router_violations $report]],\
          [llength $violations] away from the slices' pins"
    if {[llength $violations] == 0} {
        break
    }
    file copy -force $report $report.before
    begin_trial
    set moved {}
    set touched {}
    foreach violation $violations {
        lassign $violation type nets x y sources
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            dict set touched $name $net
            if {$type ne "Open"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                lassign [$iterm getAvgXY] found pin_x pin_y
                if {[[$inst getMaster] isBlock] || [$inst isFixed] ||
                    abs($pin_x / double($dbu) - $x) > 0.2 || abs($pin_y / double($dbu) - $y) > 0.2} {
                    continue
                }
                lassign [$inst getLocation] inst_x inst_y
                $inst setLocation [expr {$inst_x + $round * $route_repair_sites * $site_w}] $inst_y
                dict set moved [$inst getName] 1
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
                        dict set touched [[$other getNet] getName] [$other getNet]
                    }
                }
            }
        }
    }

    # Nets whose pins stay put keep their global routes. Where cells move,
    # the global route is brought up to date, which may also move the nets
    # around them.
    if {[dict size $moved] > 0} {
        global_route -start_incremental
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "repair round $round: [dict size $moved] cells moved, [dict size $touched] nets routed again"
    if {[dict size $moved] > 0} {
        global_route -end_incremental
    }
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $report -verbose 1 -first_nets [dict keys $touched]
    detailed_route -check_only -output_drc $report

    set after [llength [repairable [router_violations $report]]]
    if {$after > [llength $violations]} {
        end_trial -undo
        file copy -force $report.before $report
        puts "repair round $round left $after violations and is taken back"
        break
    }
    end_trial -keep
}

set left [llength [router_violations $build_dir/reports/route_drc.rpt]]
puts "router violations left: $left"

# Taken before fill, which would count into the utilization
estimate_parasitics -global_routing
source flow/common/report_stage.tcl
report_stage route

# ----------------------------------------------------------------------------
# Fill and supply pins
# ----------------------------------------------------------------------------
# Fill of each threshold flavour, so every gap gets the implant of its
# neighbours
set fill_cells {}
foreach vt $kit_vt_flavours {
    foreach cell $kit_fill_cells {
        lappend fill_cells [regsub {_R$} $cell _$vt]
    }
}
filler_placement $fill_cells
global_connect
check_placement

# Fill beside a wire can break spacing, so the router's checker runs again.
detailed_route -check_only -output_drc $build_dir/reports/route_drc_filled.rpt
set antenna_violations [check_antennas -report_file $build_dir/reports/route_antennas.txt]
puts "antenna violations: $antenna_violations"

save_stage route

# The repair on the routed top reads these wires. Extraction drops the
# router's patches from the database in hand, so it comes after the save.
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
