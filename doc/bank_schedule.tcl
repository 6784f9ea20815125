# ============================================================================
# bank_schedule.tcl : slice bank schedule enumeration over one pass
# ============================================================================

# Write-back latencies of pass B and pass C, in cycles after the read
set stencil_latency [expr {$argc > 0 ? [lindex $argv 0] : 8}]
set single_latency  [expr {$argc > 1 ? [lindex $argv 1] : 6}]

proc bank {x y zl} {
    expr {($x + 2 * $y + 3 * $zl) % 8}
}

set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# ----------------------------------------------------------------------------
# Traversal
# ----------------------------------------------------------------------------
# y outer, x from (-2y) mod 8 wrapping at 32, zl inner
set order {}
for {set y 0} {$y < 32} {incr y} {
    set x0 [expr {(-2 * $y) % 8}]
    for {set i 0} {$i < 32} {incr i} {
        set x [expr {($x0 + $i) % 32}]
        lappend order [list $x $y 0] [list $x $y 1]
    }
}
set cycles [llength $order]

# ----------------------------------------------------------------------------
# Mapping is a bijection
# ----------------------------------------------------------------------------
set slots [dict create]
foreach vertex $order {
    lassign $vertex x y zl
    set slot [list [bank $x $y $zl] [expr {$zl * 128 + $y * 4 + ($x >> 3)}]]
    if {[dict exists $slots $slot]} {
        fail "vertex $vertex shares bank and address $slot"
    }
    dict set slots $slot $vertex
}
if {[dict size $slots] != 2048} {
    fail "[dict size $slots] words hold 2048 vertices"
}

# ----------------------------------------------------------------------------
# Bank of the centre read, and the banks of the stencil reads
# ----------------------------------------------------------------------------
set centre {}
set stencil {}
set most 0
for {set t 0} {$t < $cycles} {incr t} {
    lassign [lindex $order $t] x y zl
    set b [bank $x $y $zl]
    lappend centre $b
    if {$b != ((($t >> 1) + 3 * ($t & 1)) % 8)} {
        fail "cycle $t reads bank $b, not ((t>>1) + 3(t&1)) mod 8"
    }

    set reads [list $b [bank $x $y [expr {1 - $zl}]]]
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
        set nx [expr {$x + $dx}]
        set ny [expr {$y + $dy}]
        if {$nx >= 0 && $nx < 32 && $ny >= 0 && $ny < 32} {
            lappend reads [bank $nx $ny $zl]
        }
    }
    if {[llength [lsort -unique $reads]] != [llength $reads]} {
        fail "cycle $t needs bank [join $reads {, }] at once"
    }
    set most [expr {max($most, [llength $reads])}]
    if {[expr {($b + 4) % 8}] in $reads} {
        fail "cycle $t reads bank(t)+4"
    }
    lappend stencil $reads
}

# ----------------------------------------------------------------------------
# Write-back against the reads of the same pass
# ----------------------------------------------------------------------------
set stencil_hits 0
set single_hits 0
for {set t 0} {$t < $cycles} {incr t} {
    set written [lindex $centre $t]
    set later [expr {$t + $stencil_latency}]
    if {$later < $cycles && $written in [lindex $stencil $later]} {
        incr stencil_hits
    }
    set later [expr {$t + $single_latency}]
    if {$later < $cycles && $written == [lindex $centre $later]} {
        incr single_hits
    }
}
if {$stencil_hits > 0} {
    fail "stencil pass, write-back at $stencil_latency meets $stencil_hits reads"
}
if {$single_hits > 0} {
    fail "single-read pass, write-back at $single_latency meets $single_hits reads"
}

# ----------------------------------------------------------------------------
# Column reads of the slicer
# ----------------------------------------------------------------------------
for {set x 0} {$x < 32} {incr x} {
    for {set y 0} {$y < 31} {incr y} {
        set banks [list [bank $x $y 0] [bank $x $y 1] \
                       [bank $x [expr {$y + 1}] 0] [bank $x [expr {$y + 1}] 1]]
        if {[llength [lsort -unique $banks]] != 4} {
            fail "column ($x, $y) reads banks $banks"
        }
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts [format "%-40s %s" "cycles of one pass" $cycles]
puts [format "%-40s %s" "banks read a cycle, stencil passes" $most]
puts [format "%-40s %s" "stencil write-back latency" $stencil_latency]
puts [format "%-40s %s" "single-read write-back latency" $single_latency]
if {$failures > 0} {
    puts "BANK SCHEDULE FAIL ($failures)"
    exit 1
}
puts "BANK SCHEDULE PASS"
