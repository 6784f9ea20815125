# ============================================================================
# view_check.tcl : hand-off timing views and abstract against the layout
# ============================================================================

set check_dir [file dirname [info script]]
source $check_dir/common.tcl
source $check_dir/layout_run.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Grown by this much, a pin may leave its layer open around it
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
# by layer, and obstruction rectangles by layer, in um. A pin shape that is
# neither a plain rectangle nor a via stops the check, and a pin's vias are
# only marked. Obstruction lines that are not plain rectangles are kept as
# unread, and stop it only where the obstructions are judged.
proc lef_read {path macro} {
    set lef [dict create size {} pins {} obstructions {} unread {}]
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
            dict set lef pins $pin [dict create use SIGNAL direction "" shapes {} vias 0]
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
                lappend pin_shapes([list $pin $layer]) $box
            } elseif {$section eq "obs"} {
                lappend obstruction_shapes($layer) $box
            }
        } elseif {[regexp {^VIA\M} $line] && $section eq "pin"} {
            dict set lef pins $pin vias 1
        } elseif {[regexp {^(LAYER|RECT|POLYGON|VIA)\M} $line]} {
            if {$section eq "pin"} {
                error "unread line of pin $pin in $path: $line"
            }
            dict lappend lef unread $line
        }
    }
    if {!$inside} {
        error "$path holds no macro $macro"
    }
    if {[llength [dict get $lef size]] != 2} {
        error "$path gives no size of $macro"
    }
    foreach key [lsort [array names pin_shapes]] {
        lassign $key pin layer
        dict set lef pins $pin shapes $layer $pin_shapes($key)
    }
    foreach layer [lsort [array names obstruction_shapes]] {
        dict set lef obstructions $layer $obstruction_shapes($layer)
    }
    return $lef
}

# Die area in um and the pins of the DEF, each with its direction, use and
# boxes {layer x0 y0 x1 y1} in um. Pins are read placed at orientation N
# only, and any pin shape other than a layer rectangle stops the check.
proc def_read {path} {
    check_require_file $path
    set channel [open $path]
    set units ""
    set die   ""
    set pins  {}
    set section ""
    set statement ""
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$section eq ""} {
            regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
            if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x0 y0 x1 y1]} {
                set die [list $x0 $y0 $x1 $y1]
            } elseif {[regexp {^DIEAREA\M} $line]} {
                error "$path has a die area that is not one rectangle"
            } elseif {[regexp {^PINS\s+\d+\s*;} $line]} {
                set section pins
            }
            continue
        }
        if {$line eq "END PINS"} {
            break
        }
        append statement " " $line
        if {![string match "*;" $line]} {
            continue
        }
        if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
            error "unread pin statement in $path: [string range $statement 0 80]"
        }
        if {[regexp {\+\s+(POLYGON|VIA)\M} $statement -> kind]} {
            error "pin $name of $path has a $kind, which the check does not read"
        }
        set use       [expr {[regexp {\+\s+USE\s+(\w+)} $statement -> word] ? $word : "SIGNAL"}]
        set direction [expr {[regexp {\+\s+DIRECTION\s+(\w+)} $statement -> word] ? [string tolower $word] : ""}]
        set boxes {}
        set ports [split [regsub -all {\+\s+PORT\M} $statement "\x01"] "\x01"]
        if {[llength $ports] > 1} {
            set ports [lrange $ports 1 end]
        }
        foreach port $ports {
            set layers [regexp -all {\+\s+LAYER\M} $port]
            set shapes [regexp -all -inline {\+\s+LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $port]
            if {[llength $shapes] / 6 != $layers} {
                error "unread layer rectangle of pin $name in $path"
            }
            if {$layers == 0} {
                continue
            }
            if {![regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $port -> px py orient]} {
                error "pin $name of $path is not placed"
            }
            if {$orient ne "N"} {
                error "pin $name of $path is placed at $orient, and the check reads N only"
            }
            foreach {-> layer x0 y0 x1 y1} $shapes {
                lappend boxes [list $layer {*}[lmap value [list [expr {$px + min($x0, $x1)}] [expr {$py + min($y0, $y1)}] \
                                                                 [expr {$px + max($x0, $x1)}] [expr {$py + max($y0, $y1)}]] \
                                                  {expr {double($value) / $units}}]]
            }
        }
        dict set pins $name [dict create direction $direction use $use boxes $boxes]
        set statement ""
    }
    close $channel
    if {$units eq "" || $die eq ""} {
        error "$path gives no units or no die area"
    }
    if {$section eq ""} {
        error "$path has no pins"
    }
    set die [lmap value $die {expr {double($value) / $units}}]
    return [dict create die $die pins $pins]
}

