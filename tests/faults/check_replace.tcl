# ============================================================================
# check_replace.tcl : replace the first match of a pattern in a file
# ============================================================================

lassign $argv path pattern replacement
if {[llength $argv] != 3} {
    puts stderr "usage: tclsh check_replace.tcl FILE PATTERN REPLACEMENT"
    exit 2
}

set channel [open $path]
set text [read $channel]
close $channel
if {![regexp -indices -- $pattern $text span]} {
    puts stderr "check_replace: nothing in $path matches '$pattern'"
    exit 1
}
set old [string range $text {*}$span]
regsub -- $pattern $old $replacement new
regsub -- $pattern $text $replacement text

# Written beside the file and renamed over it, so that a copy which shares
# its data with the real build is never written through
set channel [open $path.new w]
puts -nonewline $channel $text
close $channel
file rename -force $path.new $path
puts "check_replace: '$old' in $path replaced by '$new'"
