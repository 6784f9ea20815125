# ============================================================================
# grid.tcl : top M7 straps over a slice, shared by both levels
# ============================================================================

# The top's vertical M7 straps over a slice stand at a fixed pitch relative
# to the slice outline. VDD and VSS alternate at half the pitch, and the set
# is symmetric about the slice's vertical centre line, so it lands on the
# same places under R0 and R180.
set grid_m7_pitch 10.8
set grid_m7_width 0.544

# Centre x of each M7 strap over a slice of the given width, as {net x}
proc grid_m7_straps {slice_width} {
    global grid_m7_pitch grid_m7_width
    set half  [expr {$grid_m7_pitch / 2.0}]
    set first [expr {fmod($slice_width, $grid_m7_pitch) / 2.0}]
    if {$first < $grid_m7_width} {
        set first [expr {$first + $half}]
    }
    set straps {}
    set index 0
    for {set x $first} {$x <= $slice_width - $first + 1e-6} {set x [expr {$first + $index * $half}]} {
        lappend straps [list [expr {$index % 2 == 0 ? "VDD" : "VSS"}] [format %.4f $x]]
        incr index
    }
    return $straps
}
