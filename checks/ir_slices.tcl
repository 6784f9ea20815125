# ============================================================================
# ir_slices.tcl : static drop of each slice instance, bump to cell
# ============================================================================

set check_dir [file dirname [info script]]
source $check_dir/common.tcl
source $check_dir/layout_run.tcl
package require json

set method "top grid from the bumps to each slice's worst M7 landing, with every slice\
drawing its own run's power and the top's cells their own, plus the slice's own worst\
drop from its landing points to its cells at that power"

# ----------------------------------------------------------------------------
# Slice figures
# ----------------------------------------------------------------------------
# The slice's drop and power come from its sign-off run, which must be of
# the layout given, and must have fed the slice at its landing points.
proc slice_figures {report_path def_path} {
    check_require_file $report_path
    check_require_file $def_path
    set channel [open $report_path]
    set report [json::json2dict [read $channel]]
    close $channel

    set inputs [dict get $report inputs]
    set hash [lindex [exec sha256sum $def_path] 0]
    set recorded ""
    dict for {path value} $inputs {
        if {[file normalize $path] eq [file normalize $def_path]} {
            set recorded $value
        }
    }
    if {$recorded eq ""} {
        check_error "$report_path does not list $def_path among its inputs"
    }
    if {$recorded ne $hash} {
        check_error "$report_path was run on another $def_path than the one built now"
    }

    if {![dict exists $report checks ir items]} {
        check_error "$report_path has no ir check"
    }
    set notes [join [dict get $report checks ir notes]]
    if {![string match "*power.sources*" $notes]} {
        check_error "the slice's drop in $report_path was not fed at its landing points: $notes"
    }
    set figures {}
    foreach item [dict get $report checks ir items] {
        if {[regexp {^drop/(\S+)$} [dict get $item name] -> net]} {
            if {![regexp {^([0-9.]+) %.*, ([0-9.]+) mV} [dict get $item text] -> pct millivolts]} {
                check_error "unread ir item in $report_path: [dict get $item text]"
            }
            dict set figures drop_$net [list $pct $millivolts]
        }
    }
    foreach net {VDD VSS} {
        if {![dict exists $figures drop_$net]} {
            check_error "$report_path gives no drop for $net"
        }
    }
    if {![dict exists $report figures power_mw]} {
        check_error "$report_path has no power figure"
    }
    dict set figures power_w [expr {[dict get $report figures power_mw] / 1000.0}]
    return $figures
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
proc main {argv} {
    global check_out check_dir method
    set options [check_options $argv {top-database top-power sources block block-report block-def block-liberty
                                      sdc mode corner limit out}]
    set check_out [check_option $options out]
    file mkdir $check_out
    set database [check_option $options top-database]
    set block    [check_option $options block]
    set limit    [check_option $options limit]
    foreach key {top-database sources sdc} {
        check_require_file [check_option $options $key]
    }
    set block_liberty [check_option $options block-liberty none]
    if {$block_liberty eq "none"} {
        set block_liberty ""
    } else {
        check_require_file $block_liberty
    }

    set slice [slice_figures [check_option $options block-report] [check_option $options block-def]]
    set stage [file rootname [file tail $database]]
    set top_power [check_option $options top-power none]
    if {$top_power eq "none"} {
        set top_power ""
    } else {
        check_require_file $top_power
    }
    puts "ir_slices: method: $method"

    # Top grid with a probe at every landing
    set grid_out $check_out/grid
    file delete -force $grid_out
    check_layout_run $check_dir/ir_slices_grid.tcl $check_out/grid.log [dict create \
        CHECK_OUT $grid_out CHECK_DB $database CHECK_CORNER [check_option $options corner] \
        CHECK_SDC [check_option $options sdc] CHECK_MODE [check_option $options mode] \
        CHECK_BLOCK $block CHECK_BLOCK_LIB $block_liberty \
        CHECK_BLOCK_POWER [dict get $slice power_w] CHECK_TOP_POWER $top_power \
        CHECK_SOURCES [check_option $options sources]]
    set figures [check_read_figures $grid_out/figures.txt]
    foreach key {supply_v routed top_power landing_drop top_cells_drop} {
        if {![dict exists $figures $key]} {
            check_error "the grid run wrote no $key (log $check_out/grid.log)"
        }
    }

    # A routed top is judged only with the power of its own run. Before
    # routing every figure is an estimate.
    set routed [lindex [dict get $figures routed] 0 0]
    if {$routed && $top_power eq ""} {
        check_error "the routed top needs the power table of its own run (--top-power)"
    }
    set estimate [expr {!$routed || $top_power eq ""}]
    if {!$routed} {
        puts "ir_slices: the top's $stage database is not routed, so every figure is an estimate"
    }
    if {$top_power eq ""} {
        puts "ir_slices: the top's own cells draw the timer's default activity, an estimate"
    }
    # The slice's run must have been at the same supply, within the rounding
    # of its millivolts
    set supply [lindex [dict get $figures supply_v] 0 0]
    foreach net {VDD VSS} {
        lassign [dict get $slice drop_$net] pct millivolts
        set slice_supply [expr {$millivolts / $pct / 10.0}]
        if {abs($slice_supply - $supply) > 0.01 * $supply} {
            check_error "the slice's drop was found at [format %.3f $slice_supply] V and the grid is solved at $supply V"
        }
        dict set slice volts_$net [expr {$pct / 100.0 * $supply}]
    }

    # Drop of each instance and rail
    set table [open $check_out/drop.txt w]
    puts $table "# ir_slices: $method"
    if {$estimate} {
        puts $table "# top's $stage database[expr {$routed ? "" : ", not routed"}]: estimates"
    }
    puts $table [format "# slice power %.2f mW an instance, supply %.2f V, limit %.2f%% at that power" \
                     [expr {1000 * [dict get $slice power_w]}] $supply $limit]
    lassign [lindex [dict get $figures top_power] 0] kind cells
    if {$kind eq "run"} {
        puts $table "# top's own cells at the power of the top's own run ($cells cells)"
    } else {
        puts $table "# top's own cells at the timer's default activity"
    }
    puts $table [format "%-10s %-4s %9s %9s %9s %8s %8s %9s %s" \
                     instance rail top_mV slice_mV total_mV total_% margin_% at_1.25_% "worst landing (um)"]
    set worst ""
    set worst_pct -1
    set misses {}
    set count 0
    foreach entry [dict get $figures landing_drop] {
        lassign $entry instance net top_volts x y
        set slice_volts [dict get $slice volts_$net]
        set total [expr {$top_volts + $slice_volts}]
        set pct [expr {100.0 * $total / $supply}]
        set margin [expr {$limit - $pct}]
        puts $table [format "%-10s %-4s %9.2f %9.2f %9.2f %8.2f %8.2f %9.2f (%s, %s)" \
                         $instance $net [expr {1000 * $top_volts}] [expr {1000 * $slice_volts}] \
                         [expr {1000 * $total}] $pct $margin [expr {1.25 * $pct}] $x $y]
        if {$pct > $worst_pct} {
            set worst_pct $pct
            set worst [format "%s %s %.2f%% (top %.2f%% + slice %.2f%%)" $instance $net $pct \
                           [expr {100.0 * $top_volts / $supply}] [expr {100.0 * $slice_volts / $supply}]]
        }
        if {$pct > $limit} {
            lappend misses "$instance $net"
        }
        incr count
    }
    foreach entry [dict get $figures top_cells_drop] {
        lassign $entry net volts
        puts $table [format "# top's own cells, %s: %.2f mV (%.2f%%)" $net [expr {1000 * $volts}] [expr {100.0 * $volts / $supply}]]
    }
    close $table

    set channel [open $check_out/drop.txt]
    puts -nonewline [read $channel]
    close $channel
    set margin [expr {$limit - $worst_pct}]
    set text [format "worst %s against %.2f%%, margin %.2f%%, %d instance rails" $worst $limit $margin $count]
    if {$estimate} {
        append text ", top's $stage database (estimate)"
    }
    if {[llength $misses] > 0} {
        check_finish FAIL "[llength $misses] over the limit ([join $misses {, }]), $text"
    }
    check_finish PASS $text
}

check_main
