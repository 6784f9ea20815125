# ============================================================================
# view_timing.tcl : port slacks of a timing view or its layout
# ============================================================================
# Run by the layout tool for view_check.tcl, with its settings in CHECK_*
# variables. CHECK_SIDE is view (the Liberty model in a wrapper) or layout
# (the final database with the SPEF of the same corner). Both sides get
# the port budgets of CHECK_BUDGETS, and slacks.txt lists each port's worst
# setup and hold slack in the Liberty time unit (ps).

source flow/common/kit.tcl

set out    $::env(CHECK_OUT)
set corner $::env(CHECK_CORNER)
set side   $::env(CHECK_SIDE)
file mkdir $out

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The view is placed alone in the wrapper, without drivers, as it was
# written. The layout reads the kit and its hardened blocks at the same
# corner.
define_corners $corner
if {$side eq "view"} {
    read_liberty -corner $corner $::env(CHECK_LIBERTY)
    read_verilog $::env(CHECK_WRAPPER)
    link_design $::env(CHECK_WRAPPER_TOP)
} else {
    foreach lib [kit_liberty $corner] {
        read_liberty -corner $corner $lib
    }
    foreach lib $::env(CHECK_BLOCK_LIBS) {
        read_liberty -corner $corner $lib
    }
    read_db $::env(CHECK_DB)
    read_spef $::env(CHECK_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# CHECK_BUDGETS holds clock, period, setup uncertainty and hold uncertainty,
# then the clock, ports, direction and max delay of each budget. Both sides
# count the budgets from the clock edge at the port and propagate the
# clocks, as the reader does with the view in its own layout. The view's
# ports then take the tree latency of its clock tree paths.
set budgets $::env(CHECK_BUDGETS)
foreach {clock period setup hold} [dict get $budgets clocks] {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold  $hold  [get_clocks $clock]
}
set_propagated_clock [all_clocks]
foreach port {scan_en test_mode} {
    set_case_analysis 0 [get_ports $port]
}

set compared {}
foreach {clock patterns direction delay} [dict get $budgets ports] {
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
        set_input_delay -clock $clock -max $delay $ports
        set_input_delay -clock $clock -min 0      $ports
    } else {
        set_output_delay -clock $clock -max $delay $ports
        set_output_delay -clock $clock -min 0      $ports
    }
    lappend compared {*}$ports
}
set_load [dict get $budgets load] [all_outputs]

# The view's arcs carry no on-chip variation, which the reader applies as
# it does to its own cells. Both sides take the derates of the level's
# functional constraints, as written there.
set channel [open $::env(CHECK_SDC)]
set derates 0
foreach line [split [read $channel] "\n"] {
    if {[string match "set_timing_derate *" $line]} {
        eval $line
        incr derates
    }
}
close $channel
if {$derates == 0} {
    error "$::env(CHECK_SDC) sets no derate"
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
# A port without a timed path (an unread input, say) has an infinite slack
set channel [open $out/slacks.txt w]
foreach port $compared {
    set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    foreach slack $slacks {
        if {![string is double -strict $slack]} {
            error "[get_full_name $port] has the slack $slack"
        }
    }
    puts $channel "[get_full_name $port] [lmap slack $slacks {format %.3f $slack}]"
}
close $channel
report_checks -path_delay min_max -group_path_count 5 -format full_clock > $out/paths.txt
