# ============================================================================
# check_shift_pin.tcl : move one LEF pin along its edge
# ============================================================================
# Every rectangle of the pin's ports is moved by DX and DY um. A pin that is
# missing or has no rectangle is an error.

lassign $argv path pin dx dy
if {[llength $argv] != 4} {
    puts stderr "usage: tclsh check_shift_pin.tcl LEF PIN DX_UM DY_UM"
    exit 2
}

set channel [open $path]
set lines [split [read $channel] "\n"]
close $channel

set inside 0
set moved 0
set result {}
foreach line $lines {
    if {[string trim $line] eq "PIN $pin"} {
        set inside 1
    } elseif {$inside && [string trim $line] eq "END $pin"} {
        set inside 0
    } elseif {$inside && [regexp {^(\s*RECT\s+)(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s*;.*)$} \
                              $line -> head x0 y0 x1 y1 tail]} {
        set line [format "%s%.4f %.4f %.4f %.4f%s" $head [expr {$x0 + $dx}] [expr {$y0 + $dy}] \
                      [expr {$x1 + $dx}] [expr {$y1 + $dy}] $tail]
        incr moved
    }
    lappend result $line
}
if {$moved == 0} {
    puts stderr "check_shift_pin: no rectangle of pin $pin in $path"
    exit 1
}

# Written beside the file and renamed over it, so that a copy which shares
# its data with the real build is never written through
set channel [open $path.new w]
puts -nonewline $channel [join $result "\n"]
close $channel
file rename -force $path.new $path
puts "check_shift_pin: $moved rectangles of $pin moved by ($dx, $dy) um in $path"
