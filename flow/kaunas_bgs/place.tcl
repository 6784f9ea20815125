# ============================================================================
# place.tcl : kaunas_bgs placement, scan stitching and repair
# ============================================================================

source flow/common/stage.tcl
source flow/kaunas_bgs/settings.tcl
source flow/kaunas_bgs/views.tcl

open_top_stage pdn {ss}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------
# scan_en is left alone here and buffered as a tree once the chains exist.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -virtual_cts -density $place_density
unset_dont_touch [get_nets scan_en]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/common/scan_stitch.tcl

# A chain must not end on the first stage of a synchronizer, whose capture
# from the other domain or a reset port would then reach scan_out. Such an
# end is swapped with the last ordinary cell of the chain.

# Names of the clocks that reach any pin of a register or hardened block
proc cell_clocks {cell} {
    set names {}
    foreach pin [get_pins -of_objects $cell] {
        foreach clock [get_property $pin clocks] {
            lappend names [get_full_name $clock]
        }
    }
    return [lsort -unique $names]
}

# A register that samples another clock domain, or an asynchronous reset
# port with no register of its own domain behind it. The test_mode bypass
# puts the reset ports behind every reset register, so a port alone is not
# enough.
proc first_stage {inst} {
    global async_ports
    set cell  [sta::find_instance [$inst getName]]
    set own   [cell_clocks $cell]
    set local 0
    set reset 0
    foreach start [get_fanin -to [get_pins -of_objects $cell -filter "name == D"] -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            if {[get_full_name $start] in $async_ports} {
                set reset 1
            }
        } elseif {[cell_clocks [get_cells -of_objects $start]] eq $own} {
            set local 1
        } else {
            return 1
        }
    }
    return [expr {$reset && !$local}]
}

# Scan cells of a chain in shift order, read before any repair buffers it
proc chain_cells {scan_in} {
    global block
    set cells {}
    set net [[$block findBTerm $scan_in] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $cells
        }
        lappend cells $next
        set net [[$next findITerm QN] getNet]
    }
}

foreach chain $scan_chains {
    lassign $chain scan_in scan_out
    set cells [chain_cells $scan_in]
    set last  [lindex $cells end]
    if {![first_stage $last]} {
        puts "scan chain $scan_in ends on [$last getName]"
        continue
    }
    set index [expr {[llength $cells] - 2}]
    while {$index >= 0 && [first_stage [lindex $cells $index]]} {
        incr index -1
    }
    if {$index < 0} {
        error "scan chain $scan_in holds only first synchronizer stages"
    }

    # Take the cell out where it stands and hang it after the last one
    set moved     [lindex $cells $index]
    set follower  [lindex $cells [expr {$index + 1}]]
    set before    [[$moved findITerm SI] getNet]
    set moved_out [[$moved findITerm QN] getNet]
    set last_out  [[$last findITerm QN] getNet]
    set out_pin   ""
    foreach iterm [[[$block findBTerm $scan_out] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_pin [[$iterm getInst] findITerm A]
        }
    }
    if {$out_pin eq "" || $out_pin eq "NULL" || [$out_pin getNet] ne $last_out} {
        error "scan chain $scan_in does not end at $scan_out"
    }
    [$follower findITerm SI] disconnect
    [$follower findITerm SI] connect $before
    [$moved findITerm SI] disconnect
    [$moved findITerm SI] connect $last_out
    $out_pin disconnect
    $out_pin connect $moved_out
    puts "scan chain $scan_in ended on the synchronizer stage [$last getName], now ends on [$moved getName]"
    if {[first_stage [lindex [chain_cells $scan_in] end]]} {
        error "scan chain $scan_in still ends on a synchronizer's first stage"
    }
}

# The scan_en tree as the stitching built it: its nets and buffers
proc scan_enable_tree {} {
    global block
    set tree {}
    set pending [list [[$block findBTerm scan_en] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend tree $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend tree $inst
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $tree
}

# Timing-driven placement and repair would merge the clusters of the scan_en
# tree, the clock gates' SE pins first, into nets of over 32 loads. The tree
# is held up to the first repair, and the second buffers its long wires.
set scan_enable_tree [scan_enable_tree]
foreach object $scan_enable_tree {
    $object setDoNotTouch 1
}

global_placement -incremental -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# Several stream and reset ports meet logic straight away, so every port
# gets a buffer of its own.
buffer_ports
estimate_parasitics -placement
repair_design
foreach object $scan_enable_tree {
    $object setDoNotTouch 0
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# Repair leaves buffers of the long nets over the slices, so the logic is
# legalized once before the sites are chosen from its places.
detailed_placement
source flow/common/spares.tcl
if {!$spare_after_repair} {
    insert_spares $spare_groups clk_core
}

detailed_placement
improve_placement
optimize_mirroring

# The improvement pass moves buffers of the long nets into the north-west
# pocket, so the design rules are repaired once more on the final places.
# Slews keep a margin here, since no later stage repairs them and routed
# wires came out longer: the scan enables of the guide FIFO rows reached
# 373 ps at sign-off against 320 ps.
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
detailed_placement

# Where the last repair stands buffers far from the logic of the first
# placement (spare_after_repair), the sites are chosen from the final places
if {$spare_after_repair} {
    insert_spares $spare_groups clk_core
    detailed_placement
}
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source flow/common/report_stage.tcl
report_stage place

# ----------------------------------------------------------------------------
# Drop estimate
# ----------------------------------------------------------------------------
# The grid is fed at the sign-off sources under the bumps. The slice views
# carry no power, so each slice draws the estimate from settings.tcl, and the
# top's cells draw what the default activity gives. The M8 and M9 resistances
# are the extraction rules' values, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bgs_slice"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $slice_power_estimate -corner ss
    }
}

set sources [read [open $sources_file]]
set supply  [lindex $kit_corners [expr {[lsearch -exact $kit_corners ss] + 2}]]
set ir_report [open $build_dir/reports/place_ir.txt w]
foreach net_name {VDD VSS} volts [list $supply 0.0] {
    if {![regexp "\n$net_name = \\\[(.*?)\n\\\]" $sources -> body]} {
        error "$sources_file has no $net_name sources"
    }
    set vsrc [open $build_dir/reports/$net_name.vsrc w]
    foreach {point x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {
        puts $vsrc "$x, $y, $upper_width, $volts"
    }
    close $vsrc
    tee -variable ir_log "analyze_power_grid -net $net_name -corner ss -vsrc $build_dir/reports/$net_name.vsrc\
                          -voltage_file $build_dir/reports/place_ir_$net_name.csv"
    if {![regexp {Worstcase IR drop: ([0-9.e+-]+) V} $ir_log -> drop]} {
        error "no drop reported for $net_name"
    }
    set line [format "%-22s %12.2f" ir_drop_${net_name}_pct [expr {100.0 * $drop / $supply}]]
    puts $line
    puts $ir_report $line
}
close $ir_report

save_stage place
write_verilog $build_dir/place.v
write_spare_inventory place
