# ============================================================================
# netlist.tcl : structural Verilog reader and scan chain tracer
# ============================================================================
# Sourced by the checks. Reads gate-level netlists as text into the global
# dict netlist_modules, keyed by module name. Anything that cannot be read
# raises an error, so a check never works on half a netlist.

set netlist_modules {}

# Output pins of the kit cells and the SRAM; every other cell pin is an input
set netlist_cell_outputs {Y QN Q GCLK CON SN H L rd_out}

proc netlist_clear {} {
    global netlist_modules netlist_load_cache
    set netlist_modules {}
    array unset netlist_load_cache
}

# Escaped names lose their backslash and closing space
proc netlist_plain {name} {
    if {[string index $name 0] eq "\\"} {
        return [string range $name 1 end]
    }
    return $name
}

# Bits of a range {msb lsb}, most significant first
proc netlist_bits {name range} {
    if {$range eq ""} {
        return [list $name]
    }
    lassign $range msb lsb
    set bits {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set i $msb} {$i != $lsb + $step} {incr i $step} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Bit names of a connection expression: a net, a bit or part select, a bus,
# a constant or a concatenation of these, most significant first
proc netlist_expression {module text} {
    set text [string trim $text]
    if {$text eq ""} {
        return {}
    }
    if {[string index $text 0] eq "\{"} {
        if {[string index $text end] ne "\}"} {
            error "unreadable concatenation: $text"
        }
        set bits {}
        foreach part [split [string range $text 1 end-1] ","] {
            lappend bits {*}[netlist_expression $module $part]
        }
        return $bits
    }
    if {[regexp {^([0-9]+)'[bB]([01xXzZ_]+)$} $text -> width digits]} {
        set digits [string map {_ ""} $digits]
        set bits {}
        foreach digit [split [format "%*s" $width $digits] ""] {
            lappend bits [expr {$digit eq " " ? "1'b0" : "1'b[string tolower $digit]"}]
        }
        return $bits
    }
    set name [netlist_plain $text]
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> base msb lsb]} {
        return [netlist_bits $base [list $msb $lsb]]
    }
    if {[dict exists $module ranges $name]} {
        return [netlist_bits $name [dict get $module ranges $name]]
    }
    return [list $name]
}

# Read one netlist file; its modules join netlist_modules
proc netlist_read {path} {
    global netlist_modules
    if {![file readable $path]} {
        error "netlist $path is missing"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel

    # Comments and attributes go, escaped names are made plain
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text
    regsub -all {\(\*[^*]*\*\)} $text { } text
    regsub -all {\\([^\s]+)\s} $text {\1 } text
    regsub -all {\mendmodule\M} $text {endmodule;} text

    set module ""
    set name ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        if {[regexp {^module\s+(\S+?)\s*(\(|$)} $statement -> name]} {
            set module [dict create ports {} ranges {} directions {} insts {} assigns {}]
            continue
        }
        if {$module eq ""} {
            if {[regexp {^`} $statement]} {
                continue
            }
            error "$path: statement outside a module: [string range $statement 0 80]"
        }
        if {$statement eq "endmodule"} {
            dict set netlist_modules $name $module
            set module ""
            continue
        }
        if {[regexp {^(input|output|inout|wire|supply0|supply1)\s+(?:\[\s*(-?[0-9]+)\s*:\s*(-?[0-9]+)\s*\]\s*)?(.*)$} \
                 $statement -> kind msb lsb names]} {
            foreach net [split $names ","] {
                set net [string trim $net]
                if {$msb ne ""} {
                    dict set module ranges $net [list $msb $lsb]
                }
                if {$kind in {input output inout}} {
                    dict lappend module ports $net
                    dict set module directions $net $kind
                }
            }
            continue
        }
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            set targets [netlist_expression $module $left]
            set drivers [netlist_expression $module $right]
            if {[llength $targets] != [llength $drivers]} {
                error "$path: assign of unequal widths: $statement"
            }
            foreach target $targets driver $drivers {
                dict lappend module assigns $driver $target
            }
            continue
        }
        if {[regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> cell inst body]} {
            set pins {}
            foreach {match pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
                dict set pins $pin $expression
            }
            if {[dict size $pins] == 0 && [string trim $body] ne ""} {
                error "$path: instance $inst has no named connections"
            }
            dict set module insts $inst [list $cell $pins]
            continue
        }
        error "$path: unparsed statement in $name: [string range $statement 0 80]"
    }
    if {$module ne ""} {
        error "$path: module $name has no endmodule"
    }
}

# Loads of every net in a module: net -> list of {instance pin bit}, where
# bit indexes the pin's bits from the least significant. Computed once.
proc netlist_loads {name} {
    global netlist_modules netlist_cell_outputs netlist_load_cache
    if {[info exists netlist_load_cache($name)]} {
        return $netlist_load_cache($name)
    }
    set module [dict get $netlist_modules $name]
    set loads {}
    dict for {inst entry} [dict get $module insts] {
        lassign $entry cell pins
        set child ""
        if {[dict exists $netlist_modules $cell]} {
            set child [dict get $netlist_modules $cell]
        }
        dict for {pin expression} $pins {
            if {$child ne ""} {
                if {![dict exists $child directions $pin]} {
                    error "$inst: $cell has no port $pin"
                }
                if {[dict get $child directions $pin] ne "input"} {
                    continue
                }
            } elseif {$pin in $netlist_cell_outputs} {
                continue
            }
            set bits [lreverse [netlist_expression $module $expression]]
            for {set bit 0} {$bit < [llength $bits]} {incr bit} {
                dict lappend loads [lindex $bits $bit] [list $inst $pin $bit]
            }
        }
    }
    set netlist_load_cache($name) $loads
    return $loads
}

# Name of a net without its bit select
proc netlist_base {net} {
    regsub {\[[0-9]+\]$} $net {} base
    return $base
}

# Bits of a module port, least significant first
proc netlist_port_bits {module port} {
    set range [expr {[dict exists $module ranges $port] ? [dict get $module ranges $port] : ""}]
    return [lreverse [netlist_bits $port $range]]
}

# Net on one bit of an instance pin, counted from the least significant
proc netlist_pin_net {name inst pin bit} {
    global netlist_modules
    set module [dict get $netlist_modules $name]
    set expression [dict get [lindex [dict get $module insts $inst] 1] $pin]
    set bits [lreverse [netlist_expression $module $expression]]
    if {$bit >= [llength $bits]} {
        error "$inst/$pin has no bit $bit"
    }
    return [lindex $bits $bit]
}

# Scan stops reached from a net through buffers, inverters and assigns:
# scan inputs of cells, scan inputs of instantiated modules, and output
# ports. Each comes with the number of inverters on its way.
proc netlist_next_stops {name net} {
    global netlist_modules
    set module [dict get $netlist_modules $name]
    set loads [netlist_loads $name]
    set stops {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1

        if {[string match scan_out* $net] && [dict exists $module directions [netlist_base $net]]} {
            lappend stops [list port $net $inverted]
        }
        if {[dict exists $module assigns $net]} {
            foreach target [dict get $module assigns $net] {
                lappend pending [list $target $inverted]
            }
        }
        if {![dict exists $loads $net]} {
            continue
        }
        foreach load [dict get $loads $net] {
            lassign $load inst pin bit
            set cell [lindex [dict get $module insts $inst] 0]
            if {[dict exists $netlist_modules $cell]} {
                if {[string match scan_in* $pin]} {
                    lappend stops [list block $inst $pin $bit $inverted]
                }
            } elseif {$pin eq "SI"} {
                lappend stops [list cell $inst $inverted]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV|CKBUF)} $cell]} {
                set step [regexp {^(INV|CKINV)} $cell]
                set pins [lindex [dict get $module insts $inst] 1]
                if {[dict exists $pins Y]} {
                    lappend pending [list [netlist_pin_net $name $inst Y 0] [expr {$inverted ^ $step}]]
                }
            }
        }
    }
    return $stops
}

# Follow one chain from a net in a module to an output port. Returns
# {end_port cells inversions members}, where inversions counts every
# inverting stage (each scan cell's QN and each inverter) and members lists
# the scan cells of this module on the chain, in order.
proc netlist_trace_chain {name net} {
    global netlist_modules
    set module [dict get $netlist_modules $name]
    set cells 0
    set inversions 0
    set members {}
    set visited {}
    set limit [expr {[dict size [dict get $module insts]] + 1}]
    for {set step 0} {$step < $limit} {incr step} {
        set stops [netlist_next_stops $name $net]
        if {[llength $stops] == 0} {
            error "chain from $net is open after $cells cells"
        }
        if {[llength $stops] > 1} {
            error "chain forks after $cells cells: [lrange $stops 0 3]"
        }
        set stop [lindex $stops 0]
        switch [lindex $stop 0] {
            port {
                lassign $stop kind port inverted
                return [list $port $cells [expr {$inversions + $inverted}] $members]
            }
            cell {
                lassign $stop kind inst inverted
                if {[dict exists $visited $inst]} {
                    error "chain meets $inst twice"
                }
                dict set visited $inst 1
                lappend members $inst
                incr cells
                set pins [lindex [dict get $module insts $inst] 1]
                if {[dict exists $pins QN]} {
                    set net [netlist_pin_net $name $inst QN 0]
                    incr inversions [expr {$inverted + 1}]
                } elseif {[dict exists $pins Q]} {
                    set net [netlist_pin_net $name $inst Q 0]
                    incr inversions $inverted
                } else {
                    error "scan cell $inst has no output connected"
                }
            }
            block {
                lassign $stop kind inst pin bit inverted
                set cell [lindex [dict get $module insts $inst] 0]
                set child [dict get $netlist_modules $cell]
                set inner_in [lindex [netlist_port_bits $child $pin] $bit]
                lassign [netlist_trace_chain $cell $inner_in] inner_out inner_cells inner_inversions
                set out_pin [netlist_base $inner_out]
                set out_bit [lsearch -exact [netlist_port_bits $child $out_pin] $inner_out]
                incr cells $inner_cells
                incr inversions [expr {$inverted + $inner_inversions}]
                set net [netlist_pin_net $name $inst $out_pin $out_bit]
            }
        }
    }
    error "chain from $net does not end"
}
