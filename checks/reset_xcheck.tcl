# ============================================================================
# reset_xcheck.tcl : four-state reset simulation of either level
# ============================================================================
# The bench checks/MODULE_xcheck_tb.sv holds the inputs idle, asserts the
# resets with the clocks running, releases them and samples each control
# output at its clock's edges. Every sample must be known. With the fault
# options, the first match of a pattern in a copy of one source is replaced,
# and the run must then fail.

set check_dir [file dirname [info script]]
source $check_dir/common.tcl

package require json

# Sources of a design file, which lists them from the project's root
proc design_sources {path} {
    set channel [open $path]
    set design [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $design files] || [llength [dict get $design files]] == 0} {
        check_error "$path lists no files"
    }
    if {[dict exists $design inc] && [llength [dict get $design inc]] > 0} {
        check_error "$path has include folders, which this check does not pass on"
    }
    return [dict get $design files]
}

# ----------------------------------------------------------------------------
# Clock periods
# ----------------------------------------------------------------------------
# The bench's clocks take the functional row of the period table in the
# level's constraints (clk_core, then clk_stream at the top), in ps. The
# package that holds them is written beside the run. The core clock's low
# phase is a whole number of ps, because the bench resolves 1 ps and an odd
# period halved would round to another period.
proc sdc_periods {path} {
    check_require_file $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\s*func\s+\{?\s*([0-9.]+)(?:\s+([0-9.]+))?\s*\}?\s*$} $text -> core stream]} {
        check_error "$path has no functional row in its period table"
    }
    return [list $core $stream]
}

proc write_clocks {path periods} {
    lassign $periods core stream
    set channel [open $path w]
    puts $channel "package xcheck_clocks;"
    puts $channel "  localparam realtime CORE_PERIOD_NS   = [expr {$core / 1000.0}];"
    puts $channel "  localparam realtime CORE_LOW_NS      = [expr {int($core) / 2 / 1000.0}];"
    if {$stream ne ""} {
        puts $channel "  localparam realtime STREAM_PERIOD_NS = [expr {$stream / 1000.0}];"
    }
    puts $channel "endpackage"
    close $channel
}

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# Returns {status text}
proc reset_xcheck {top sources periods out} {
    global check_dir
    file mkdir $out
    set bench $check_dir/${top}_xcheck_tb.sv
    check_require_file $bench
    write_clocks $out/xcheck_clocks.sv $periods

    lassign [check_simulate [concat $sources [list $out/xcheck_clocks.sv $bench]] ${top}_xcheck_tb $out/simulation.log] exit_code log
    set pattern {^XCHECK output (\S+) samples ([0-9]+) unknown ([0-9]+) first_ns (-?[0-9.]+)$}
    set lines [regexp -all -inline -line $pattern $log]
    if {$exit_code != 0 || ![regexp -line {^XCHECK DONE window_ns ([0-9.]+)$} $log -> window] || [llength $lines] == 0} {
        return [list ERROR "the simulation did not finish (exit $exit_code, log $out/simulation.log)"]
    }

    set misses {}
    set total 0
    set outputs 0
    foreach {line name samples unknown first} $lines {
        if {$samples == 0} {
            return [list ERROR "$name was never sampled (log $out/simulation.log)"]
        }
        incr total $samples
        incr outputs
        if {$unknown > 0} {
            lappend misses [format "%s unknown at %d of %d edges, first %.1f ns after release" $name $unknown $samples $first]
        }
    }
    if {[llength $misses] > 0} {
        return [list FAIL [join $misses "; "]]
    }
    return [list PASS [format "%d control outputs known at all %d edges in the %.0f ns after reset" $outputs $total $window]]
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
proc main {argv} {
    global check_out check_dir
    set options [check_options $argv {top design netlist model sdc out fault-file fault-regexp fault-with}]
    set check_out [check_option $options out]
    set top [check_option $options top]
    set periods [sdc_periods [check_option $options sdc [file join $check_dir .. constraints $top.sdc]]]
    if {$top ne "bgs_slice" && [lindex $periods 1] eq ""} {
        check_error "the constraints of $top give no clk_stream period"
    }
    set models [expr {[dict exists $options model] ? [dict get $options model] : {}}]

    if {[dict exists $options design]} {
        set design [check_option $options design]
        check_require_file $design
        set sources [design_sources $design]
        set view rtl
    } elseif {[dict exists $options netlist]} {
        set sources [dict get $options netlist]
        set view [join [lmap path $sources {file tail $path}] " and "]
    } else {
        check_error "give --design or --netlist"
    }
    foreach path [concat $models $sources] {
        check_require_file $path
    }

    if {![dict exists $options fault-file]} {
        lassign [reset_xcheck $top [concat $models $sources] $periods $check_out] status text
        check_finish $status "$top $view: $text"
    }

    # Fault: one reset term taken out of a copy
    set victim [check_option $options fault-file]
    set pattern [check_option $options fault-regexp]
    set with    [expr {[dict exists $options fault-with] ? [lindex [dict get $options fault-with] end] : ""}]
    set index   [lsearch -exact $sources $victim]
    if {$index < 0} {
        check_error "$victim is not among the sources"
    }
    set folder [check_scratch fault]
    set channel [open $victim]
    set original [read $channel]
    close $channel
    if {![regexp -indices $pattern $original span]} {
        check_error "nothing in $victim matches '$pattern'"
    }
    lassign $span first last
    set text [string range $original $first $last]
    set copy $folder/[file tail $victim]
    set channel [open $copy w]
    puts -nonewline $channel [string replace $original $first $last $with]
    close $channel
    set line [llength [split [string range $original 0 $first] "\n"]]

    lassign [reset_xcheck $top [concat $models [lreplace $sources $index $index $copy]] $periods $folder] status result
    puts "fault '$text' at $victim:$line: $status, $result"
    if {$status ne "FAIL"} {
        check_finish FAIL "$top $view with '$text' at $victim:$line made '$with' gave $status, not FAIL: $result"
    }
    check_finish PASS "$top $view with '$text' at $victim:$line made '$with' failed as due: $result"
}

check_main
