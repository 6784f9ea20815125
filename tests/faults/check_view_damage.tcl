# ============================================================================
# check_view_damage.tcl : planted faults in a hand-off view
# ============================================================================
# Rewrites a view in place, so that view_check.tcl can be seen to fail on
# it. Finding nothing to change is an error.

proc read_lines {path} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

proc write_lines {path lines changed} {
    if {$changed == 0} {
        puts stderr "check_view_damage: nothing to change in $path"
        exit 1
    }
    set channel [open $path w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    puts "check_view_damage: $changed lines changed in $path"
}

proc option {name} {
    set at [lsearch -exact $::argv --$name]
    if {$at < 0} {
        return ""
    }
    return [lindex $::argv $at+1]
}

# ----------------------------------------------------------------------------
# Liberty: every table taken from another corner's view
# ----------------------------------------------------------------------------
# The view keeps its own library name and takes the rest of the view given
# by --tables-from, as a view written with a slower corner also loaded.
if {[option liberty] ne "" && [option tables-from] ne ""} {
    set own     [read_lines [option liberty]]
    set name    [lsearch -inline -regexp $own {^\s*library\s*\(}]
    set changed 0
    set result  {}
    foreach line [read_lines [option tables-from]] {
        if {[regexp {^\s*library\s*\(} $line]} {
            set line $name
        }
        if {$line ne [lindex $own [llength $result]]} {
            incr changed
        }
        lappend result $line
    }
    write_lines [option liberty] $result $changed
    exit 0
}

# ----------------------------------------------------------------------------
# Liberty: the pin's clock to output arcs slowed by --add ps
# ----------------------------------------------------------------------------
if {[option liberty] ne ""} {
    set pin   [option pin]
    set added [option add]
    set changed 0
    set inside  0
    set table   0
    set clocked 0
    set result  {}
    foreach line [read_lines [option liberty]] {
        if {[regexp {^\s*(pin|bus)\s*\("?([^")]+)"?\)} $line -> kind name]} {
            set inside [expr {$name eq $pin}]
        }
        if {[regexp {^\s*timing\s*\(} $line]} {
            set clocked 0
        } elseif {[regexp {^\s*timing_type\s*:\s*(rising|falling)_edge} $line]} {
            set clocked 1
        }
        if {$inside && $clocked && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
            set table 1
        } elseif {$table && [regexp {^\s*\}} $line]} {
            set table 0
        } elseif {$table && [regexp {^(\s*(?:values\s*\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
            set numbers [join [lmap value [split $numbers ","] {format %.2f [expr {$value + $added}]}] ","]
            set line "$head$numbers$tail"
            incr changed
        }
        lappend result $line
    }
    write_lines [option liberty] $result $changed
    exit 0
}

# ----------------------------------------------------------------------------
# LEF: a layer's obstructions dropped, or a pin moved to another edge
# ----------------------------------------------------------------------------
if {[option lef] ne ""} {
    set drop [option drop-layer]
    set pin  [option move-pin]
    set edge [option edge]
    set lines [read_lines [option lef]]
    set size  [lsearch -inline -regexp $lines {^\s*SIZE\s}]
    if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $size -> width height]} {
        puts stderr "check_view_damage: [option lef] gives no size"
        exit 2
    }
    set changed 0
    set section ""
    set layer   ""
    set result  {}
    foreach line $lines {
        set text [string trim $line]
        if {$text eq "OBS"} {
            set section obs
        } elseif {[regexp {^PIN\s+(\S+)} $text -> name]} {
            set section [expr {$name eq $pin ? "pin" : ""}]
        } elseif {[regexp {^LAYER\s+(\S+)\s*;} $text -> layer]} {
        } elseif {$section eq "obs" && $layer eq $drop && [string match RECT* $text]} {
            incr changed
            continue
        } elseif {$section eq "pin" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text -> x0 y0 x1 y1]} {
            # Same size, turned to face the new edge at its middle
            set long   [expr {max($x1 - $x0, $y1 - $y0)}]
            set short  [expr {min($x1 - $x0, $y1 - $y0)}]
            set middle [expr {($edge in {top bottom} ? $width : $height) / 2.0}]
            set box [dict get [dict create \
                top    [list $middle [expr {$height - $long}] [expr {$middle + $short}] $height] \
                bottom [list $middle 0 [expr {$middle + $short}] $long] \
                left   [list 0 $middle $long [expr {$middle + $short}]] \
                right  [list [expr {$width - $long}] $middle $width [expr {$middle + $short}]]] $edge]
            set line "        RECT  [join $box] ;"
            incr changed
        }
        lappend result $line
    }
    write_lines [option lef] $result $changed
    exit 0
}

puts stderr "check_view_damage: give --liberty or --lef"
exit 2
