# ============================================================================
# check_spare_inventory.tcl : take one spare cell out of an inventory
# ============================================================================
# The first line of the given kind is dropped, so that the database holds a
# spare cell that the inventory lacks.

lassign $argv path kind
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh check_spare_inventory.tcl INVENTORY KIND"
    exit 2
}

set channel [open $path]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

set dropped ""
set kept {}
foreach line $lines {
    if {$dropped eq "" && [lindex [split $line ,] 1] eq $kind} {
        set dropped [lindex [split $line ,] 0]
        continue
    }
    lappend kept $line
}
if {$dropped eq ""} {
    puts stderr "check_spare_inventory: no $kind line in $path"
    exit 1
}

# Written beside the file and renamed over it, so that a copy which shares
# its data with the real build is never written through
set channel [open $path.new w]
puts $channel [join $kept "\n"]
close $channel
file rename -force $path.new $path
puts "check_spare_inventory: $dropped taken out of $path"
