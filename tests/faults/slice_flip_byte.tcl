# ============================================================================
# slice_flip_byte.tcl : change one byte of a file
# ============================================================================
# The lowest bit of the byte at the middle of the file is inverted, so the
# size stays and the content differs by exactly one byte.

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh slice_flip_byte.tcl FILE"
    exit 2
}
set path [lindex $argv 0]

set channel [open $path rb]
set data [read $channel]
close $channel
if {[string length $data] == 0} {
    puts stderr "slice_flip_byte: $path is empty"
    exit 1
}
set offset [expr {[string length $data] / 2}]
binary scan [string index $data $offset] cu old
set new [expr {$old ^ 1}]
set data [string replace $data $offset $offset [binary format cu $new]]

# Written beside the file and renamed over it, so that a copy which shares
# its data with the real build is never written through
set channel [open $path.new wb]
puts -nonewline $channel $data
close $channel
file rename -force $path.new $path
puts [format "slice_flip_byte: byte %d of %s changed from 0x%02x to 0x%02x" $offset $path $old $new]
