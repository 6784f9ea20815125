# ============================================================================
# check_slvt_def.tcl : turn a DEF's logic cells SLVT up to a share
# ============================================================================

lassign $argv path percent
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh check_slvt_def.tcl DEF PERCENT"
    exit 2
}

set channel [open $path]
set lines [split [read $channel] "\n"]
close $channel

# Logic cells of the COMPONENTS section
set pattern {^(\s*-\s+\S+\s+)(\S+)_ASAP7_75t_(R|L|SL)(\s.*)$}
set inside 0
set logic 0
set slvt 0
set candidates {}
set index 0
foreach line $lines {
    if {[regexp {^COMPONENTS } $line]} {
        set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        set inside 0
    } elseif {$inside && [regexp $pattern $line -> head base flavour tail]
              && ![regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
        incr logic
        if {$flavour eq "SL"} {
            incr slvt
        } else {
            lappend candidates $index
        }
    }
    incr index
}
if {$logic == 0} {
    puts stderr "check_slvt_def: no logic cells in $path"
    exit 1
}

# RVT and LVT cells in DEF order, until the share is reached
set wanted [expr {int(ceil($logic * $percent / 100.0))}]
set turned 0
foreach index $candidates {
    if {$slvt >= $wanted} {
        break
    }
    regexp $pattern [lindex $lines $index] -> head base flavour tail
    lset lines $index "$head${base}_ASAP7_75t_SL$tail"
    incr slvt
    incr turned
}

# Written beside the file and renamed over it, so that a copy which shares
# its data with the real build is never written through
set channel [open $path.new w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file rename -force $path.new $path
puts [format "check_slvt_def: %d cells turned SLVT in %s, %d of %d now SLVT (%.1f%%)" \
          $turned $path $slvt $logic [expr {100.0 * $slvt / $logic}]]
