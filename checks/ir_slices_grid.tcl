# ============================================================================
# ir_slices_grid.tcl : top grid drop at every slice landing
# ============================================================================
# Run by the layout tool for ir_slices.tcl, with its settings in CHECK_*
# variables. Writes figures.txt and one landing table a net to CHECK_OUT.

source flow/common/kit.tcl

set out $::env(CHECK_OUT)
file mkdir $out
set corner $::env(CHECK_CORNER)
set supply [lindex $kit_corners [expr {[lsearch -exact $kit_corners $corner] + 2}]]

# ----------------------------------------------------------------------------
# Design and activity
# ----------------------------------------------------------------------------
# Each slice draws its own run's power. The top's own cells draw the power of
# the top's own run when CHECK_TOP_POWER names its table of instances, and
# otherwise what the timer gives them at the clocks of the constraints.
define_corners $corner
foreach lib [kit_liberty $corner] {
    read_liberty -corner $corner $lib
}
if {$::env(CHECK_BLOCK_LIB) ne ""} {
    read_liberty -corner $corner $::env(CHECK_BLOCK_LIB)
}
read_db $::env(CHECK_DB)
set ::env(SDC_MODE) $::env(CHECK_MODE)
read_sdc $::env(CHECK_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set figures [open $out/figures.txt w]
puts $figures "supply_v $supply"

# A database whose signal nets have wires is routed
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts $figures "routed $routed"

# ----------------------------------------------------------------------------
# Layer resistances
# ----------------------------------------------------------------------------
# The database's values are used, as at sign-off. A layer of the grid
# without one would carry no drop at all.
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    set layer [$tech findLayer $name]
    set ohms [$layer getResistance]
    if {$ohms <= 0} {
        error "layer $name has no resistance in $::env(CHECK_DB)"
    }
    puts $figures "resistance_$name $ohms"
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
set slice_master [$db findMaster $::env(CHECK_BLOCK)]
if {$slice_master eq "NULL"} {
    error "the database has no master $::env(CHECK_BLOCK)"
}
set slices {}
set slice_names {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $slice_master} {
        lappend slices $inst
        dict set slice_names [$inst getName] 1
        set_pdnsim_inst_power -inst [$inst getName] -power $::env(CHECK_BLOCK_POWER) -corner $corner
    }
}
if {[llength $slices] == 0} {
    error "the database has no instance of $::env(CHECK_BLOCK)"
}
puts $figures "slices [llength $slices]"
puts $figures "slice_power_w $::env(CHECK_BLOCK_POWER)"

if {$::env(CHECK_TOP_POWER) ne ""} {
    set channel [open $::env(CHECK_TOP_POWER)]
    set header [split [gets $channel] "\t"]
    set name_column  [lsearch -exact $header instance]
    set power_column [lsearch -exact $header total_w]
    if {$name_column < 0 || $power_column < 0} {
        error "$::env(CHECK_TOP_POWER) has no instance and total_w columns"
    }
    set powers {}
    while {[gets $channel line] >= 0} {
        set fields [split $line "\t"]
        dict set powers [lindex $fields $name_column] [lindex $fields $power_column]
    }
    close $channel
    set cells 0
    set absent {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $slice_names [$inst getName]]} {
            continue
        }
        if {![dict exists $powers $name]} {
            lappend absent $name
            continue
        }
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name] -corner $corner
        incr cells
    }
    if {[llength $absent] > 0} {
        error "[llength $absent] instances of the top, such as [lindex $absent 0], are not in $::env(CHECK_TOP_POWER)"
    }
    puts $figures "top_power run $cells"
} else {
    puts $figures "top_power timer 0"
}

# M6 supply shapes of a slice instance, in die coordinates
proc slice_straps {inst net_name} {
    set transform [$inst getTransform]
    set straps {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $net_name} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend straps [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $straps
}

# Landings are the top's M6-M7 vias over a slice. Each must fall on a slice
# strap of its own net, or the two grids are not joined there.
proc slice_landings {inst net} {
    set box [$inst getBBox]
    set straps [slice_straps $inst [$net getName]]
    set landings {}
    foreach swire [$net getSWires] {
        foreach via [$swire getWires] {
            if {![$via isVia]} {
                continue
            }
            if {[$via getTechVia] ne "NULL"} {
                set bottom [[$via getTechVia] getBottomLayer]
            } else {
                set bottom [[$via getBlockVia] getBottomLayer]
            }
            if {[$bottom getName] ne "M6"} {
                continue
            }
            lassign [$via getViaXY] x y
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                continue
            }
            set joined 0
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                set dbu [[$inst getBlock] getDbUnitsPerMicron]
                error "the [$net getName] landing at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) on\
                       [$inst getName] meets no slice strap of its net"
            }
            lappend landings [list $x $y]
        }
    }
    return $landings
}

