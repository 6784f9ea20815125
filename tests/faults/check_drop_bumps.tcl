# ============================================================================
# check_drop_bumps.tcl : take the bumps west of a line out
# ============================================================================
# Every M9 source point of the sign-off sources with x below the given value
# is dropped, on both rails.

lassign $argv path limit
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh check_drop_bumps.tcl SOURCES X_UM"
    exit 2
}

set channel [open $path]
set lines [split [read $channel] "\n"]
close $channel

set kept {}
set dropped 0
set points 0
foreach line $lines {
    if {[regexp {^\s*\[\s*"M9"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]} $line -> x y]} {
        incr points
        if {$x < $limit} {
            incr dropped
            continue
        }
    }
    lappend kept $line
}
if {$dropped == 0 || $dropped == $points} {
    puts stderr "check_drop_bumps: $dropped of $points points west of $limit um in $path"
    exit 1
}

# Written beside the file and renamed over it, so that a copy which shares
# its data with the real build is never written through
set channel [open $path.new w]
puts -nonewline $channel [join $kept "\n"]
close $channel
file rename -force $path.new $path
puts "check_drop_bumps: $dropped of $points source points west of $limit um taken out of $path"
