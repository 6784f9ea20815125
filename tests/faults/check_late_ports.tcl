# ============================================================================
# check_late_ports.tcl : make a slice's port registers clock later
# ============================================================================
# The latest port register arrival in the slice's port skew figures is
# moved by the given delay, as the top's port skew check reads it.

lassign $argv path delay
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh check_late_ports.tcl FIGURES DELAY_PS"
    exit 2
}

set channel [open $path]
set text [read $channel]
close $channel
if {![regexp -line {^port_register_max\s+(-?[0-9.]+)$} $text line old]} {
    puts stderr "check_late_ports: no port_register_max in $path"
    exit 1
}
set new [format "%.2f" [expr {$old + $delay}]]
regsub -line {^(port_register_max\s+)-?[0-9.]+$} $text "\\1$new" text

# Written beside the file and renamed over it, so that a copy which shares
# its data with the real build is never written through
set channel [open $path.new w]
puts -nonewline $channel $text
close $channel
file rename -force $path.new $path
puts "check_late_ports: port_register_max moved from $old to $new ps in $path"
