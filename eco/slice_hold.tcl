# ============================================================================
# slice_hold.tcl : changed nets routed with every other net held
# ============================================================================
# The router moves the wires of neighbouring nets whatever their wire type.
# So this session, read from a copy of the patched DEF, turns every other
# routed net into a special net with its shapes as ROUTED special wires,
# which the router neither routes nor moves, and routes the changed nets on
# M2 to M4 alone. Their wiring is then spliced into the patched DEF.

source flow/common/kit.tcl

set build_dir $::env(BUILD_DIR)
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_sram_lef] {
    read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

set channel [open $::env(HOLD_NETS)]
set changed [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set changed $name 1
}
close $channel

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    incr held
}
puts "hold: $held nets held as special wires, [dict size $changed] nets to route"

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M4
global_route -congestion_report_file $build_dir/reports/hold_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
    -output_drc $build_dir/reports/hold_drc.rpt -verbose 1
write_def $::env(HOLD_OUT)
