# ============================================================================
# flat_timing.tcl : setup and hold of the whole engine, flat
# ============================================================================

set check_dir [file dirname [info script]]
source $check_dir/common.tcl
source $check_dir/layout_run.tcl

# Parasitics of a level for a corner, as the sign-off run names them
proc spef_of {folder corner} {
    set path $folder/[string toupper $corner].spef
    check_require_file $path
    return $path
}

proc main {argv} {
    global check_out check_dir
    set options [check_options $argv {top top-netlist top-parasitics top-database block block-netlist
                                      block-parasitics block-views sdc mode corner clocks out}]
    set check_out [check_option $options out]
    file mkdir $check_out
    set top     [check_option $options top]
    set block   [check_option $options block]
    set clocks  [check_option $options clocks propagated]
    set modes   [expr {[dict exists $options mode] ? [dict get $options mode] : {func shift}}]
    set corners [expr {[dict exists $options corner] ? [dict get $options corner] : {ss ff}}]
    if {$clocks ni {propagated ideal}} {
        check_error "--clocks is propagated or ideal, not $clocks"
    }
    foreach key {block-netlist sdc} {
        check_require_file [check_option $options $key]
    }
    set block_folder [check_option $options block-parasitics]
    foreach corner $corners {
        spef_of $block_folder $corner
    }

    # The top's parasitics come from its sign-off run once it is routed, and
    # are estimated from an earlier stage's placement until then.
    set top_spefs {}
    if {[dict exists $options top-database]} {
        set database [check_option $options top-database]
        check_require_file $database
        set views [check_option $options block-views]
        set source "estimated parasitics of the top's [file rootname [file tail $database]] stage"
        set top_netlist $check_out/estimate/top.v
        file delete -force $check_out/estimate
        file mkdir $check_out/estimate
        foreach corner $corners {
            set view $views/${block}_$corner.lib
            check_require_file $view
            set spef $check_out/estimate/top_$corner.spef
            set netlist [expr {[file exists $top_netlist] ? "" : $top_netlist}]
            check_layout_run $check_dir/flat_timing_estimate.tcl $check_out/estimate_$corner.log [dict create \
                CHECK_CORNER $corner CHECK_DB $database CHECK_BLOCK_LIB $view CHECK_SPEF $spef CHECK_NETLIST $netlist]
            check_require_file $spef
            dict set top_spefs $corner $spef
        }
        check_require_file $top_netlist
    } else {
        set top_netlist [check_option $options top-netlist]
        check_require_file $top_netlist
        set top_folder [check_option $options top-parasitics]
        set source "the top's extracted parasitics"
        foreach corner $corners {
            dict set top_spefs $corner [spef_of $top_folder $corner]
        }
    }
    puts "flat_timing: $top with each $block linked flat, $source, $clocks clocks"
    if {$clocks eq "ideal"} {
        puts "flat_timing: clocks are ideal at every register, the slices' own trees included"
    }

    # One run for each mode and corner
    set results {}
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            file delete -force $check_out/$scene
            check_layout_run $check_dir/flat_timing_scene.tcl $check_out/$scene.log [dict create \
                CHECK_OUT $check_out/$scene CHECK_MODE $mode CHECK_CORNER $corner CHECK_CLOCKS $clocks \
                CHECK_TOP $top CHECK_TOP_NETLIST $top_netlist \
                CHECK_TOP_SPEF [dict get $top_spefs $corner] CHECK_BLOCK $block \
                CHECK_BLOCK_NETLIST [check_option $options block-netlist] \
                CHECK_BLOCK_SPEF [spef_of $block_folder $corner] CHECK_SDC [check_option $options sdc]]
            set figures [check_read_figures $check_out/$scene/figures.txt]
            foreach key {instances unannotated setup_worst setup_crossing setup_tns hold_worst hold_crossing hold_tns} {
                if {![dict exists $figures $key]} {
                    check_error "the $scene run wrote no $key (log $check_out/$scene.log)"
                }
            }
            dict set results $scene $figures
        }
    }

    # Summary, slacks in ps
    set summary [open $check_out/summary.txt w]
    puts $summary "# $top flat with its [lindex [dict get [lindex [dict values $results] 0] instances] 0 0] $block\
                   instances, $source, $clocks clocks"
    puts $summary [format "%-10s %-6s %9s %11s %9s  %s" scene check slack_ps crossing_ps tns_ps "worst path"]
    set worst {}
    set misses {}
    set unannotated 0
    dict for {scene figures} $results {
        foreach kind {setup hold} {
            lassign [lindex [dict get $figures ${kind}_worst] 0] slack start end
            set crossing [lindex [dict get $figures ${kind}_crossing] 0 0]
            set tns [lindex [dict get $figures ${kind}_tns] 0 0]
            puts $summary [format "%-10s %-6s %9.1f %11.1f %9.1f  %s -> %s" $scene $kind $slack $crossing $tns $start $end]
            if {$slack < 0} {
                lappend misses "$kind $scene [format %.1f $slack] ps"
            }
            if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $slack $scene]
            }
        }
        incr unannotated [lindex [dict get $figures unannotated] 0 0]
    }
    close $summary
    set channel [open $check_out/summary.txt]
    puts -nonewline [read $channel]
    close $channel

    if {$unannotated > 0} {
        check_error "$unannotated loaded nets have no parasitics, listed in $check_out/*/unannotated.txt"
    }
    set scenes [dict size $results]
    set text [format "worst setup %.1f ps (%s), worst hold %.1f ps (%s), %d scene%s, %s, %s clocks" \
                  {*}[dict get $worst setup] {*}[dict get $worst hold] $scenes [expr {$scenes == 1 ? "" : "s"}] \
                  $source $clocks]
    if {[dict exists $options top-database] || $clocks eq "ideal"} {
        append text " (estimate)"
    }
    if {[llength $misses] > 0} {
        check_finish FAIL "[join $misses {, }]; $text"
    }
    check_finish PASS $text
}

check_main
