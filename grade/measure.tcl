# ============================================================================
# measure.tcl : failing endpoints of a level by class, one corner
# ============================================================================
# Run by the layout tool with its settings in MEASURE_* variables, which
# grade/measure.mk passes. MEASURE_RUN is parasitics, slice, top or flat.

source flow/common/kit.tcl

set run    $::env(MEASURE_RUN)
set out    $::env(MEASURE_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Slice parasitics
# ----------------------------------------------------------------------------
# The slice's final stage extracts without writing a SPEF. The kit has one
# set of extraction rules, so the file serves both corners.
if {$run eq "parasitics"} {
    define_corners ss
    foreach lib [kit_liberty ss] {
        read_liberty $lib
    }
    read_db $::env(MEASURE_SLICE_DB)
    extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $out/SS.spef
    exit
}

set corner $::env(MEASURE_CORNER)
define_corners $corner
foreach lib [kit_liberty $corner] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
# The slice alone and flat read the slice's routed netlist and extraction.
# The top alone reads the slice as a cell of its Liberty view.
switch $run {
    slice {
        read_verilog $::env(MEASURE_SLICE_NETLIST)
        link_design bgs_slice
    }
    top {
        read_liberty $::env(MEASURE_SLICE_LIB)
        read_verilog $::env(MEASURE_TOP_NETLIST)
        link_design kaunas_bgs
    }
    flat {
        read_verilog $::env(MEASURE_TOP_NETLIST)
        read_verilog $::env(MEASURE_SLICE_NETLIST)
        link_design kaunas_bgs
    }
    default {
        error "MEASURE_RUN is parasitics, slice, top or flat, not $run"
    }
}

# The timer reports differences between the corner's libraries and the
# slice view when it first builds its graph. That is done here, ahead of the
# SDC, so those lines are not taken for faults of the constraints.
report_worst_slack -max

set ::clock_tree_built 1
set ::env(SDC_MODE) func
tee -variable sdc_log "read_sdc $::env(MEASURE_SDC)"
if {[regexp {\[(WARNING|ERROR) } $sdc_log]} {
    error "the constraints name objects that do not exist or do nothing"
}

# The slice's own constraints derate its SRAMs; flat, the top's do not.
if {$run eq "flat"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$kit_sram]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$kit_sram]
}

set slices [get_cells -quiet -filter "ref_name == bgs_slice" *]
switch $run {
    slice {
        read_spef $::env(MEASURE_SLICE_SPEF)
    }
    top {
        read_spef $::env(MEASURE_TOP_SPEF)
    }
    flat {
        read_spef $::env(MEASURE_TOP_SPEF)
        foreach slice $slices {
            read_spef -path [get_full_name $slice] $::env(MEASURE_SLICE_SPEF)
        }
    }
}
set_propagated_clock [all_clocks]

