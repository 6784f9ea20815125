# ============================================================================
# clocks.tcl : clock latency at the slices and the top's registers
# ============================================================================

# The slice view gives the tree delay inside the slice as a table over the
# slew at its clock pin. The latency of a flop in the slice is taken as the
# pin arrival plus that delay, against the mean arrival at the top's
# registers; arrivals are midway between early and late, as the port budgets
# count them.
proc internal_latency {lib slew} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set table {pin\("clk_core"\).*?timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)[^"]*"([^"]+)"}
    if {![regexp $table $text -> template values]} {
        error "$lib gives no max_clock_tree_path for clk_core"
    }
    set axis "lu_table_template\\($template\\)\[^\"\]*index_1\\(\"(\[^\"\]+)\""
    if {![regexp $axis $text -> index]} {
        error "$lib has no template $template"
    }
    set slews  [split $index ,]
    set delays [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set d0 [lindex $delays [expr {$i - 1}]]
    set d1 [lindex $delays $i]
    return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Arrival of the rising clock at a pin at one corner, midway between early
# and late, read off the timer's arrival report
proc corner_arrival {pin corner {clock clk_core}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no $clock arrival at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Register clock pins of a clock, without the slices and the clock gates
proc register_clock_pins {{clock clk_core}} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Mean over every step-th register, enough for the balance
proc register_latency {corner {step 1}} {
    set sum 0.0
    set count 0
    set pins [register_clock_pins]
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        set sum [expr {$sum + [corner_arrival [lindex $pins $i] $corner]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc slice_latency {corner {pins ""}} {
    global slice_pins
    if {$pins eq ""} {
        set pins $slice_pins
    }
    set sum 0.0
    foreach iterm $pins {
        set pin [get_pins [[$iterm getInst] getName]/clk_core]
        set slew [get_property $pin slew_max_rise]
        set lib $::env(SLICE_LIB_[string toupper $corner])
        set sum [expr {$sum + [corner_arrival $pin $corner] + [internal_latency $lib $slew]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Clock pins of the slices
proc slice_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "bgs_slice"} {
            lappend pins [$inst findITerm clk_core]
        }
    }
    return $pins
}

# Arrivals at the slice pins and the flops behind them, and the spread of
# the registers on port paths around their clock's mean, at SS and FF
set port_inputs  {s_match_t* s_guide_t* m_depth_tready scan_in*}
set port_outputs {s_match_tready s_guide_tready m_depth_t* stat_phase* scan_out*}

proc clock_report {file} {
    global slice_pins build_dir port_inputs port_outputs
    set channel [open $build_dir/reports/$file w]
    foreach corner {ss ff} {
        set lib $::env(SLICE_LIB_[string toupper $corner])
        foreach iterm $slice_pins {
            set name [[$iterm getInst] getName]
            set pin [get_pins $name/clk_core]
            set arrival [corner_arrival $pin $corner]
            set slew [get_property $pin slew_max_rise]
            puts $channel [format "%s %-12s pin %6.1f ps, flops %6.1f ps" $corner $name $arrival \
                               [expr {$arrival + [internal_latency $lib $slew]}]]
        }

        # Registers on port paths: behind the stream, status and scan ports,
        # leaving out the resets and test pins, which reach every register
        set ports {}
        foreach cell [concat [get_fanout -from [get_ports $port_inputs] -endpoints_only -only_cells] \
                             [get_fanin -to [get_ports $port_outputs] -startpoints_only -only_cells]] {
            dict set ports [get_full_name $cell] 1
        }
        foreach clock {clk_core clk_stream} {
            set all {}
            set port {}
            foreach pin [register_clock_pins $clock] {
                set arrival [corner_arrival $pin $corner $clock]
                lappend all $arrival
                if {[dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} {
                    lappend port $arrival
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
            puts $channel [format "%s %-10s %5d registers, mean %6.1f ps, from %6.1f to %6.1f ps" $corner $clock \
                               [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
            if {[llength $port] > 0} {
                puts $channel [format "%s %-10s %5d port registers, from %+6.1f to %+6.1f ps of the mean" $corner \
                                   $clock [llength $port] [expr {[tcl::mathfunc::min {*}$port] - $mean}] \
                                   [expr {[tcl::mathfunc::max {*}$port] - $mean}]]
            }
        }
    }
    close $channel
}
