# ============================================================================
# check_abstract_cut.tcl : a hole cut in a layer's LEF obstructions
# ============================================================================
# Every obstruction rectangle of the layer loses what lies inside the box,
# in um. Finding no rectangle that meets the box is an error.

if {[llength $argv] != 6} {
    puts stderr "usage: tclsh check_abstract_cut.tcl LEF LAYER X0 Y0 X1 Y1"
    exit 2
}
lassign $argv path cut_layer hole_x0 hole_y0 hole_x1 hole_y1

# ----------------------------------------------------------------------------
# Rectangle less the hole
# ----------------------------------------------------------------------------
# The parts below and above the hole run the full width, the parts left and
# right of it only its height.
proc remainder {x0 y0 x1 y1} {
    global hole_x0 hole_y0 hole_x1 hole_y1
    if {$x1 <= $hole_x0 || $x0 >= $hole_x1 || $y1 <= $hole_y0 || $y0 >= $hole_y1} {
        return [list [list $x0 $y0 $x1 $y1]]
    }
    set low  [expr {max($y0, $hole_y0)}]
    set high [expr {min($y1, $hole_y1)}]
    set pieces {}
    if {$y0 < $hole_y0} { lappend pieces [list $x0 $y0 $x1 $hole_y0] }
    if {$y1 > $hole_y1} { lappend pieces [list $x0 $hole_y1 $x1 $y1] }
    if {$x0 < $hole_x0} { lappend pieces [list $x0 $low $hole_x0 $high] }
    if {$x1 > $hole_x1} { lappend pieces [list $hole_x1 $low $x1 $high] }
    return $pieces
}

# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------
set channel [open $path]
set lines [split [read $channel] "\n"]
close $channel

set result  {}
set changed 0
set section ""
set layer   ""
foreach line $lines {
    set text [string trim $line]
    if {$text eq "OBS"} {
        set section obs
    } elseif {[regexp {^PIN\s} $text]} {
        set section pin
    } elseif {[regexp {^LAYER\s+(\S+)\s*;} $text -> layer]} {
    } elseif {$section eq "obs" && $layer eq $cut_layer
              && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        set pieces [remainder $x0 $y0 $x1 $y1]
        if {$pieces ne [list [list $x0 $y0 $x1 $y1]]} {
            incr changed
            foreach piece $pieces {
                lappend result "${indent}RECT  [join $piece] ;"
            }
            continue
        }
    }
    lappend result $line
}
if {$changed == 0} {
    puts stderr "check_abstract_cut: no $cut_layer obstruction of $path meets the hole"
    exit 1
}

# Written beside the file and renamed over it, so that a copy which shares
# its data with the real build is never written through
set channel [open $path.new w]
puts -nonewline $channel [join $result "\n"]
close $channel
file rename -force $path.new $path
puts "check_abstract_cut: $changed $cut_layer obstructions of $path cut by ($hole_x0 $hole_y0 $hole_x1 $hole_y1)"
