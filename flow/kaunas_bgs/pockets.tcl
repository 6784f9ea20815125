# ============================================================================
# pockets.tcl : clock buffers join the pocket that they serve
# ============================================================================

# The legalizer keeps every cell outside a placement region unless it belongs
# to the region's group. Clock tree buffers are created in no group, so the
# leaf buffers of the north-west pocket's registers were pushed out of the
# pocket to the north strip by u_slice_2, where their wires crossed the
# pocket's corner and overflowed global routing there. A clock buffer or
# inverter whose loads all belong to one listed pocket joins that pocket,
# and the tree joins from its leaves upwards. Repair buffers stay out: joined,
# the repeaters of the slicer's long nets into the pocket were pulled into it,
# which left those nets with slews of 930 ps after routing, and the repair
# of the routed top then added 2,865 buffers. Locked cells are left where
# they are.
proc join_pocket_buffers {} {
    global pocket_buffer_groups
    set block [ord::get_db_block]
    set groups [dict create]
    foreach name $pocket_buffer_groups {
        set group [$block findGroup $name]
        if {$group eq "NULL"} {
            error "no placement group $name"
        }
        dict set groups $name $group
    }

    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$inst getGroup] ne "NULL" || [$master isBlock] || [regexp {^spare_} [$inst getName]]
                || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
                || [$inst getPlacementStatus] in {LOCKED FIRM COVER}} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
                continue
            }
            set target ""
            foreach load [$net getITerms] {
                if {[[$load getInst] getName] eq [$inst getName]} {
                    continue
                }
                set group [[$load getInst] getGroup]
                if {$group eq "NULL" || ($target ne "" && [$group getName] ne $target)} {
                    set target ""
                    break
                }
                set target [$group getName]
            }
            if {$target ne "" && [dict exists $groups $target]} {
                [dict get $groups $target] addInst $inst
                incr joined
                set changed 1
            }
        }
    }
    puts "pocket clock buffers: $joined joined [join $pocket_buffer_groups {, }]"
}
