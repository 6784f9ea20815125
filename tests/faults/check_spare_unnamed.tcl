# ============================================================================
# check_spare_unnamed.tcl : join an unused spare input to a signal
# ============================================================================
# The pin leaves its group's tie net for a signal net, the first plain
# signal net of the DEF unless one is given, so that the spare is used
# without a row in the patch.

lassign $argv path patch cell pin net
if {[llength $argv] < 4 || [llength $argv] > 5} {
    puts stderr "usage: tclsh check_spare_unnamed.tcl DEF PATCH CELL PIN ?NET?"
    exit 2
}

# Unused spare
set channel [open $patch]
foreach line [split [read $channel] "\n"] {
    if {[lindex [split $line ,] 0] eq $cell} {
        puts stderr "check_spare_unnamed: $patch names $cell, which is then no unused spare"
        exit 1
    }
}
close $channel
if {![regexp {^spare_(g[0-9]+)_[a-z0-9]+$} $cell -> group]} {
    puts stderr "check_spare_unnamed: $cell is no spare cell"
    exit 1
}

set channel [open $path]
set text [read $channel]
close $channel
set nets_start [string first "\nNETS " $text]
set nets_end   [string first "\nEND NETS" $text]
if {$nets_start < 0 || $nets_end < 0} {
    puts stderr "check_spare_unnamed: $path has no NETS section"
    exit 1
}

# Net whose statement holds a text index, from its line "- NAME"
proc net_at {text index} {
    while {$index > 0} {
        set index [string last "\n" $text [expr {$index - 1}]]
        set line_end [string first "\n" $text [expr {$index + 1}]]
        if {[regexp {^\s*-\s+(\S+)} [string range $text [expr {$index + 1}] $line_end] -> name]} {
            return $name
        }
    }
    return ""
}

# Off the tie net
set connection "( $cell $pin )"
set at [string first " $connection" $text $nets_start]
if {$at < 0 || $at > $nets_end} {
    puts stderr "check_spare_unnamed: no net of $path holds $connection"
    exit 1
}
set tie_net [net_at $text $at]
if {![regexp "^spare_${group}_(high|low)\$" $tie_net]} {
    puts stderr "check_spare_unnamed: $cell/$pin is on $tie_net, not on a tie net of $group"
    exit 1
}
set text [string replace $text $at [expr {$at + [string length $connection]}]]
set nets_end [string first "\nEND NETS" $text]

# Onto a signal net
if {$net eq ""} {
    set search $nets_start
    while {[regexp -indices -start $search {\n\s*-\s+(\S+)} $text header name_span]} {
        set search [lindex $header 1]
        if {[lindex $header 0] > $nets_end} {
            break
        }
        set name [string range $text {*}$name_span]
        set body [string range $text [lindex $name_span 1] [string first ";" $text [lindex $name_span 1]]]
        if {![string match spare_* $name] && [regexp {\+\s*USE\s+SIGNAL} $body] && ![regexp {\(\s*PIN\s} $body]} {
            set net $name
            break
        }
    }
    if {$net eq ""} {
        puts stderr "check_spare_unnamed: $path has no plain signal net"
        exit 1
    }
}
regsub -all {[][\\.*+?(){}^$|]} $net {\\&} pattern
if {![regexp -indices -start $nets_start "\n\\s*-\\s+($pattern)\[\\s;\]" $text header name_span] ||
    [lindex $header 0] > $nets_end} {
    puts stderr "check_spare_unnamed: $path has no net $net"
    exit 1
}
set after_name [expr {[lindex $name_span 1] + 1}]
set text "[string range $text 0 [lindex $name_span 1]] $connection[string range $text $after_name end]"

# Written beside the file and renamed over it, so that a copy which shares
# its data with the real build is never written through
set channel [open $path.new w]
puts -nonewline $channel $text
close $channel
file rename -force $path.new $path
puts "check_spare_unnamed: $cell/$pin moved from $tie_net to $net in $path"
