# ============================================================================
# check_move_block.tcl : move one placed block of a DEF along x
# ============================================================================
# The block keeps its orientation and its y. A block that is not placed, or
# a DEF without units, is an error.

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh check_move_block.tcl DEF INSTANCE DX_UM"
    exit 2
}
lassign $argv path instance dx

set channel [open $path]
set text [read $channel]
close $channel
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)\s*;} $text -> units]} {
    puts stderr "check_move_block: $path gives no units"
    exit 1
}
set pattern "(-\\s+[string map {[ \\[ ] \\]} $instance]\\s+\\S+\\s+\\+\\s+(?:FIXED|PLACED)\\s+\\(\\s*)(-?\[0-9\]+)(\\s+-?\[0-9\]+\\s*\\))"
if {![regexp -indices -- $pattern $text -> head span tail]} {
    puts stderr "check_move_block: $instance is not placed in $path"
    exit 1
}
set old [string range $text {*}$span]
set new [expr {$old + round($dx * $units)}]
set text [string replace $text {*}$span $new]

# Written beside the file and renamed over it, so that a copy which shares
# its data with the real build is never written through
set channel [open $path.new w]
puts -nonewline $channel $text
close $channel
file rename -force $path.new $path
puts "check_move_block: $instance moved from x $old to $new in $path"