# The metal layers that the DEF names anywhere
proc def_layers {path} {
    lsort -dictionary [split [string trim [exec grep -ohw {M[0-9]\+} $path | sort -u]] "\n"]
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Area in um2 of the union of rectangles, clipped to a window, found column
# by column between their edges, with the rectangles that reach each column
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
    set edges   [lsort -real -unique $edges]
    set clipped [lsort -real -index 0 $clipped]
    set next    0
    set active  {}
    set area 0.0
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        while {$next < [llength $clipped] && [lindex $clipped $next 0] < $x1} {
            lappend active [lindex $clipped $next]
            incr next
        }
        set kept  {}
        set spans {}
        foreach box $active {
            if {[lindex $box 2] > $x0} {
                lappend kept  $box
                lappend spans [list [lindex $box 1] [lindex $box 3]]
            }
        }
        set active $kept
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
# Timing views
# ----------------------------------------------------------------------------
# Wrapper module with one instance of the view, written from the port list
proc write_wrapper {level ports path} {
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
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
}

# Problems with the view's pins against the netlist's ports
proc view_pin_problems {liberty label level ports} {
    set pins [liberty_pins $liberty $level]
    set problems {}
    set missing  {}
    foreach port $ports {
        lassign $port name direction
        if {![dict exists $pins $name]} {
            lappend missing $name
        } elseif {[dict get $pins $name] ne $direction} {
            lappend problems "$name is [dict get $pins $name] in $label and $direction in the netlist"
        }
    }
    set extra [llength [lmap name [dict keys $pins] {
        if {[lsearch -exact -index 0 $ports $name] >= 0} continue
        set name
    }]]
    if {[llength $missing] > 0} {
        lappend problems "[llength $missing] ports of the netlist missing from $label, such as [lindex $missing 0]"
    }
    if {$extra > 0} {
        lappend problems "$extra pins of $label not in the netlist"
    }
    return $problems
}

# Port slacks that a run wrote, as a dict of port and {setup hold}
proc read_slacks {path} {
    set slacks {}
    foreach line [split [string trim [read_text $path]] "\n"] {
        if {[llength $line] != 3} {
            error "unread line in $path: $line"
        }
        lassign $line name setup hold
        dict set slacks $name [list $setup $hold]
    }
    if {[dict size $slacks] == 0} {
        error "$path lists no port"
    }
    return $slacks
}

# Compares the slacks of a view with those of the layout, port by port,
# and writes the table. Returns {problems figures}, the figures holding
# compared, untimed, and the worst difference and its port of each check.
proc compare_slacks {view_slacks layout_slacks tolerance label report_path} {
    set problems {}
    set figures [dict create compared 0 untimed 0 setup {0.0 -} hold {0.0 -}]
    set names [lsort -unique -dictionary [concat [dict keys $view_slacks] [dict keys $layout_slacks]]]
    set report [open $report_path w]
    puts $report [format "%-22s %10s %10s %8s %10s %10s %8s" port "view setup" "layout" diff "view hold" "layout" diff]
    foreach name $names {
        if {![dict exists $view_slacks $name] || ![dict exists $layout_slacks $name]} {
            lappend problems "$name is timed in $label or in the layout alone"
            continue
        }
        set row [format "%-22s" $name]
        set timed 0
        foreach check {setup hold} view [dict get $view_slacks $name] layout [dict get $layout_slacks $name] {
            if {$view eq "inf" && $layout eq "inf"} {
                append row [format " %10s %10s %8s" inf inf -]
                continue
            }
            if {$view eq "inf" || $layout eq "inf"} {
                lappend problems "$name $check is timed in $label or in the layout alone"
                append row [format " %10s %10s %8s" $view $layout -]
                continue
            }
            set difference [expr {$view - $layout}]
            append row [format " %10.2f %10.2f %8.2f" $view $layout $difference]
            set timed 1
            if {abs($difference) > $tolerance} {
                lappend problems [format "%s %s slack %.1f ps in %s, %.1f ps in the layout" \
                                      $name $check $view $label $layout]
            }
            if {abs($difference) > [lindex [dict get $figures $check] 0]} {
                dict set figures $check [list [expr {abs($difference)}] $name]
            }
        }
        dict incr figures [expr {$timed ? "compared" : "untimed"}]
        puts $report $row
    }
    close $report
    return [list $problems $figures]
}

# Returns {problems summary}. Each corner's layout is timed once, in a run
# of its own with the SPEF of that corner, and each view of the corner in
# a run of its own in a wrapper that holds only the view. Both sides read
# the level's functional constraints.
proc check_timing {level view_folders options ports} {
    global check_out check_dir
    set tolerance [check_option $options tolerance]
    set corners   [dict get $options corner]
    set sdc       [check_option $options sdc]
    set database  [check_option $options database]
    set patterns  [expr {[dict exists $options block-liberty] ? [dict get $options block-liberty] : {}}]

    # Inputs of every corner, all found before the first run
    set inputs {}
    foreach corner $corners {
        dict set inputs $corner spef [lindex $view_folders 0]/${level}_$corner.spef
        dict set inputs $corner blocks [lmap pattern $patterns {string map [list % $corner] $pattern}]
        dict set inputs $corner views [lmap folder $view_folders {string cat $folder/${level}_$corner.lib}]
    }
    foreach path [concat $sdc $database {*}[lmap {corner files} $inputs {concat {*}[dict values $files]}]] {
        check_require_file $path
    }
    set wrapper $check_out/view_wrapper.v
    write_wrapper $level $ports $wrapper

    set problems   {}
    set timed      0
    set compared   {}
    set untimed    {}
    set unbudgeted {}
    set worst      {0.0 "" "" ""}
    set table [open $check_out/views.txt w]
    puts $table [format "%-6s %-32s %8s %8s %9s  %-20s %9s  %-20s" \
                     corner view compared untimed "setup, ps" port "hold, ps" port]
    foreach corner $corners {
        set folder $check_out/$corner
        check_layout_run $check_dir/view_timing.tcl $folder/layout.log [dict create \
            CHECK_SIDE layout CHECK_CORNER $corner CHECK_SDC $sdc CHECK_OUT $folder/layout CHECK_DB $database \
            CHECK_SPEF [dict get $inputs $corner spef] CHECK_BLOCK_LIBS [dict get $inputs $corner blocks]]
        set layout_slacks [read_slacks $folder/layout/slacks.txt]
        lappend unbudgeted [expr {[llength $ports] - [dict size $layout_slacks]}]

        set index 0
        foreach liberty [dict get $inputs $corner views] {
            set side  view_[incr index]
            set label [file tail [file dirname $liberty]]/[file tail $liberty]
            set pin_problems [view_pin_problems $liberty $label $level $ports]
            if {[llength $pin_problems] > 0} {
                lappend problems {*}$pin_problems
                continue
            }
            check_layout_run $check_dir/view_timing.tcl $folder/$side.log [dict create \
                CHECK_SIDE view CHECK_CORNER $corner CHECK_SDC $sdc CHECK_OUT $folder/$side \
                CHECK_LIBERTY $liberty CHECK_WRAPPER $wrapper CHECK_WRAPPER_TOP view_wrapper]
            lassign [compare_slacks [read_slacks $folder/$side/slacks.txt] $layout_slacks $tolerance \
                         $label $folder/slacks_$side.txt] found figures
            if {[dict get $figures compared] == 0} {
                error "no port slack of $liberty was compared"
            }
            lappend problems {*}$found
            incr timed
            lappend compared [dict get $figures compared]
            lappend untimed  [dict get $figures untimed]
            lassign [dict get $figures setup] setup setup_port
            lassign [dict get $figures hold]  hold  hold_port
            puts $table [format "%-6s %-32s %8d %8d %9.2f  %-20s %9.2f  %-20s" $corner $label \
                             [dict get $figures compared] [dict get $figures untimed] $setup $setup_port $hold $hold_port]
            foreach check {setup hold} value [list $setup $hold] port [list $setup_port $hold_port] {
                if {$value > [lindex $worst 0]} {
                    set worst [list $value $label $port $check]
                }
            }
        }
    }
    close $table
    if {$timed == 0} {
        return [list $problems "no view timed"]
    }

    set corner_text [expr {[llength $corners] > 1 ? "[join [lrange $corners 0 end-1] {, }] and [lindex $corners end]" : $corners}]
    lassign $worst difference worst_view worst_port worst_check
    set summary [format "%d views at %s: setup and hold of %s ports within %.1f ps of the layout (%s %s %s) against %s ps, %s untimed in both, %s of the netlist's %d ports without a budget" \
                     $timed $corner_text [join [lsort -unique $compared] /] $difference $worst_view $worst_port \
                     $worst_check $tolerance [join [lsort -unique $untimed] /] [join [lsort -unique $unbudgeted] /] \
                     [llength $ports]]
    return [list $problems $summary]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Whether the union of the boxes covers the window
proc covers {boxes window} {
    lassign $window x0 y0 x1 y1
    expr {[union_area $boxes $window] >= ($x1 - $x0) * ($y1 - $y0) - 1e-6}
}

proc inside {box width height} {
    lassign $box x0 y0 x1 y1
    expr {$x0 > -0.0005 && $y0 > -0.0005 && $x1 < $width + 0.0005 && $y1 < $height + 0.0005}
}

proc touches {box edge width height} {
    lassign $box x0 y0 x1 y1
    dict get [dict create top [expr {abs($y1 - $height) < 0.0005}] bottom [expr {abs($y0) < 0.0005}] \
                          left [expr {abs($x0) < 0.0005}] right [expr {abs($x1 - $width) < 0.0005}]] $edge
}

# Problems of one LEF pin against the layout's pin of the same name: every
# shape inside the outline on a layer of the layout's pin, and every box
# of the layout's pin covered on its layer
proc pin_against_layout {name lef_shapes layout_boxes width height} {
    set problems {}
    set layers [lsort -unique [lmap box $layout_boxes {lindex $box 0}]]
    dict for {layer boxes} $lef_shapes {
        if {$layer ni $layers} {
            lappend problems "$name has a shape on $layer in the abstract, and the layout's pin is on [join $layers /]"
        }
        foreach box $boxes {
            if {![inside $box $width $height]} {
                lappend problems "$name has a shape outside the outline"
                break
            }
        }
    }
    foreach box $layout_boxes {
        set layer [lindex $box 0]
        set shapes [expr {[dict exists $lef_shapes $layer] ? [dict get $lef_shapes $layer] : {}}]
        if {![covers $shapes [lrange $box 1 end]]} {
            lappend problems [format "%s does not cover the layout's %s pin at %.3f %.3f" $name $layer {*}[lrange $box 1 2]]
            break
        }
    }
    return $problems
}

# The plan targets: pin edges and the supply layer. The top's targets
# name the slice abstract, which this check does not read.
proc read_targets {path} {
    set targets [interp create]
    $targets eval {namespace eval ::view {}; set ::view::env [info exists ::env(SLICE_LEF)]}
    $targets eval {if {!$::view::env} { set ::env(SLICE_LEF) "" }}
    $targets eval [list source $path]
    $targets eval {if {!$::view::env} { unset ::env(SLICE_LEF) }}
    set result [dict create pin_sides [$targets eval set target_pin_sides] \
                            supply    [$targets eval set target_supply_layer] \
                            keepout_top [$targets eval {expr {[info exists target_keepout_top] ? $target_keepout_top : ""}}]]
    interp delete $targets
    return $result
}

proc check_lef {level lef_path options ports} {
    global check_out pin_clearance
    set lef     [lef_read $lef_path $level]
    set def     [def_read [check_option $options def]]
    set targets [read_targets [check_option $options targets]]
    set pin_sides [dict get $targets pin_sides]
    set supply    [dict get $targets supply]
    set problems {}

    # Outline
    lassign [dict get $def die] die_x0 die_y0 die_x1 die_y1
    lassign [dict get $lef size] width height
    if {$die_x0 != 0 || $die_y0 != 0} {
        error "the die does not start at the origin"
    }
    if {abs($width - $die_x1) > 0.0005 || abs($height - $die_y1) > 0.0005} {
        lappend problems "the abstract is $width x $height um, the die $die_x1 x $die_y1 um"
    }

    # Signal pins on their edges, where the layout has them
    set pins        [dict get $lef pins]
    set layout_pins [dict get $def pins]
    set on_edge 0
    foreach port $ports {
        lassign $port name direction
        if {![dict exists $pins $name]} {
            lappend problems "$name has no pin in the abstract"
            continue
        }
        if {![dict exists $layout_pins $name]} {
            lappend problems "$name has no pin in the layout"
            continue
        }
        set pin [dict get $pins $name]
        if {[dict get $pin vias]} {
            error "signal pin $name of $lef_path has a via, which the check does not read"
        }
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
        set layout_boxes [dict get $layout_pins $name boxes]
        if {[llength $layout_boxes] == 0} {
            lappend problems "$name has no shape in the layout"
            continue
        }
        set found [pin_against_layout $name $shapes $layout_boxes $width $height]
        set on    0
        dict for {layer boxes} $shapes {
            foreach box $boxes {
                incr on [touches $box $edge $width $height]
            }
        }
        foreach box $layout_boxes {
            if {![touches [lrange $box 1 end] $edge $width $height]} {
                set on 0
            }
        }
        if {$on == 0} {
            lappend found "$name is not on the $edge edge"
        }
        if {[llength $found] > 0} {
            lappend problems {*}$found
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

    # Supply pins, each on the supply layer and over the layout's own
    set supply_pins 0
    foreach {name use} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $name] || [dict get $pins $name use] ne $use} {
            lappend problems "no $use pin $name"
            continue
        }
        set shapes [dict get $pins $name shapes]
        if {![dict exists $shapes $supply]} {
            lappend problems "$name has no shape on $supply"
            continue
        }
        set found {}
        if {[dict exists $layout_pins $name]} {
            set found [pin_against_layout $name $shapes [dict get $layout_pins $name boxes] $width $height]
            incr supply_pins
        } else {
            dict for {layer boxes} $shapes {
                foreach box $boxes {
                    if {![inside $box $width $height]} {
                        set found [list "$name has a shape outside the outline"]
                    }
                }
            }
        }
        lappend problems {*}$found
    }
    dict for {name pin} $layout_pins {
        if {[dict get $pin use] in {POWER GROUND} && $name ni {VDD VSS}} {
            lappend problems "the layout has a supply pin $name that the check does not know"
        }
    }
    set supply_text [expr {$supply_pins > 0 ? "VDD and VSS on $supply over the layout's supply pins" : "VDD and VSS on $supply"}]

    set summary [format "%s: %s x %s um, %d signal pins on their edges as in the layout, %s" \
                     [file tail $lef_path] $width $height $on_edge $supply_text]
    if {![dict exists $options settings]} {
        return [list $problems "$summary, obstructions not judged"]
    }

    # Obstructions. Every metal layer of the layout must be covered over the
    # die, except over the keep-out and close to a pin of the layer, signal
    # or supply. Over the keep-out only the layer that crosses it may be
    # obstructed.
    set settings [interp create]
    $settings eval [list source [check_option $options settings]]
    set keepout [$settings eval {list $keepout_llx $keepout_lly [expr {$keepout_llx + $keepout_size}] \
                                      [expr {$keepout_lly + $keepout_size}]}]
    interp delete $settings
    if {[llength [dict get $lef unread]] > 0} {
        error "unread obstruction line in $lef_path: [lindex [dict get $lef unread] 0]"
    }
    set keepout_top  [dict get $targets keepout_top]
    set obstructions [dict get $lef obstructions]
    set die_area [expr {$width * $height}]
    set report [open $check_out/abstract.txt w]
    puts $report [format "%-6s %12s %12s %14s" layer "obstructed" "open, um2" "keep-out, um2"]
    set covered {}
    foreach layer [def_layers [check_option $options def]] {
        set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
        set holes [list $keepout]
        dict for {name pin} $pins {
            if {[dict exists $pin shapes $layer]} {
                foreach box [dict get $pin shapes $layer] {
                    lappend holes [grow $box $pin_clearance]
                }
            }
        }
        set open [expr {max(0.0, $die_area - [union_area [concat $boxes $holes] [list 0 0 $width $height]])}]
        set over_keepout [union_area $boxes $keepout]
        set obstructed [expr {100.0 * [union_area $boxes [list 0 0 $width $height]] / $die_area}]
        puts $report [format "%-6s %11.2f%% %12.4f %14.2f" $layer $obstructed $open $over_keepout]
        if {$open > 0.0001} {
            lappend problems [format "%s is open over %.2f um2 outside the keep-out and the pins" $layer $open]
        } else {
            lappend covered $layer
        }
        if {$layer ne $keepout_top && $over_keepout > 0.0001} {
            lappend problems [format "%s is obstructed over %.2f um2 of the keep-out" $layer $over_keepout]
        }
    }
    close $report
    append summary [format ", %s obstructed outside the pins and the keep-out" \
                        [expr {[llength $covered] > 1 ? "[lindex $covered 0]-[lindex $covered end]" : $covered}]]
    return [list $problems $summary]
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
proc main {argv} {
    global check_out
    set options [check_options $argv {level views more-views lef corner sdc database def block-liberty
                                      targets settings tolerance out}]
    set check_out [check_option $options out]
    file delete -force $check_out
    file mkdir $check_out
    set level [check_option $options level]
    set views [check_option $options views]
    if {![dict exists $options corner]} {
        check_error "no --corner given"
    }
    foreach key {targets def} {
        check_require_file [check_option $options $key]
    }
    if {[dict exists $options settings]} {
        check_require_file [check_option $options settings]
    }
    set lef [check_option $options lef $views/$level.lef]
    check_require_file $lef
    set ports [netlist_ports $views/$level.v $level]
    if {[llength $ports] == 0} {
        check_error "$views/$level.v declares no ports of $level"
    }

    set view_folders [list $views]
    if {[dict exists $options more-views]} {
        lappend view_folders {*}[dict get $options more-views]
    }
    lassign [check_timing $level $view_folders $options $ports] timing_problems timing_summary
    lassign [check_lef $level $lef $options $ports] lef_problems lef_summary
    set problems [concat $timing_problems $lef_problems]
    set report [open $check_out/problems.txt w]
    puts $report [join $problems "\n"]
    close $report
    if {[llength $problems] > 0} {
        set more [expr {[llength $problems] > 3 ? " and [expr {[llength $problems] - 3}] more (problems.txt)" : ""}]
        check_finish FAIL "$level: [join [lrange $problems 0 2] {; }]$more"
    }
    check_finish PASS "$level: $timing_summary; $lef_summary"
}

check_main
