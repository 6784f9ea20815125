# ============================================================================
# stream_report.tcl : stream port slack and row channel congestion
# ============================================================================
# REPORT_STAGE names the stage read and REPORT_OUT the report. The stream
# nets cross u_slice_1 on M7 unbuffered, and the row channel carries every
# east-west wire of the top, so both are judged first on a new layout.

source flow/common/stage.tcl
source flow/kaunas_bgs/settings.tcl
source flow/kaunas_bgs/views.tcl

set ::clock_tree_built [expr {$::env(REPORT_STAGE) ni {place}}]
open_top_stage $::env(REPORT_STAGE) {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers
set out [open $::env(REPORT_OUT) w]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $build_dir/reports/stream_report_congestion.rpt
file delete $congestion
tee -variable route_log "global_route -allow_congestion -verbose -congestion_report_file $congestion"
estimate_parasitics -global_routing

# Overflow markers inside the row channel, between the rows' facing edges
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set channel_low 0.0
set channel_high $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bgs_slice"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R180"} {
        set channel_low [expr {max($channel_low, [$box yMax] / double($dbu))}]
    } else {
        set channel_high [expr {min($channel_high, [$box yMin] / double($dbu))}]
    }
}
# The verbose summary ends in a line of totals, whose last figure is the
# overflow. The router writes the marker file only where there is some.
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $route_log -> resource demand usage max_h max_v overflow]} {
    error "the global router printed no line of totals"
}
puts $out [format "global route: %s of %s resources used (%.2f%%), overflow %d" $demand $resource $usage $overflow]
if {[regexp -line {Tightest area (.*)$} $route_log -> tightest]} {
    puts $out "global route: tightest area $tightest"
}
set markers 0
set channel_markers 0
if {$overflow > 0 && ![file exists $congestion]} {
    error "overflow $overflow, but no marker file $congestion"
}
if {[file exists $congestion]} {
    set channel [open $congestion]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {\(\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\)\s*,?\s*\(\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
            incr markers
            if {$y1 > $channel_low && $y0 < $channel_high} {
                incr channel_markers
            }
        }
    }
    close $channel
}
puts $out [format "row channel %.2f to %.2f um: %d overflow markers, %d in the whole top" \
               $channel_low $channel_high $channel_markers $markers]

# ----------------------------------------------------------------------------
# Stream ports
# ----------------------------------------------------------------------------
set inputs  [get_ports {s_match_* s_guide_*}]
set outputs [get_ports {m_depth_*}]
foreach {label from to} [list inputs $inputs {} outputs {} $outputs] {
    foreach {kind delay} {setup max hold min} {
        if {$from ne ""} {
            set path [find_timing_paths -from $from -path_delay $delay -group_path_count 1]
        } else {
            set path [find_timing_paths -to $to -path_delay $delay -group_path_count 1]
        }
        set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
        set end   [expr {[llength $path] ? [get_full_name [get_property [lindex $path 0] endpoint]] : "-"}]
        puts $out [format "stream %-7s %-5s slack %8s ps  %s" $label $kind \
                       [expr {$slack eq "none" ? "none" : [format %.1f $slack]}] $end]
    }
}
close $out
puts [read [open $::env(REPORT_OUT)]]
