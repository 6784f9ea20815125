# ============================================================================
# def.tcl : DEF components read as text
# ============================================================================
# Sourced by the checks. def_read returns a dict with units (per um) and
# components (name -> {master status x y orient}, in um). It raises an error
# on anything it cannot read.

proc def_section {text name} {
    set start [string first "\n$name " $text]
    if {$start < 0} {
        return [list 0 ""]
    }
    set end [string first "\nEND $name" $text $start]
    set header_end [string first ";" $text $start]
    if {$end < 0 || $header_end < 0 || $header_end > $end} {
        error "section $name has no end"
    }
    if {![regexp {^\s*\S+\s+([0-9]+)\s*$} [string range $text $start [expr {$header_end - 1}]] -> count]} {
        error "section $name has no count"
    }
    return [list $count [string range $text [expr {$header_end + 1}] [expr {$end - 1}]]]
}

proc def_read {path} {
    if {![file readable $path]} {
        error "DEF $path is missing"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel

    if {![regexp {\n\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)\s*;} $text -> units]} {
        error "$path has no UNITS DISTANCE MICRONS"
    }

    lassign [def_section $text COMPONENTS] count body
    set components {}
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        if {![regexp {^-\s+(\S+)\s+(\S+)(.*)$} $statement -> name master rest]} {
            error "$path: unreadable component: [string range $statement 0 80]"
        }
        regsub -all {\\(.)} $name {\1} name
        set status UNPLACED
        set x ""
        set y ""
        set orient ""
        if {[regexp {\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s*(\S+)} $rest -> status x y orient]} {
            set x [expr {double($x) / $units}]
            set y [expr {double($y) / $units}]
        }
        dict set components $name [list $master $status $x $y $orient]
    }
    if {[dict size $components] != $count} {
        error "$path: COMPONENTS declares $count, [dict size $components] read"
    }
    return [dict create units $units components $components]
}
