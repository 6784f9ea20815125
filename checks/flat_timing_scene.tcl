# ============================================================================
# flat_timing_scene.tcl : flat timing of the whole engine, one mode and corner
# ============================================================================
# Run by the layout tool for flat_timing.tcl, with its settings in CHECK_*
# variables. Writes figures.txt and the worst paths to CHECK_OUT.

source flow/common/kit.tcl

set out $::env(CHECK_OUT)
file mkdir $out
set corner $::env(CHECK_CORNER)
set block  $::env(CHECK_BLOCK)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The top's netlist holds the slices as instances of the block's module,
# which the block's netlist defines. Cells without a timing view may only be
# the kit's physical cells.
define_corners $corner
foreach lib [kit_liberty $corner] {
    read_liberty $lib
}
read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_BLOCK_NETLIST)
link_design $::env(CHECK_TOP)
set masters {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    dict set masters [get_property $cell ref_name] 1
}
foreach master [dict keys $masters] {
    if {[llength [get_lib_cells -quiet */$master]] == 0 && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        error "$master has no timing view"
    }
}

set instances [get_cells -filter "ref_name == $block" *]
if {[llength $instances] == 0} {
    error "the top holds no instance of $block"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's constraints time the whole engine. The slice's SRAMs keep the
# 10% derate of the slice's own constraints, since they have a typical view
# only. After the clock tree, port budgets count from the mean arrival at
# the registers, which now include the slices' own.
if {$::env(CHECK_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
set ::env(SDC_MODE) $::env(CHECK_MODE)
tee -variable sdc_log "read_sdc $::env(CHECK_SDC)"
if {[regexp {\[(WARNING|ERROR) } $sdc_log]} {
    error "the constraints name objects that do not exist or do nothing"
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$kit_sram]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$kit_sram]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(CHECK_TOP_SPEF)
foreach instance $instances {
    read_spef -path [get_full_name $instance] $::env(CHECK_BLOCK_SPEF)
}
if {$::env(CHECK_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
} else {
    unset_propagated_clock [all_clocks]
}

# Drivers of loaded nets that lack parasitics in whole or in part. Nets of
# tie cells are left out, because a constant carries no timing.
proc unannotated_loads {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name] || [string match {\[*} $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            error "unread line of the annotation report: $line"
        }
        if {![get_property $pin is_port]} {
            if {[regexp {^TIE(HI|LO)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        with_output_to_variable net_text {report_net $net}
        if {![regexp {Number of loads: (\d+)} $net_text -> loads]} {
            error "no load count for [get_full_name $net]"
        }
        if {$loads > 0} {
            lappend missing $name
        }
    }
    return $missing
}

set figures [open $out/figures.txt w]
puts $figures "instances [llength $instances]"
set missing [unannotated_loads]
puts $figures "unannotated [llength $missing]"
set channel [open $out/unannotated.txt w]
puts $channel [join $missing "\n"]
close $channel

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# Slack, start and end of the worst path that a report holds
proc worst_path {text} {
    set worst {}
    set marks [lmap range [regexp -all -inline -indices {Startpoint: } $text] {lindex $range 0}]
    lappend marks [string length $text]
    foreach from [lrange $marks 0 end-1] to [lrange $marks 1 end] {
        set path [string range $text $from [expr {$to - 1}]]
        if {![regexp {Startpoint: (\S+)} $path -> start] || ![regexp {Endpoint: (\S+)} $path -> end]
            || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack]} {
            error "unread path in the timing report"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $start $end]
        }
    }
    return $worst
}

set boundary [get_pins [lmap instance $instances {string cat [get_full_name $instance] /*}]]
foreach {kind delay} {setup max hold min} {
    with_output_to_variable text {
        report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -digits 1
    }
    set path [worst_path $text]
    if {$path eq ""} {
        error "no $kind path was timed"
    }
    puts $figures "${kind}_worst $path"
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -digits 1 > $out/${kind}_paths.txt

    with_output_to_variable text {
        report_checks -path_delay $delay -through $boundary -group_path_count 1 -format full_clock_expanded -digits 1
    }
    set path [worst_path $text]
    if {$path eq ""} {
        error "no $kind path crosses a slice boundary"
    }
    puts $figures "${kind}_crossing $path"
    report_checks -path_delay $delay -through $boundary -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $out/${kind}_crossing_paths.txt

    with_output_to_variable text {report_tns -$delay -digits 1}
    if {![regexp {tns \S+ (-?[0-9.]+)} $text -> tns]} {
        error "unread total negative slack: $text"
    }
    puts $figures "${kind}_tns $tns"
}
close $figures
puts "flat_timing_scene: done"
