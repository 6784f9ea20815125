# ============================================================================
# equiv_ports.tcl : netlist copy without the scan outputs, for eqcheck
# ============================================================================
# tclsh tools/equiv_ports.tcl IN OUT PORT...
# Each PORT leaves the top module's port list and its output declaration
# becomes a wire, so the cells that drive it stay. eqcheck compares outputs
# by name, and the scan outputs that the layout stitched have no counterpart
# in the RTL reference.

lassign $argv in_file out_file
set ports [lrange $argv 2 end]
if {$in_file eq "" || $out_file eq "" || [llength $ports] == 0} {
    puts stderr "usage: tclsh tools/equiv_ports.tcl IN OUT PORT..."
    exit 2
}

set channel [open $in_file]
set text [read $channel]
close $channel

# Port list of the first module
set header_end [string first ");" $text]
if {$header_end < 0} {
    puts stderr "equiv_ports: no module header in $in_file"
    exit 2
}
set header [string range $text 0 $header_end]
set body   [string range $text [expr {$header_end + 1}] end]

foreach port $ports {
    set before $header
    if {![regsub "(\\(|,)\\s*$port\\s*(,|\\))" $header {\1\2} header]} {
        puts stderr "equiv_ports: $port is not in the port list of $in_file"
        exit 2
    }
    regsub {\(,} $header "(" header
    regsub {,\)} $header ")" header
    regsub {,,} $header "," header
    if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $body {\1wire\2 PORTNAME;} body]} {
        puts stderr "equiv_ports: no output declaration of $port in $in_file"
        exit 2
    }
    set body [string map [list " PORTNAME;" " $port;"] $body]
}

set channel [open $out_file w]
puts -nonewline $channel "$header$body"
close $channel