# Drivers without parasitics whose nets have loads. Unused outputs of
# spare cells and adders, and tie cells, are left out.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "unread line of the annotation report: $line"
    }
    if {![get_property $pin is_port]
        && [regexp {^TIE(HI|LO)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    with_output_to_variable net_text {report_net $net}
    if {![regexp {Number of loads: (\d+)} $net_text -> loads]} {
        error "no load count for [get_full_name $net]"
    }
    if {$loads > 0} {
        lappend unannotated $name
    }
}
set channel [open $out/unannotated.txt w]
puts $channel [join $unannotated "\n"]
close $channel

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
set slice_units {
    u_ctrl          "slice control"
    u_stencil       "stencil"
    u_vector_update "vector update"
    u_splat         "splat accumulator"
    u_prepare       "prepare"
    u_readout       "readout"
}
set top_units {
    u_reduce        "reduction and divider"
    u_divider       "reduction and divider"
    u_slicer        "slicer"
    u_splat_dist    "distributor"
    u_cfg_decoder   "decoder"
    u_solver_ctrl   "control"
    u_match_fifo    "stream FIFOs"
    u_guide_fifo    "stream FIFOs"
    u_depth_fifo    "stream FIFOs"
    u_stream_port   "stream port registers"
    u_reset_ctrl    "reset control"
}

# Slice port group of a port name
proc port_group {name} {
    foreach prefix {ctl_ splat_ res_ halo_ scan_} {
        if {[string match $prefix* $name]} {
            return "$prefix*"
        }
    }
    return [regsub {\[.*} $name ""]
}

# Partition and name inside it of a pin: a slice instance or the top
proc partition {name} {
    if {[regexp {^(u_slice_\d+)/(.*)$} $name -> slice inner]} {
        return [list $slice $inner]
    }
    return [list top $name]
}

# First hierarchy name of an instance or pin, with generate indices dropped
proc unit_of {name} {
    regexp {^([A-Za-z0-9_]+)} $name -> unit
    return $unit
}

proc slice_class {start end} {
    global slice_units
    set unit [unit_of $end]
    if {[dict exists $slice_units $unit]} {
        return "slice [dict get $slice_units $unit]"
    }
    if {$unit eq "u_xbar"} {
        if {[unit_of $start] eq "g_bank"} {
            return "slice bank read to operand register"
        }
        return "slice crossbar, other"
    }
    if {$unit eq "g_bank"} {
        if {[string match *.u_ram/* $end]} {
            return "slice SRAM inputs"
        }
        if {[string match *.read_data* $end]} {
            return "slice SRAM to read-data register"
        }
        return "slice bank address and write registers"
    }
    return "slice port registers"
}

proc top_class {end} {
    global top_units
    set unit [unit_of $end]
    if {[dict exists $top_units $unit]} {
        return "top [dict get $top_units $unit]"
    }
    if {[string match spare_* $unit]} {
        return "top spares"
    }
    return "top other ($unit)"
}

# Class of a path from its end points, clocks and data pins. Crossings and
# reset bounds come first, then ports, then the unit of the endpoint.
proc path_class {path} {
    global run
    set start_pin  [get_property $path startpoint]
    set end_pin    [get_property $path endpoint]
    set start      [get_full_name $start_pin]
    set end        [get_full_name $end_pin]
    set start_clock [get_property $path startpoint_clock]
    set end_clock   [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "NULL" || $start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock   [expr {$end_clock eq "NULL" || $end_clock eq "" ? "" : [get_name $end_clock]}]

    if {[get_property $start_pin is_port] && [string match rst_* $start]} {
        return "reset bound"
    }
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        return "crossing $start_clock to $end_clock"
    }

    if {$run eq "slice"} {
        if {[get_property $start_pin is_port]} {
            return "slice port [port_group $start] in"
        }
        if {[get_property $end_pin is_port]} {
            return "slice port [port_group $end] out"
        }
        return [slice_class $start $end]
    }

    if {[get_property $start_pin is_port]} {
        return "top ports, stream and status"
    }
    if {[get_property $end_pin is_port]} {
        return "top ports, stream and status"
    }

    # The top alone sees the slice as a cell whose pins are its ports
    if {$run eq "top"} {
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {[regexp {^u_slice_\d+/([^/]+)$} $name -> port] && $port ne "clk_core"} {
                return "boundary [port_group $port]"
            }
        }
        return [top_class $end]
    }

    lassign [partition $start] start_part start_inner
    lassign [partition $end] end_part end_inner
    if {$start_part eq $end_part} {
        if {$start_part eq "top"} {
            return [top_class $end]
        }
        return [slice_class $start_inner $end_inner]
    }
    return "boundary"
}

# Endpoints of one check with less than a margin of slack, each with the
# class of its worst path. The margin shows the classes that pass and how
# near they come: 100 ps for setup, 25 ps for hold.
set margins {max 100.0 min 25.0}

proc near {delay} {
    global margins
    return [find_timing_paths -path_delay $delay -slack_max [dict get $margins $delay] -group_path_count 1000000 \
                -endpoint_path_count 1]
}

# Boundary paths of the flat run are named by the slice port group that
# they pass, taken from the worst path through each group.
proc boundary_groups {delay} {
    global slices margins
    set found {}
    foreach group {ctl_* splat_* res_* halo_* rst_n} {
        set pins [get_pins -quiet [lmap slice $slices {string cat [get_full_name $slice] / $group}]]
        if {[llength $pins] == 0} {
            continue
        }
        foreach path [find_timing_paths -through $pins -path_delay $delay -slack_max [dict get $margins $delay] \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            set end [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $found $end] || $slack < [lindex [dict get $found $end] 0]} {
                dict set found $end [list $slack $group]
            }
        }
    }
    return $found
}

set figures [open $out/figures.txt w]
set classes [open $out/classes.txt w]
set endpoints [open $out/endpoints.tsv w]
puts $figures "run $run"
puts $figures "corner $corner"
puts $figures "period_ps [get_property [get_clocks clk_core] period]"
puts $figures "unannotated [llength $unannotated]"
puts $classes [format "%-5s %-44s %7s %10s %11s %7s" check class failing worst_ps tns_ps near]

foreach {kind delay} {setup max hold min} {
    set paths_$kind {}
    set paths [near $delay]
    set failing 0
    set groups {}
    if {$run eq "flat"} {
        set groups [boundary_groups $delay]
    }
    set table {}
    foreach path $paths {
        set slack [get_property $path slack]
        set class [path_class $path]
        set end [get_full_name [get_property $path endpoint]]
        if {$class eq "boundary"} {
            if {[dict exists $groups $end]} {
                set class "boundary [lindex [dict get $groups $end] 1]"
            } else {
                set class "boundary, other"
            }
        }
        puts $endpoints [format "%s\t%.1f\t%s\t%s\t%s" $kind $slack $class \
                             [get_full_name [get_property $path startpoint]] $end]
        if {![dict exists $table $class]} {
            dict set table $class [list 0 $slack 0.0 0]
        }
        lassign [dict get $table $class] count worst tns within
        if {$slack < 0} {
            incr count
            incr failing
            set tns [expr {$tns + $slack}]
            lappend paths_$kind $path
        }
        dict set table $class [list $count [expr {min($worst, $slack)}] $tns [incr within]]
    }
    foreach class [lsort [dict keys $table]] {
        lassign [dict get $table $class] count worst tns within
        puts $classes [format "%-5s %-44s %7d %10.1f %11.1f %7d" $kind $class $count $worst $tns $within]
    }

    with_output_to_variable text {report_worst_slack -$delay -digits 1}
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> worst
    with_output_to_variable text {report_tns -$delay -digits 1}
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> tns
    puts $figures "${kind}_worst_ps $worst"
    puts $figures "${kind}_tns_ps $tns"
    puts $figures "${kind}_failing $failing"
}
close $endpoints
close $classes

# ----------------------------------------------------------------------------
# Slice port groups
# ----------------------------------------------------------------------------
# Worst slack of the paths through each group of slice ports, failing or
# not, so that the port budgets can be split from both sides. Alone, the
# slice is judged against its own port budget; at the top and flat the
# slice's pins carry the rest of the path.
set port_groups {
    ctl_*   in  {ctl_*}
    splat_* in  {splat_valid splat_x* splat_y* splat_zl splat_conf* splat_cd*}
    halo_*  in  {halo_lo_in* halo_hi_in* halo_lo_present halo_hi_present}
    rst_n   in  {rst_n}
    res_*   out {res_*}
    splat_* out {splat_ready}
    halo_*  out {halo_lo_out* halo_hi_out*}
}

proc group_objects {patterns} {
    global run slices
    if {$run eq "slice"} {
        return [get_ports -quiet $patterns]
    }
    set names {}
    foreach slice $slices {
        foreach pattern $patterns {
            lappend names [get_full_name $slice]/$pattern
        }
    }
    return [get_pins -quiet $names]
}

set ports [open $out/ports.txt w]
puts $ports [format "%-8s %-4s %12s %12s" group side setup_ps hold_ps]
foreach {group side patterns} $port_groups {
    set objects [group_objects $patterns]
    if {[llength $objects] == 0} {
        error "no slice port matches $patterns"
    }
    set slacks {}
    foreach delay {max min} {
        if {$run eq "slice"} {
            set selection [expr {$side eq "in" ? [list -from $objects] : [list -to $objects]}]
        } else {
            set selection [list -through $objects]
        }
        set worst ""
        foreach path [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend slacks [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    }
    puts $ports [format "%-8s %-4s %12s %12s" $group $side {*}$slacks]
}
close $ports

# ----------------------------------------------------------------------------
# Crossing and reset bounds
# ----------------------------------------------------------------------------
# Worst slack under each set_max_delay of the top, failing or not
if {$run ne "slice"} {
    set bounds [open $out/bounds.txt w]
    puts $bounds [format "%-28s %12s" bound setup_ps]
    foreach {name selection} [list \
            "clk_core to clk_stream" [list -from [get_clocks clk_core] -to [get_clocks clk_stream]] \
            "clk_stream to clk_core" [list -from [get_clocks clk_stream] -to [get_clocks clk_core]] \
            "rst_core_n" [list -from [get_ports rst_core_n]] \
            "rst_stream_n" [list -from [get_ports rst_stream_n]]] {
        set worst ""
        foreach path [find_timing_paths {*}$selection -path_delay max -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            error "no path is timed under the bound $name"
        }
        puts $bounds [format "%-28s %12.1f" $name $worst]
    }
    close $bounds
}

# ----------------------------------------------------------------------------
# Worst paths, stage by stage
# ----------------------------------------------------------------------------
# The slices are alike, so the ten worst paths flat are mostly one path in
# every instance. The stages are given for the worst path of each of the
# ten worst endpoint buses, with the slice instance and the bit merged.
proc bus_of {name} {
    regsub {^u_slice_\d+/} $name {u_slice_*/} name
    regsub -all {\[\d+\]} $name {[*]} name
    return $name
}

# Delay and time of each pin row of a full_clock_expanded report, and the
# launch and capture figures around them
proc report_rows {text} {
    set rows {}
    foreach line [split $text "\n"] {
        if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
            lappend rows [list $pin $delay $time]
        }
    }
    return $rows
}

proc clock_figures {text start_cell end_cell} {
    set split [string first "data arrival time" $text]
    if {$split < 0} {
        error "unread path report"
    }
    set launch 0.0
    foreach row [report_rows [string range $text 0 $split]] {
        if {[string first $start_cell/ [lindex $row 0]] == 0} {
            set launch [lindex $row 2]
            break
        }
    }
    set capture_text [string range $text $split end]
    # A max_delay bound has no capture edge
    set edge 0.0
    regexp {(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $capture_text -> edge
    set capture 0.0
    foreach row [report_rows $capture_text] {
        if {[string first $end_cell/ [lindex $row 0]] == 0} {
            set capture [expr {[lindex $row 2] - $edge}]
            break
        }
    }
    set pessimism 0.0
    regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $capture_text -> pessimism
    return [list $launch $capture $pessimism]
}

proc cell_name {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

if {$corner eq "ss" && $run ne "slice"} {
    set ranked [lmap path $paths_setup {list [get_property $path slack] $path}]
    if {[llength $ranked] < 10} {
        set ranked [lmap path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] \
                        {list [get_property $path slack] $path}]
    }
    set ranked [lsort -real -index 0 $ranked]

    set rank 0
    foreach item [lrange $ranked 0 9] {
        lassign $item slack path
        puts $figures [format "worst %d %.1f %s %s" [incr rank] $slack \
                           [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }

    set chosen {}
    foreach item $ranked {
        set path [lindex $item 1]
        set bus [bus_of [get_full_name [get_property $path endpoint]]]
        if {![dict exists $chosen $bus]} {
            dict set chosen $bus $path
        }
        if {[dict size $chosen] == 10} {
            break
        }
    }

    set reports [open $out/worst_paths.txt w]
    set stages [open $out/stages.txt w]
    set rank 0
    dict for {bus path} $chosen {
        incr rank
        set start_pin [get_property $path startpoint]
        set end_pin   [get_property $path endpoint]
        set points    [get_property $path points]
        set start_cell [cell_name [get_property [lindex $points 0] pin]]
        set end_cell   [cell_name $end_pin]
        with_output_to_variable text {
            report_checks -from $start_pin -to $end_pin -path_delay max -format full_clock_expanded \
                -fields {slew cap input_pins} -digits 1
        }
        puts $reports $text
        lassign [clock_figures $text $start_cell $end_cell] launch capture pessimism

        puts $stages [format "path %d, slack %.1f, %s" $rank [get_property $path slack] $bus]
        puts $stages [format "  from %s to %s" [get_full_name $start_pin] [get_full_name $end_pin]]
        puts $stages [format "  launch clock %.1f, capture clock %.1f, skew %+.1f, pessimism removed %.1f" \
                          $launch $capture [expr {$capture - $launch}] $pessimism]
        set previous $launch
        set cells 0.0
        set wires 0.0
        set depth 0
        set longest_wire 0.0
        foreach point $points {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set delay [expr {$arrival - $previous}]
            set previous $arrival
            set master ""
            if {[get_property $pin is_port]} {
                set kind [expr {[get_property $pin direction] eq "input" ? "port" : "wire"}]
            } else {
                set kind [expr {[get_property $pin direction] eq "output" ? "cell" : "wire"}]
                set master [get_property [get_cells -of_objects $pin] ref_name]
            }
            if {$kind eq "cell"} {
                set cells [expr {$cells + $delay}]
                incr depth
            } elseif {$kind eq "wire"} {
                set wires [expr {$wires + $delay}]
                set longest_wire [expr {max($longest_wire, $delay)}]
            }
            puts $stages [format "  %-4s %7.1f %8.1f  %s %s" $kind $delay $arrival [get_full_name $pin] $master]
        }
        puts $stages [format "  cells %.1f in %d stages, wires %.1f (longest %.1f)\n" $cells $depth $wires $longest_wire]
        puts $figures [format "stages %d %.1f %d %.1f %.1f %.1f %.1f %.1f %.1f %s" $rank [get_property $path slack] \
                           $depth $cells $wires $longest_wire $launch $capture $pessimism $bus]
    }
    close $reports
    close $stages
}

# ----------------------------------------------------------------------------
# Clock arrival at the SRAMs and the registers
# ----------------------------------------------------------------------------
# Late arrivals at the SS corner, for each slice instance (or the slice
# alone), over the clock pins of its SRAMs and of its flip-flops.
proc spread {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

if {$corner eq "ss" && $run ne "top"} {
    set prefixes [expr {$run eq "slice" ? [list ""] : [lmap slice $slices {string cat [get_full_name $slice] /}]}]
    set arrivals [open $out/clock_arrival.txt w]
    puts $arrivals [format "%-12s %6s %8s %8s %8s   %6s %8s %8s %8s   %8s" \
                        slice srams min mean max flops min mean max sram-flop]
    foreach prefix $prefixes {
        set srams {}
        set flops {}
        foreach pin [all_registers -clock_pins] {
            set name [get_full_name $pin]
            if {$prefix ne "" && ![string match $prefix* $name]} {
                continue
            }
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {$master eq $kit_sram} {
                lappend srams [get_property $pin arrival_max_rise]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend flops [get_property $pin arrival_max_rise]
            }
        }
        if {[llength $srams] == 0 || [llength $flops] == 0} {
            error "no SRAM or flip-flop clock pins under '$prefix'"
        }
        lassign [spread $srams] sram_min sram_mean sram_max
        lassign [spread $flops] flop_min flop_mean flop_max
        set label [expr {$prefix eq "" ? "bgs_slice" : [string trimright $prefix /]}]
        puts $arrivals [format "%-12s %6d %8.1f %8.1f %8.1f   %6d %8.1f %8.1f %8.1f   %+8.1f" $label \
                            [llength $srams] $sram_min $sram_mean $sram_max \
                            [llength $flops] $flop_min $flop_mean $flop_max [expr {$sram_mean - $flop_mean}]]
    }
    close $arrivals
}

close $figures
puts "measure: $run at $corner done"