# ----------------------------------------------------------------------------
# Landing probes
# ----------------------------------------------------------------------------
# The solver reports one voltage for a whole block, so each landing gets a
# probe: a tap cell, which draws no current, joined to the landing by a
# stack of single vias from M1 to M6. No current flows in the stack, so the
# tap reads the voltage of the top's grid at the landing.
set tap_master [$db findMaster $kit_tap_cell]
set stack_vias {}
foreach name {VIA12 VIA23 VIA34 VIA45 VIA56} {
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
        error "the kit has no via $name for the landing probes"
    }
    lappend stack_vias $via
}

# Centre of the tap's pin of a net, in its own frame
proc pin_centre {master pin_name} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] eq $pin_name} {
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    error "$pin_name is not a pin of [$master getName]"
}

set pad [expr {round(0.072 * $dbu)}]
set probes {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "the database has no net $net_name"
    }
    lassign [pin_centre $tap_master $net_name] pin_x pin_y
    set wire [odb::dbSWire_create $net ROUTED]
    foreach inst $slices {
        set landings [slice_landings $inst $net]
        if {[llength $landings] == 0} {
            error "no $net_name landing on [$inst getName]"
        }
        puts $figures "landings [$inst getName] $net_name [llength $landings]"
        set index 0
        foreach landing $landings {
            lassign $landing x y
            foreach layer {M1 M2 M3 M4 M5} {
                odb::dbSBox_create $wire [$tech findLayer $layer] \
                    [expr {$x - $pad}] [expr {$y - $pad}] [expr {$x + $pad}] [expr {$y + $pad}] STRIPE
            }
            foreach via $stack_vias {
                odb::dbSBox_create $wire $via $x $y STRIPE
            }
            set name "landing_probe_[$inst getName]_${net_name}_$index"
            set probe [odb::dbInst_create $block $tap_master $name]
            $probe setOrient R0
            $probe setLocation [expr {$x - $pin_x}] [expr {$y - $pin_y}]
            $probe setPlacementStatus FIRM
            [$probe findITerm $net_name] connect $net
            dict set probes $name [list [$inst getName] $net_name]
            incr index
        }
    }
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Each point of the sign-off sources must lie on an M9 strap of its net. The
# solver takes a square the width of that strap around the point.
set channel [open $::env(CHECK_SOURCES)]
set sources_text [read $channel]
close $channel

proc m9_straps {net} {
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $straps
}

foreach net_name {VDD VSS} volts [list $supply 0.0] {
    if {![regexp "\n$net_name = \\\[(.*?)\n\\\]" $sources_text -> body]} {
        error "$::env(CHECK_SOURCES) has no $net_name sources"
    }
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
    if {[llength $points] == 0} {
        error "$::env(CHECK_SOURCES) has no M9 points for $net_name"
    }
    set straps [m9_straps [$block findNet $net_name]]
    set vsrc [open $out/$net_name.vsrc w]
    foreach {match x y} $points {
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set width 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set width [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
                break
            }
        }
        if {$width == 0} {
            error "the $net_name source at ($x, $y) meets no M9 strap of its net"
        }
        puts $vsrc "$x, $y, $width, $volts"
    }
    close $vsrc
    puts $figures "sources $net_name [expr {[llength $points] / 3}]"
}

# ----------------------------------------------------------------------------
# Solution
# ----------------------------------------------------------------------------
foreach net_name {VDD VSS} {
    file delete $out/${net_name}_voltage.csv
    analyze_power_grid -net $net_name -corner $corner -vsrc $out/$net_name.vsrc \
        -voltage_file $out/${net_name}_voltage.csv
    if {![file exists $out/${net_name}_voltage.csv]} {
        error "the solver wrote no voltages for $net_name"
    }

    # Worst landing of each slice, and worst of the top's own cells
    set worst {}
    set landings [open $out/${net_name}_landings.csv w]
    puts $landings "instance,x_um,y_um,drop_v"
    set top_worst 0.0
    set top_where ""
    set channel [open $out/${net_name}_voltage.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        set name [string map {\\ {}} $name]
        if {![string is double -strict $volts]} {
            error "unread line of the $net_name voltages: $line"
        }
        set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        if {[dict exists $probes $name]} {
            set slice [lindex [dict get $probes $name] 0]
            puts $landings "$slice,$x,$y,$drop"
            if {![dict exists $worst $slice] || $drop > [lindex [dict get $worst $slice] 0]} {
                dict set worst $slice [list $drop $x $y]
            }
        } elseif {![dict exists $slice_names $name] && $drop > $top_worst} {
            set top_worst $drop
            set top_where "$name ($x, $y)"
        }
    }
    close $channel
    close $landings
    foreach inst $slices {
        set slice [$inst getName]
        if {![dict exists $worst $slice]} {
            error "the solver gave no voltage at the $net_name landings of $slice"
        }
        puts $figures "landing_drop $slice $net_name [join [dict get $worst $slice]]"
    }
    puts $figures "top_cells_drop $net_name $top_worst $top_where"
}
close $figures
puts "ir_slices_grid: done"
