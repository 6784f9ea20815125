# ============================================================================
# slice_base.tcl : base-layer patch of the released slice
# ============================================================================

source flow/common/stage.tcl
source flow/bgs_slice/settings.tcl
source flow/common/fill.tcl

set ::clock_tree_built 1
read_kit_liberty {ss ff}
read_db $::env(ECO_START)
read_timing
set_routing_layers -signal $slice_signal_layers -clock $slice_clock_layers
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set channel [open $::env(ECO_PATCH)]
set rows {}
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "action,*" $line]} {
        continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 7} {
        error "patch line unreadable: $line"
    }
    lappend rows $fields
}
close $channel
if {[llength $rows] == 0} {
    error "the patch $::env(ECO_PATCH) holds no row"
}

# Fill comes out first, so that the new cells find free sites, and goes
# back in once they are placed.
remove_fillers
set touched [dict create]
set added   [dict create]
set removed 0
foreach row $rows {
    lassign $row action cell master pin net x y
    switch $action {
        remove {
            set inst [$block findInst $cell]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
                error "the patch removes $cell ($master), which is not in the design"
            }
            foreach iterm [$inst getITerms] {
                set old [$iterm getNet]
                if {$old ne "NULL" && [$old getSigType] ni {POWER GROUND}} {
                    dict set touched [$old getName] 1
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        add {
            if {[$block findInst $cell] ne "NULL"} {
                error "the patch adds $cell, which is already in the design"
            }
            set library_cell [[ord::get_db] findMaster $master]
            if {$library_cell eq "NULL"} {
                error "the patch adds $cell of $master, which no library holds"
            }
            set inst [odb::dbInst_create $block $library_cell $cell]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            dict set added $cell 1
        }
        connect {
            set inst [$block findInst $cell]
            if {$inst eq "NULL"} {
                error "the patch connects $cell, which is not in the design"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "the patch connects $cell/$pin, which is not a pin"
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            set target [$block findNet $net]
            if {$target eq "NULL"} {
                set target [odb::dbNet_create $block $net]
                $target setSigType SIGNAL
            }
            $iterm connect $target
            dict set touched $net 1
        }
        default {
            error "patch action unknown: $action"
        }
    }
}
global_connect
puts "patch: $removed cells removed, [dict size $added] added, [dict size $touched] nets routed again"

# ----------------------------------------------------------------------------
# Legalization of the new cells
# ----------------------------------------------------------------------------
# Every other cell is locked, so that only the new cells move
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set moved 0.0
foreach row $rows {
    lassign $row action cell master pin net x y
    if {$action eq "add"} {
        set box [[$block findInst $cell] getBBox]
        set moved [expr {max($moved, abs([$box xMin] / double($dbu) - $x) + abs([$box yMin] / double($dbu) - $y))}]
    }
}
puts [format "legalization: new cells moved at most %.2f um" $moved]

# ----------------------------------------------------------------------------
# Patched database
# ----------------------------------------------------------------------------
# The changed nets lose their wires and the rows get their fill again. The
# changed nets are routed in a session of their own, with every other net
# held (slice_hold.tcl).
set channel [open $build_dir/changed_nets.txt w]
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    puts $channel $name
}
close $channel
fill_rows
save_stage patched
