# ============================================================================
# eco.tcl : spare-cell patch applied to the released top in metal
# ============================================================================

source flow/common/stage.tcl
source flow/kaunas_bgs/settings.tcl
source flow/kaunas_bgs/views.tcl

set ::clock_tree_built 1
read_kit_liberty {ss ff}
read_slice_liberty {ss ff}
read_db $::env(ECO_START)
read_top_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set channel [open $::env(ECO_PATCH)]
set rows {}
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "cell,*" $line]} {
        continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 6} {
        error "patch line unreadable: $line"
    }
    lappend rows $fields
}
close $channel
if {[llength $rows] == 0} {
    error "the patch $::env(ECO_PATCH) holds no row"
}

# The global router keeps its routes of the other nets from here on
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Only the spares that the patch uses lose their dont_touch, ahead of
# their rewiring, which dont_touch refuses
set used_spares [dict create]
foreach row $rows {
    lassign $row cell kind
    if {$kind ne ""} {
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            error "the patch names $cell, which is not in the design"
        }
        $inst setDoNotTouch 0
        dict set used_spares $cell 1
    }
}

set touched [dict create]
foreach row $rows {
    lassign $row cell kind group pin before after
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "the patch names $cell, which is not in the design"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "the patch names $cell/$pin, which is not a pin"
    }
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$now ne $before} {
        error "$cell/$pin is on '$now', where the patch starts from '$before'"
    }
    if {$net ne "NULL"} {
        dict set touched $now 1
        $iterm disconnect
    }
    if {$after ne ""} {
        set target [$block findNet $after]
        if {$target eq "NULL"} {
            set target [odb::dbNet_create $block $after]
            $target setSigType SIGNAL
        }
        $iterm connect $target
        dict set touched $after 1
    }
}

# Every net whose pins changed loses its wires and is routed again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "patch: [llength $rows] pin changes, [dict size $used_spares] spares, [dict size $touched] nets routed again"
puts "nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# No cell is added, removed or moved, so the fillers stay where they are.
# The router may still move wires of other nets beside the changed ones,
# which is why every signal layer may change.
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

detailed_route -check_only -output_drc $build_dir/reports/eco_drc_check.rpt
set markers 0
set channel [open $build_dir/reports/eco_drc_check.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $channel
puts "router violations after the patch: $markers"
set antenna_violations [check_antennas -report_file $build_dir/reports/eco_antennas.txt]
puts "antenna violations: $antenna_violations"
check_placement

save_stage eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
source flow/common/report_stage.tcl
report_stage eco
