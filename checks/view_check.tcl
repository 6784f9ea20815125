# ============================================================================
# view_check.tcl : hand-off timing view and abstract against the layout
# ============================================================================

set check_dir [file dirname [info script]]
source $check_dir/common.tcl
source $check_dir/layout_run.tcl

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# The specification's stream and status budgets (Kaunas-BGS plan, sections
# 9.1, 9.4 and 9.5): clock, period, setup and hold uncertainty in ps, then
# clock, ports, direction and max delay of each budget
set view_budgets {
    clocks {
        clk_core    1000  30  10
        clk_stream  1667  50  10
    }
    ports {
        clk_stream  {s_match_tvalid s_match_tdata[*] s_match_tlast
                     s_guide_tvalid s_guide_tdata[*] s_guide_tlast m_depth_tready}          in   750
        clk_stream  {s_match_tready s_guide_tready m_depth_tvalid m_depth_tdata[*]
                     m_depth_tlast m_depth_tuser}                                           out  830
        clk_core    {stat_phase[*]}                                                         out  500
    }
    load 5.0
}

# Grown by this much, a signal pin may leave its layer open around it
set pin_clearance 0.1

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
proc read_text {path} {
    check_require_file $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Port bits of the netlist's module, {name direction}
proc netlist_ports {path module} {
    set text [read_text $path]
    set start [string first "module $module " $text]
    set end   [string first "endmodule" $text $start]
    if {$start < 0 || $end < 0} {
        error "$path holds no module $module"
    }
    set ports {}
    foreach {-> direction msb lsb names} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);} [string range $text $start $end]] {
        foreach name [split $names ","] {
            set name [string trim $name]
            if {$msb eq ""} {
                lappend ports [list $name $direction]
                continue
            }
            set step [expr {$msb >= $lsb ? -1 : 1}]
            for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
                lappend ports [list "$name\[$bit\]" $direction]
            }
        }
    }
    return $ports
}

# Pins of the Liberty cell, as a dict of name and direction. A bus member
# without its own direction takes the bus's.
proc liberty_pins {path cell} {
    set text [read_text $path]
    if {![regexp -indices [format {cell\s*\(\s*"?%s"?\s*\)} $cell] $text found]} {
        error "$path holds no cell $cell"
    }
    set pins {}
    set bus_direction ""
    set group ""
    foreach line [split [string range $text [lindex $found 1] end] "\n"] {
        if {[regexp {^\s*bus\s*\("?([^")]+)"?\)} $line -> name]} {
            set group bus
            set bus_direction ""
        } elseif {[regexp {^\s*pin\s*\("?([^")]+)"?\)} $line -> name]} {
            set group $name
            dict set pins $name [expr {[string match {*\[*\]} $name] ? $bus_direction : ""}]
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] && $group ne ""} {
            if {$group eq "bus"} {
                set bus_direction $direction
            } else {
                dict set pins $group $direction
            }
            set group ""
        }
    }
    return $pins
}

# The abstract of one macro: size, pins with use, direction and rectangles
# by layer, and obstruction rectangles by layer, in um
proc lef_read {path macro} {
    set lef [dict create size {} pins {} obstructions {}]
    set inside 0
    set pin ""
    set layer ""
    set section ""
    foreach line [split [read_text $path] "\n"] {
        set line [string trim $line]
        if {!$inside} {
            set inside [expr {$line eq "MACRO $macro"}]
            continue
        }
        if {$line eq "END $macro"} {
            break
        }
        if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
            dict set lef size [list $width $height]
        } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
            set section pin
            dict set lef pins $pin [dict create use SIGNAL direction "" shapes {}]
        } elseif {$section eq "pin" && $line eq "END $pin"} {
            set section ""
        } elseif {$line eq "OBS"} {
            set section obs
        } elseif {[regexp {^USE\s+(\w+)} $line -> use] && $section eq "pin"} {
            dict set lef pins $pin use $use
        } elseif {[regexp {^DIRECTION\s+(\w+)} $line -> direction] && $section eq "pin"} {
            dict set lef pins $pin direction $direction
        } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
            continue
        } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            if {$section eq "pin"} {
                set shapes [dict get $lef pins $pin shapes]
                dict lappend shapes $layer $box
                dict set lef pins $pin shapes $shapes
            } elseif {$section eq "obs"} {
                set obstructions [dict get $lef obstructions]
                dict lappend obstructions $layer $box
                dict set lef obstructions $obstructions
            }
        } elseif {[regexp {^POLYGON\M} $line]} {
            error "$path has a polygon on $layer, which the check does not read"
        }
    }
    if {!$inside} {
        error "$path holds no macro $macro"
    }
    if {[llength [dict get $lef size]] != 2} {
        error "$path gives no size of $macro"
    }
    return $lef
}

