# ============================================================================
# check_cut_period.tcl : cut the functional core period of constraints
# ============================================================================
# The first number of the func row of the period table, which is clk_core,
# becomes the given percentage of itself, padded to its old width so that
# the table stays aligned. Constraints without such a row are an error.

lassign $argv path percent
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh check_cut_period.tcl SDC PERCENT"
    exit 2
}

set channel [open $path]
set text [read $channel]
close $channel

set pattern {(?n)^(\s*func\s+\{?)([0-9]+)}
if {![regexp -indices -- $pattern $text -> head span]} {
    puts stderr "check_cut_period: no functional row of a period table in $path"
    exit 1
}
set old [string range $text {*}$span]
set new [expr {round($old * $percent / 100.0)}]
if {$new == $old || $new <= 0} {
    puts stderr "check_cut_period: $percent% of $old ps is no cut"
    exit 1
}
set text [string replace $text {*}$span [format "%-*s" [string length $old] $new]]

# Written beside the file and renamed over it, so that a copy which shares
# its data with the real build is never written through
set channel [open $path.new w]
puts -nonewline $channel $text
close $channel
file rename -force $path.new $path
puts "check_cut_period: clk_core cut from $old to $new ps in the functional mode of $path"
