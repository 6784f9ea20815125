# ============================================================================
# handoff.tcl : hand-off views of a level at one corner
# ============================================================================

source flow/common/stage.tcl
source flow/$level/settings.tcl

set corner  $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set name    $handoff/${level}_$corner
file mkdir $handoff

# The views carry no driver on the level's ports, because the reader puts
# its own there and write_timing_model would count ours into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)] || $::env(SDC_MODE) ne "func"} {
    error "views need SDC_NO_DRIVERS and SDC_MODE func"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Hardened blocks inside the level come with their view of the same corner.
read_kit_liberty $corner
foreach lib $::env(HANDOFF_BLOCK_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $build_dir/final.odb

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, which every corner takes. The
# timer reads back the file that is handed off, so the view and the SPEF
# agree.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $name.spef
read_spef $name.spef

# A driver without parasitics stops the view unless its net has no load
# (an unused carry output, say), so that no net is timed as a point.
tee -variable annotation -quiet "report_parasitic_annotation -report_unannotated"
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) partially unannotated} $line -> count] && $count > 0} {
        error "$count drivers are only partly extracted"
    }
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
        continue
    }
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unannotated $pin_name
    }
}
if {[llength $unannotated] > 0} {
    error "[llength $unannotated] loaded nets have no parasitics, such as [lindex $unannotated 0]"
}

# ----------------------------------------------------------------------------
# Functional constraints
# ----------------------------------------------------------------------------
# Library differences are reported here, ahead of the constraints
report_worst_slack -max

# The top's constraints set drivers whatever SDC_NO_DRIVERS says, so the
# command does nothing while the constraints are read.
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
tee -variable sdc_log "read_sdc $::env(SDC)"
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
if {[regexp {\[(WARNING|ERROR) } $sdc_log]} {
    error "the constraints name objects that do not exist or do nothing"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -corner $corner -library_name ${level}_$corner $name.lib

# ----------------------------------------------------------------------------
# Netlist and abstract
# ----------------------------------------------------------------------------
# Neither depends on the corner, so the slow corner's run writes them.
if {$corner ne "ss"} {
    exit
}
write_verilog $handoff/$level.v
if {$::env(HANDOFF_LEF) ne "1"} {
    exit
}

# The reader routes nothing across the top but the keep-out, which it owns
# below the top's M8 straps. The routing blockages that keep the top's own
# router out of it would close it in the abstract, so they are dropped from
# this run, and every routing layer is obstructed around the keep-out
# in their place. The bloat is kept small, so the abstract shows the gaps
# between the straps.
set bloat {}
if {[info exists keepout_size]} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }

    set die [$block getDieArea]
    set x0  [expr {round($keepout_llx * $dbu)}]
    set y0  [expr {round($keepout_lly * $dbu)}]
    set x1  [expr {round(($keepout_llx + $keepout_size) * $dbu)}]
    set y1  [expr {round(($keepout_lly + $keepout_size) * $dbu)}]
    set around [list \
        [list [$die xMin] [$die yMin] $x0          [$die yMax]] \
        [list $x1         [$die yMin] [$die xMax]  [$die yMax]] \
        [list $x0         $y1         $x1          [$die yMax]] \
        [list $x0         [$die yMin] $x1          $y0]]
    # The pad layer above M9 stays open for the bump pads
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" || ![regexp {^M\d+$} [$layer getName]]} {
            continue
        }
        foreach box $around {
            lassign $box left bottom right top
            if {$right > $left && $top > $bottom} {
                odb::dbObstruction_create $block $layer $left $bottom $right $top
            }
        }
    }
    set bloat {-bloat_factor 1}
}
write_abstract_lef {*}$bloat $handoff/$level.lef