# Die area in um and the metal layers that the DEF names anywhere
proc def_outline_and_layers {path} {
    check_require_file $path
    set channel [open $path]
    set units ""
    set die ""
    while {[gets $channel line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
        if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
            set die [list $x0 $y0 $x1 $y1]
            break
        }
    }
    close $channel
    if {$units eq "" || $die eq ""} {
        error "$path gives no units or no rectangular die area"
    }
    set die [lmap value $die {expr {double($value) / $units}}]
    set layers [split [string trim [exec grep -ohw {M[0-9]\+} $path | sort -u]] "\n"]
    return [list $die [lsort -dictionary $layers]]
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Area in um2 of the union of rectangles, clipped to a window, found column
# by column between their edges
proc union_area {boxes window} {
    lassign $window left bottom right top
    set clipped {}
    set edges [list $left $right]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $left)}]
        set x1 [expr {min($x1, $right)}]
        set y0 [expr {max($y0, $bottom)}]
        set y1 [expr {min($y1, $top)}]
        if {$x1 > $x0 && $y1 > $y0} {
            lappend clipped [list $x0 $y0 $x1 $y1]
            lappend edges $x0 $x1
        }
    }
    set edges [lsort -real -unique $edges]
    set area 0.0
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set spans {}
        foreach box $clipped {
            if {[lindex $box 0] < $x1 && [lindex $box 2] > $x0} {
                lappend spans [list [lindex $box 1] [lindex $box 3]]
            }
        }
        set length 0.0
        set reached $bottom
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            set y0 [expr {max($y0, $reached)}]
            if {$y1 > $y0} {
                set length [expr {$length + $y1 - $y0}]
                set reached $y1
            }
        }
        set area [expr {$area + ($x1 - $x0) * $length}]
    }
    return $area
}

