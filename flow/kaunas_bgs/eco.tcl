# ============================================================================
# eco.tcl : kaunas_bgs repair of the last violations on the routed top
# ============================================================================
# Repair on global routes works from estimated wires. On the routed top the
# extracted hold slack of the slices' outputs into the slicer came out about
# 23 ps below that estimate (+10.7 ps estimated, -12.4 ps extracted at FF),
# so the repair is done once more here, on the extracted wires. Only new and
# resized cells move, and only their nets are routed again.

source flow/common/stage.tcl
source flow/kaunas_bgs/settings.tcl
source flow/kaunas_bgs/views.tcl

set ::clock_tree_built 1
open_top_stage route {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use
set_opt_config -area_per_period $area_per_period

# ----------------------------------------------------------------------------
# Extracted timing before the repair
# ----------------------------------------------------------------------------
# The routing stage extracts its wires after saving, since extraction drops
# the router's patches from the database in hand.
read_spef $build_dir/route.spef
set before $build_dir/reports/eco_before.txt
report_worst_slack -max > $before
report_worst_slack -min >> $before
report_check_types -min_delay -violators >> $before
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_before_drv.txt

# Nets with a slew or capacitance miss on the extracted wires
set missed_nets [dict create]
set channel [open $build_dir/reports/eco_before_drv.txt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] == 0} {
            error "slew report names $pin_name, which is no pin"
        }
        foreach net [get_nets -quiet -of_objects $pin] {
            dict set missed_nets [get_full_name $net] 1
        }
    }
}
close $channel
puts "nets with slew or capacitance misses on the extracted wires: [dict size $missed_nets]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Slew is repaired first: on the routed wires the scan enable nets of the
# match FIFO rows reached 361 ps at SS against the 320 ps limit, where the
# estimate after the clock tree had them within the margin. The repair works
# from estimated wires, so every other net is held while it runs. Let loose,
# it found 745 misses where the extracted wires had misses on 202 pins, and
# its 2,363 buffers left the router with 17,981 violations and falling
# slowly.
global_route -start_incremental
if {[dict size $missed_nets] > 0} {
    set held_nets {}
    foreach net [$block getNets] {
        if {![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL" && ![dict exists $missed_nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    repair_design
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {$spare_reach_move} {
    source flow/common/spares.tcl
    move_into_spare_reach $spare_reach_um
}
detailed_placement
global_route -end_incremental

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Detailed route of the changed nets, fill and checks
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

set fill_cells {}
foreach vt $kit_vt_flavours {
    foreach cell $kit_fill_cells {
        lappend fill_cells [regsub {_R$} $cell _$vt]
    }
}
filler_placement $fill_cells
global_connect
check_placement

detailed_route -check_only -output_drc $build_dir/reports/eco_drc_filled.rpt
set markers 0
set channel [open $build_dir/reports/eco_drc_filled.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $channel
puts "router violations after the repair: $markers"
set antenna_violations [check_antennas -report_file $build_dir/reports/eco_antennas.txt]
puts "antenna violations: $antenna_violations"

save_stage eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
source flow/common/report_stage.tcl
report_stage eco
report_worst_slack -min > $build_dir/reports/eco_hold.txt
report_check_types -min_delay -violators >> $build_dir/reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco_drv.txt
