# ============================================================================
# check_scan_input.tcl : move one scan input to its functional input
# ============================================================================
# The first scan cell of the netlist gets its D net on SI as well, which
# opens its chain at that cell.

lassign $argv path
if {[llength $argv] != 1} {
    puts stderr "usage: tclsh check_scan_input.tcl NETLIST"
    exit 2
}

set channel [open $path]
set text [read $channel]
close $channel

set statement {\n\s*SDF\S+\s+(\S+)\s*\([^;]*;}
if {![regexp -indices $statement $text span]} {
    puts stderr "check_scan_input: no scan cell in $path"
    exit 1
}
set old [string range $text {*}$span]
if {![regexp {\.D\(([^()]*)\)} $old -> functional] || ![regexp {\.SI\(([^()]*)\)} $old -> scan]} {
    puts stderr "check_scan_input: no D or SI pin in [string trim $old]"
    exit 1
}
regexp $statement $old -> cell
set new [regsub {\.SI\([^()]*\)} $old ".SI($functional)"]

# Written beside the file and renamed over it, so that a copy which shares
# its data with the real build is never written through
set channel [open $path.new w]
puts -nonewline $channel [string replace $text {*}$span $new]
close $channel
file rename -force $path.new $path
puts "check_scan_input: SI of $cell moved from $scan to $functional in $path"