proc grow {box by} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# Returns {problems summary}. The view is timed in a wrapper that holds
# only the view, and the layout on its own, with the same budgets.
proc check_liberty {level views options ports} {
    global check_out check_dir view_budgets
    set liberty $views/${level}_ss.lib
    set tolerance [check_option $options tolerance]
    set problems {}

    # Every port bit of the netlist, with its direction
    set pins [liberty_pins $liberty $level]
    set missing {}
    foreach port $ports {
        lassign $port name direction
        if {![dict exists $pins $name]} {
            lappend missing $name
        } elseif {[dict get $pins $name] ne $direction} {
            lappend problems "$name is [dict get $pins $name] in the Liberty view and $direction in the netlist"
        }
    }
    set extra [llength [lmap name [dict keys $pins] {
        if {[lsearch -exact -index 0 $ports $name] >= 0} continue
        set name
    }]]
    if {[llength $missing] > 0} {
        lappend problems "[llength $missing] ports of the netlist missing from the Liberty view, such as [lindex $missing 0]"
    }
    if {$extra > 0} {
        lappend problems "$extra pins of the Liberty view not in the netlist"
    }
    if {[llength $problems] > 0} {
        return [list $problems "[file tail $liberty]: ports differ from the netlist"]
    }

    # Wrapper with one instance of the view
    set directions {}
    set indices    {}
    foreach port $ports {
        lassign $port name direction
        set index ""
        regexp {^(.*)\[(\d+)\]$} $name -> name index
        dict set directions $name $direction
        dict lappend indices $name {*}$index
    }
    set names [dict keys $directions]
    set lines [list "module view_wrapper ([join $names {, }]);"]
    foreach name $names {
        set bits  [dict get $indices $name]
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        lappend lines "  [dict get $directions $name] $range$name;"
    }
    lappend lines "  $level u_view ([join [lmap name $names {string cat . $name ( $name )}] {, }]);" endmodule
    set wrapper $check_out/view_wrapper.v
    set channel [open $wrapper w]
    puts $channel [join $lines "\n"]
    close $channel

    # Both sides at SS
    set common [dict create CHECK_CORNER ss CHECK_BUDGETS $view_budgets CHECK_SDC $views/${level}_func.sdc]
    check_require_file $views/${level}_func.sdc
    check_layout_run $check_dir/view_timing.tcl $check_out/view.log [dict merge $common [dict create \
        CHECK_SIDE view CHECK_OUT $check_out/view CHECK_LIBERTY $liberty \
        CHECK_WRAPPER $wrapper CHECK_WRAPPER_TOP view_wrapper]]
    set database [check_option $options database]
    check_require_file $database
    check_require_file $views/${level}_ss.spef
    set block_libs [expr {[dict exists $options block-liberty] ? [dict get $options block-liberty] : {}}]
    foreach lib $block_libs {
        check_require_file $lib
    }
    check_layout_run $check_dir/view_timing.tcl $check_out/layout.log [dict merge $common [dict create \
        CHECK_SIDE layout CHECK_OUT $check_out/layout CHECK_DB $database \
        CHECK_SPEF $views/${level}_ss.spef CHECK_BLOCK_LIBS $block_libs]]

    # Port by port
    set sides {}
    foreach side {view layout} {
        foreach line [split [string trim [read_text $check_out/$side/slacks.txt]] "\n"] {
            if {[llength $line] != 3} {
                error "unread line in $check_out/$side/slacks.txt: $line"
            }
            lassign $line name setup hold
            dict set sides $name $side [list $setup $hold]
        }
    }
    set report [open $check_out/slacks.txt w]
    puts $report [format "%-22s %10s %10s %8s %10s %10s %8s" port "view setup" "layout" diff "view hold" "layout" diff]
    set compared 0
    set untimed  0
    set worst    0.0
    set worst_text ""
    foreach name [lsort -dictionary [dict keys $sides]] {
        if {![dict exists $sides $name view] || ![dict exists $sides $name layout]} {
            lappend problems "$name is timed on one side only"
            continue
        }
        lassign [dict get $sides $name view]   view_setup view_hold
        lassign [dict get $sides $name layout] layout_setup layout_hold
        set row [format "%-22s" $name]
        foreach check {setup hold} view [list $view_setup $view_hold] layout [list $layout_setup $layout_hold] {
            if {$view eq "inf" && $layout eq "inf"} {
                append row [format " %10s %10s %8s" inf inf -]
                incr untimed
                continue
            }
            if {$view eq "inf" || $layout eq "inf"} {
                lappend problems "$name $check is timed in one of view and layout only"
                append row [format " %10s %10s %8s" $view $layout -]
                continue
            }
            set difference [expr {$view - $layout}]
            append row [format " %10.2f %10.2f %8.2f" $view $layout $difference]
            incr compared
            if {abs($difference) > $tolerance} {
                lappend problems [format "%s %s slack %.1f ps in the view, %.1f ps in the layout" \
                                      $name $check $view $layout]
            }
            if {abs($difference) > $worst} {
                set worst [expr {abs($difference)}]
                set worst_text "$name $check"
            }
        }
        puts $report $row
    }
    close $report
    if {$compared == 0} {
        error "no port slack was compared"
    }
    set summary [format "%s: setup and hold of %d ports within %.1f ps of the layout (%s) against %s ps, %d untimed in both, all %d ports of the netlist" \
                     [file tail $liberty] [expr {$compared / 2}] $worst $worst_text $tolerance [expr {$untimed / 2}] [llength $ports]]
    return [list $problems $summary]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
proc check_lef {level views options ports} {
    global check_out pin_clearance
    set lef_path $views/$level.lef
    set lef [lef_read $lef_path $level]
    lassign [def_outline_and_layers [check_option $options def]] die used
    set problems {}

    # Plan targets: pin edges, supply layer and the layer that may cross the
    # keep-out. The keep-out square itself comes from the level's settings.
    # The targets name the slice abstract, which this check does not read.
    set targets [interp create]
    $targets eval {namespace eval ::view {}; set ::view::env [info exists ::env(SLICE_LEF)]}
    $targets eval {if {!$::view::env} { set ::env(SLICE_LEF) "" }}
    $targets eval [list source [check_option $options targets]]
    $targets eval {if {!$::view::env} { unset ::env(SLICE_LEF) }}
    set pin_sides   [$targets eval set target_pin_sides]
    set supply      [$targets eval set target_supply_layer]
    set keepout_top [$targets eval set target_keepout_top]
    interp delete $targets
    set settings [interp create]
    $settings eval [list source [check_option $options settings]]
    set keepout [$settings eval {list $keepout_llx $keepout_lly [expr {$keepout_llx + $keepout_size}] \
                                      [expr {$keepout_lly + $keepout_size}]}]
    interp delete $settings

    # Outline
    lassign $die die_x0 die_y0 die_x1 die_y1
    lassign [dict get $lef size] width height
    if {$die_x0 != 0 || $die_y0 != 0} {
        error "the die does not start at the origin"
    }
    if {abs($width - $die_x1) > 0.0005 || abs($height - $die_y1) > 0.0005} {
        lappend problems "the abstract is $width x $height um, the die $die_x1 x $die_y1 um"
    }

    # Signal pins on their edges
    set pins [dict get $lef pins]
    set on_edge 0
    foreach port $ports {
        lassign $port name direction
        if {![dict exists $pins $name]} {
            lappend problems "$name has no pin in the abstract"
            continue
        }
        set pin [dict get $pins $name]
        if {[string tolower [dict get $pin direction]] ne $direction} {
            lappend problems "$name is [dict get $pin direction] in the abstract and $direction in the netlist"
        }
        set edge ""
        foreach {side patterns span} $pin_sides {
            foreach pattern $patterns {
                if {[string match $pattern $name] || [string match $pattern [regsub {\[\d+\]$} $name {}]]} {
                    set edge $side
                }
            }
        }
        if {$edge eq ""} {
            lappend problems "$name has no edge in the plan targets"
            continue
        }
        set shapes [dict get $pin shapes]
        if {[dict size $shapes] == 0} {
            lappend problems "$name has no shape"
            continue
        }
        set off 0
        dict for {layer boxes} $shapes {
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                set touches [dict get [dict create top [expr {abs($y1 - $height) < 0.0005}] \
                                                   bottom [expr {abs($y0) < 0.0005}] \
                                                   left [expr {abs($x0) < 0.0005}] \
                                                   right [expr {abs($x1 - $width) < 0.0005}]] $edge]
                if {!$touches || $x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
                    set off 1
                }
            }
        }
        if {$off} {
            lappend problems "$name is not on the $edge edge"
        } else {
            incr on_edge
        }
    }
    set port_names [lmap port $ports {lindex $port 0}]
    dict for {name pin} $pins {
        if {[dict get $pin use] eq "SIGNAL" && $name ni $port_names} {
            lappend problems "the abstract has a signal pin $name that the netlist lacks"
        }
    }

    # Supply pins, each reaching the bump layer
    foreach {name use} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $name] || [dict get $pins $name use] ne $use} {
            lappend problems "no $use pin $name"
        } elseif {![dict exists $pins $name shapes $supply]} {
            lappend problems "$name has no shape on $supply"
        }
    }

    # Obstructions. Every metal layer of the layout must be covered over the
    # die, except over the keep-out and close to a signal pin of the layer.
    # Over the keep-out only the layer that crosses it may be obstructed.
    set obstructions [dict get $lef obstructions]
    set die_area [expr {$width * $height}]
    set keepout_area [expr {([lindex $keepout 2] - [lindex $keepout 0]) * ([lindex $keepout 3] - [lindex $keepout 1])}]
    set report [open $check_out/abstract.txt w]
    puts $report [format "%-6s %12s %12s %14s" layer "obstructed" "open, um2" "keep-out, um2"]
    set covered {}
    foreach layer $used {
        set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
        set holes [list $keepout]
        dict for {name pin} $pins {
            if {[dict get $pin use] eq "SIGNAL" && [dict exists $pin shapes $layer]} {
                foreach box [dict get $pin shapes $layer] {
                    lappend holes [grow $box $pin_clearance]
                }
            }
        }
        set open [expr {$die_area - [union_area [concat $boxes $holes] [list 0 0 $width $height]]}]
        set inside [union_area $boxes $keepout]
        set obstructed [expr {100.0 * [union_area $boxes [list 0 0 $width $height]] / $die_area}]
        puts $report [format "%-6s %11.2f%% %12.4f %14.2f" $layer $obstructed $open $inside]
        if {$open > 0.0001} {
            lappend problems [format "%s is open over %.2f um2 outside the keep-out and the pins" $layer $open]
        } else {
            lappend covered $layer
        }
        if {$layer ne $keepout_top && $inside > 0.0001} {
            lappend problems [format "%s is obstructed over %.2f um2 of the keep-out" $layer $inside]
        }
    }
    close $report

    set summary [format "%s: %s x %s um, %d signal pins on their edges, VDD and VSS on %s, %s obstructed outside the pins and the keep-out" \
                     [file tail $lef_path] $width $height $on_edge $supply \
                     [expr {[llength $covered] > 1 ? "[lindex $covered 0]-[lindex $covered end]" : $covered}]]
    return [list $problems $summary]
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
proc main {argv} {
    global check_out
    set options [check_options $argv {level views database def block-liberty targets settings tolerance out}]
    set check_out [check_option $options out]
    file delete -force $check_out
    file mkdir $check_out
    set level [check_option $options level]
    set views [check_option $options views]
    foreach key {targets settings} {
        check_require_file [check_option $options $key]
    }
    set ports [netlist_ports $views/$level.v $level]
    if {[llength $ports] == 0} {
        check_error "$views/$level.v declares no ports of $level"
    }

    lassign [check_liberty $level $views $options $ports] liberty_problems liberty_summary
    lassign [check_lef     $level $views $options $ports] lef_problems lef_summary
    set problems [concat $liberty_problems $lef_problems]
    set report [open $check_out/problems.txt w]
    puts $report [join $problems "\n"]
    close $report
    if {[llength $problems] > 0} {
        set more [expr {[llength $problems] > 3 ? " and [expr {[llength $problems] - 3}] more (problems.txt)" : ""}]
        check_finish FAIL "[join [lrange $problems 0 2] {; }]$more"
    }
    check_finish PASS "$liberty_summary; $lef_summary"
}

check_main
