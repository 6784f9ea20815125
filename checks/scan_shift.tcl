# ============================================================================
# scan_shift.tcl : shift simulation through every scan chain
# ============================================================================
# Every bit of the top's scan_in must lead to the same bit of scan_out. The
# chain is traced in the netlist for its length and inverting stages, then
# simulated with scan_en and test_mode high: a pattern shifted in at the shift
# clock must come out after exactly that many cycles, complemented when the
# inversions are odd.

set check_dir [file dirname [info script]]
source $check_dir/common.tcl
source $check_dir/netlist.tcl

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# The top's ports are tied for shift: clocks to the shift clock, scan_en and
# test_mode high, active-low inputs high, every other input low.
proc write_testbench {path top lengths inversions} {
    global netlist_modules
    set module [dict get $netlist_modules $top]
    set chains [llength $lengths]
    set connections {}
    foreach port [dict get $module ports] {
        set direction [dict get $module directions $port]
        set width [llength [netlist_port_bits $module $port]]
        if {$port eq "scan_out"} {
            set value scan_out
        } elseif {$direction ne "input"} {
            set value ""
        } elseif {$port eq "scan_in"} {
            set value scan_in
        } elseif {[string match clk* $port]} {
            set value clock
        } elseif {$port in {scan_en test_mode} || [string match *_n $port]} {
            set value "{$width{1'b1}}"
        } else {
            set value "{$width{1'b0}}"
        }
        lappend connections "    .$port\($value\)"
    }

    set channel [open $path w]
    puts $channel "// Written by checks/scan_shift.tcl for $top"
    puts $channel "`timescale 1ns/1ps"
    puts $channel "module scan_shift_tb;"
    puts $channel "  logic clock;"
    puts $channel "  logic \[[expr {$chains - 1}]:0\] scan_in;"
    puts $channel "  logic \[[expr {$chains - 1}]:0\] scan_out;"
    puts $channel "  scan_shift_bench #("
    puts $channel "    .CHAINS($chains),"
    puts $channel "    .LENGTHS('{[join $lengths {, }]}),"
    puts $channel "    .INVERSIONS('{[join $inversions {, }]})"
    puts $channel "  ) bench ("
    puts $channel "    .clock(clock),"
    puts $channel "    .scan_in(scan_in),"
    puts $channel "    .scan_out(scan_out)"
    puts $channel "  );"
    puts $channel "  $top dut ("
    puts $channel [join $connections ",\n"]
    puts $channel "  );"
    puts $channel "endmodule"
    close $channel
}

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# Returns {status text}: PASS, FAIL, or ERROR when it could not run.
proc scan_shift {top netlists models out} {
    global netlist_modules check_dir
    file mkdir $out

    # Netlists
    netlist_clear
    foreach path $netlists {
        if {[catch {netlist_read $path} message]} {
            return [list ERROR "cannot read $path: $message"]
        }
    }
    if {![dict exists $netlist_modules $top]} {
        return [list ERROR "no module $top in [join $netlists {, }]"]
    }
    set module [dict get $netlist_modules $top]
    if {![dict exists $module directions scan_in] || ![dict exists $module directions scan_out]} {
        return [list ERROR "$top has no scan_in or scan_out port"]
    }

    # Chains
    set lengths {}
    set inversions {}
    set faults {}
    set index 0
    foreach scan_in [netlist_port_bits $module scan_in] {
        set expected_end "scan_out\[$index\]"
        if {[catch {netlist_trace_chain $top $scan_in} trace]} {
            lappend faults "chain $index: $trace"
            set trace [list "" 0 0]
        } elseif {[lindex $trace 0] ne $expected_end} {
            lappend faults "chain $index ends at [lindex $trace 0], not $expected_end"
        }
        lappend lengths [lindex $trace 1]
        lappend inversions [lindex $trace 2]
        incr index
    }
    set chains $index
    set summary "$chains chains of [join $lengths {, }] cells"
    if {[llength $faults] > 0} {
        return [list FAIL "[join $faults {; }] ($summary)"]
    }

    # Simulation
    write_testbench $out/scan_shift_tb.sv $top $lengths $inversions
    set files [concat $models $netlists [list $check_dir/scan_shift_bench.sv $out/scan_shift_tb.sv]]
    lassign [check_simulate $files scan_shift_tb $out/simulation.log] exit_code log
    set lines [regexp -all -inline -line {^SCAN chain ([0-9]+) length ([0-9]+) inversions ([0-9]+) matched ([0-9]+) of ([0-9]+) unknown ([0-9]+) first_miss (-?[0-9]+)$} $log]
    if {$exit_code != 0 || ![regexp -line {^SCAN DONE} $log] || [llength $lines] != 8 * $chains} {
        return [list ERROR "the simulation did not finish (exit $exit_code, log $out/simulation.log)"]
    }

    set misses {}
    foreach {line chain length inverted matched compared unknown first_miss} $lines {
        if {$matched != $compared} {
            lappend misses "chain $chain: $matched of $compared bits out after $length cycles\
                            ($unknown unknown, first wrong bit $first_miss)"
        }
    }
    set report [open $out/chains.txt w]
    puts $report [format "%-6s %8s %11s" chain cells inversions]
    set chain 0
    foreach length $lengths inverted $inversions {
        puts $report [format "%-6d %8d %11d" $chain $length $inverted]
        incr chain
    }
    close $report
    set inversion_text "inversions [join $inversions {, }]"
    if {[llength $misses] > 0} {
        return [list FAIL "[join $misses {; }] ($summary, $inversion_text)"]
    }
    return [list PASS "$summary shifted through at 100 MHz ($inversion_text)"]
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# A small netlist of two chains, one with an inverter, then two copies that
# must fail: one scan input rewired to a functional net, and one scan enable
# tied low.
proc self_test_netlist {path fault} {
    set lines {}
    lappend lines "module scan_demo (clk_core, rst_n, scan_en, test_mode, scan_in, scan_out, d);"
    lappend lines "  input clk_core;" "  input rst_n;" "  input scan_en;" "  input test_mode;"
    lappend lines "  input \[1:0\] scan_in;" "  output \[1:0\] scan_out;" "  input d;"
    lappend lines "  wire \\c0_q\[0\] ;" "  wire c0_q1;" "  wire c0_q2;" "  wire c0_i2;" "  wire c0_q3;" "  wire c1_q0;" "  wire c1_q1;" "  wire c1_q2;"
    set se3 [expr {$fault eq "enable" ? "1'b0" : "scan_en"}]
    set si2 [expr {$fault eq "input" ? "d" : "c0_q1"}]
    lappend lines " SDFHx1_ASAP7_75t_R \\c0\[0\]\$_DFF_P_  (.CLK(clk_core), .D(d), .QN(\\c0_q\[0\] ), .SE(scan_en), .SI(scan_in\[0\]));"
    lappend lines " SDFHx1_ASAP7_75t_L c0_1 (.CLK(clk_core), .D(d), .QN(c0_q1), .SE(scan_en), .SI(\\c0_q\[0\] ));"
    lappend lines " SDFHx2_ASAP7_75t_SL c0_2 (.CLK(clk_core), .D(d), .QN(c0_q2), .SE(scan_en), .SI($si2));"
    lappend lines " INVx1_ASAP7_75t_R c0_inv (.A(c0_q2), .Y(c0_i2));"
    lappend lines " SDFHx1_ASAP7_75t_R c0_3 (.CLK(clk_core), .D(d), .QN(c0_q3), .SE($se3), .SI(c0_i2));"
    lappend lines " BUFx2_ASAP7_75t_R \\scan_out\[0\]_buffer  (.A(c0_q3), .Y(scan_out\[0\]));"
    lappend lines " SDFHx1_ASAP7_75t_R c1_0 (.CLK(clk_core), .D(d), .QN(c1_q0), .SE(scan_en), .SI(scan_in\[1\]));"
    lappend lines " SDFHx1_ASAP7_75t_R c1_1 (.CLK(clk_core), .D(c1_q0), .QN(c1_q1), .SE(scan_en), .SI(c1_q0));"
    lappend lines " HB1xp67_ASAP7_75t_R c1_hold (.A(c1_q1), .Y(c1_q2));"
    lappend lines " SDFHx1_ASAP7_75t_R c1_2 (.CLK(clk_core), .D(d), .QN(scan_out\[1\]), .SE(scan_en), .SI(c1_q2));"
    lappend lines "endmodule"
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
}

proc self_test {models} {
    set outcomes {}
    foreach {case expected} {good PASS input FAIL enable FAIL} {
        set folder [check_scratch self_test_$case]
        self_test_netlist $folder/scan_demo.v $case
        lassign [scan_shift scan_demo [list $folder/scan_demo.v] $models $folder] status text
        puts "self-test $case: $status, $text"
        if {$status ne $expected} {
            check_finish FAIL "self-test case $case gave $status where $expected was due: $text"
        }
        lappend outcomes "$case $status"
    }
    check_finish PASS "self-test gave [join $outcomes {, }] as due"
}

# ----------------------------------------------------------------------------
# Fault on the real netlist
# ----------------------------------------------------------------------------
# A copy of the top's netlist with the tenth cell of the first chain that has
# ten cells of its own broken: its scan input moved to its functional input
# (input), or its scan enable tied low (enable). The check must fail on it.
proc fault_run {top netlists models fault} {
    global netlist_modules
    set folder [check_scratch fault_$fault]
    netlist_clear
    foreach path $netlists {
        netlist_read $path
    }
    set module [dict get $netlist_modules $top]
    set victim ""
    foreach scan_in [netlist_port_bits $module scan_in] {
        set members [lindex [netlist_trace_chain $top $scan_in] 3]
        if {[llength $members] >= 10} {
            set victim [lindex $members 9]
            break
        }
    }
    if {$victim eq ""} {
        check_error "no chain of $top has ten cells of its own to break"
    }

    set source [lindex $netlists 0]
    set channel [open $source]
    set text [read $channel]
    close $channel
    set start [string first "\\$victim " $text]
    if {$start < 0} {
        set start [string first " $victim " $text]
    }
    set end [string first ";" $text $start]
    if {$start < 0 || $end < 0} {
        check_error "cannot find $victim in $source"
    }
    set statement [string range $text $start $end]
    if {$fault eq "input"} {
        regexp {\.D\(([^()]*)\)} $statement -> functional
        set changed [regsub {\.SI\([^()]*\)} $statement ".SI($functional)" statement]
    } else {
        set changed [regsub {\.SE\([^()]*\)} $statement ".SE(1'b0)" statement]
    }
    if {$changed != 1} {
        check_error "cannot rewire $victim in $source"
    }
    set broken $folder/[file tail $source]
    set channel [open $broken w]
    puts -nonewline $channel [string replace $text $start $end $statement]
    close $channel

    lassign [scan_shift $top [concat [list $broken] [lrange $netlists 1 end]] $models $folder] status text
    puts "fault $fault on $victim: $status, $text"
    if {$status ne "FAIL"} {
        check_finish FAIL "$top with $fault of $victim broken gave $status, not FAIL: $text"
    }
    check_finish PASS "$top with $fault of $victim broken failed as due: $text"
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
proc main {argv} {
    global check_out
    set options [check_options $argv {top netlist model out fault self-test}]
    set check_out [check_option $options out]
    set models [expr {[dict exists $options model] ? [dict get $options model] : {}}]
    foreach model $models {
        check_require_file $model
    }
    if {[dict exists $options self-test]} {
        self_test $models
    }

    set top [check_option $options top]
    if {![dict exists $options netlist]} {
        check_error "no --netlist given"
    }
    foreach netlist [dict get $options netlist] {
        check_require_file $netlist
    }
    if {[dict exists $options fault]} {
        set fault [check_option $options fault]
        if {$fault ni {input enable}} {
            check_error "--fault is input or enable, not $fault"
        }
        fault_run $top [dict get $options netlist] $models $fault
    }
    lassign [scan_shift $top [dict get $options netlist] $models $check_out] status text
    check_finish $status "$top: $text"
}

check_main
