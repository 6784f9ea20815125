# ============================================================================
# view_timing.tcl : port slacks of a timing view or its layout
# ============================================================================
# Run by the layout tool for view_check.tcl, with its settings in CHECK_*
# variables. CHECK_SIDE is view (the Liberty model in a wrapper) or layout
# (the final database with the SPEF of the same corner). CHECK_CORNER is the
# only corner loaded. slacks.txt lists the worst setup and hold slack of
# each port with a budget, in the Liberty time unit (ps).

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
# Both sides read the level's own functional constraints without drivers,
# as the view was written. With no clock tree declared, at_mean_arrival
# counts each port budget from the clock edge at the port, as a reader of
# the view does in its own layout, where the view's clock tree paths give
# the latency at its clock pins.
set ::env(SDC_MODE)       func
set ::env(SDC_NO_DRIVERS) 1
unset -nocomplain ::clock_tree_built
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
tee -variable sdc_log "read_sdc $::env(CHECK_SDC)"
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

# In the wrapper only the constraints on the level's library cells (the
# SRAM's derate) name nothing, since the view holds no cell of the kit.
set unread {}
foreach line [split $sdc_log "\n"] {
    if {![regexp {\[(WARNING|ERROR) } $line]} {
        continue
    }
    if {$side eq "view" && [regexp {cell '[^']*/[^']*' not found} $line]} {
        continue
    }
    lappend unread $line
}
if {[llength $unread] > 0} {
    error "the constraints name objects that do not exist or do nothing: [lindex $unread 0]"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
# Only ports with an input or output delay are listed. A timing model
# cannot hold an exception that ignores clock latency, such as the top's
# bound on its reset ports, so an input with no budget is left out on both
# sides, and so are the paths from it, which would hide the clocked paths
# of the outputs that it gates. A listed port without a timed path (one
# that case analysis or a false path stops, say) has an infinite slack.
write_sdc -no_timestamp $out/constraints.sdc
set channel [open $out/constraints.sdc]
set budgeted {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_(input|output)_delay\M.*\[get_ports \{([^\}]*)\}\]\s*$} $line -> direction names]} {
        foreach name $names {
            dict set budgeted $name $direction
        }
    } elseif {[regexp {^set_(input|output)_delay\M} $line]} {
        error "unread line in $out/constraints.sdc: $line"
    }
}
close $channel
if {[dict size $budgeted] == 0} {
    error "the constraints give no port an input or output delay"
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![dict exists $budgeted $name] && $name ni $clock_ports} {
        set_false_path -from $port
    }
}

set channel [open $out/slacks.txt w]
foreach name [lsort -dictionary [dict keys $budgeted]] {
    set port [get_ports $name]
    set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    foreach slack $slacks {
        if {![string is double -strict $slack]} {
            error "$name has the slack $slack"
        }
    }
    puts $channel "$name [lmap slack $slacks {format %.3f $slack}]"
}
close $channel
report_checks -path_delay min_max -group_path_count 5 -format full_clock > $out/paths.txt
