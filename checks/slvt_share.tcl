# ============================================================================
# slvt_share.tcl : share of SLVT cells in one level
# ============================================================================
# Cells are the kit's standard cells of the level itself, without taps,
# fillers and decaps, which carry no logic, and without macros and hardened
# blocks. SLVT cells are those whose name ends in _ASAP7_75t_SL.

set check_dir [file dirname [info script]]
source $check_dir/common.tcl
source $check_dir/def.tcl
source $check_dir/netlist.tcl

# Masters of every instance of the level
proc masters_of {kind path} {
    global netlist_modules
    if {$kind eq "def"} {
        return [lmap component [dict values [dict get [def_read $path] components]] {lindex $component 0}]
    }
    netlist_clear
    netlist_read $path
    if {[dict size $netlist_modules] != 1} {
        error "$path holds [dict size $netlist_modules] modules, not one level"
    }
    return [lmap entry [dict values [dict get [lindex [dict values $netlist_modules] 0] insts]] {lindex $entry 0}]
}

# Returns {status text}
proc slvt_share {kind path limit out} {
    file mkdir $out
    if {[catch {masters_of $kind $path} masters]} {
        return [list ERROR $masters]
    }
    set counts {}
    foreach master $masters {
        if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
            dict incr counts other
        } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
            dict incr counts physical
        } else {
            dict incr counts $flavour
        }
    }
    foreach key {R L SL other physical} {
        if {![dict exists $counts $key]} {
            dict set counts $key 0
        }
    }
    set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    if {$cells == 0} {
        return [list ERROR "no standard cells in $path"]
    }
    set share [expr {100.0 * [dict get $counts SL] / $cells}]

    set report [open $out/flavours.txt w]
    foreach {key label} {R RVT L LVT SL SLVT physical {taps and fill} other {macros and blocks}} {
        puts $report [format "%-18s %8d" $label [dict get $counts $key]]
    }
    puts $report [format "%-18s %8.2f" slvt_pct $share]
    close $report

    set text [format "%d of %d cells SLVT (%.1f%%, at most %s%%)" [dict get $counts SL] $cells $share $limit]
    return [list [expr {$share <= $limit ? "PASS" : "FAIL"}] $text]
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Ten logic cells, a tap and a macro, with three SLVT cells (30%) and then
# four (40%), which must fail against 35%.
proc self_test {} {
    set outcomes {}
    foreach {case slvt expected} {good 3 PASS over 4 FAIL} {
        set folder [check_scratch self_test_$case]
        set lines {}
        lappend lines "VERSION 5.8 ;" "DESIGN demo ;" "UNITS DISTANCE MICRONS 1000 ;"
        lappend lines "DIEAREA ( 0 0 ) ( 100000 100000 ) ;" "COMPONENTS 12 ;"
        for {set i 0} {$i < 10} {incr i} {
            set flavour [expr {$i < $slvt ? "SL" : ($i % 2 ? "L" : "R")}]
            lappend lines "    - u_cell_$i NAND2x1_ASAP7_75t_$flavour + PLACED ( [expr {1000 * $i}] 0 ) N ;"
        }
        lappend lines "    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) N ;"
        lappend lines "    - u_ram fakeram_256x64 + FIXED ( 20000 20000 ) N ;"
        lappend lines "END COMPONENTS" "END DESIGN"
        set channel [open $folder/demo.def w]
        puts $channel [join $lines "\n"]
        close $channel

        lassign [slvt_share def $folder/demo.def 35 $folder] status text
        puts "self-test $case: $status, $text"
        if {$status ne $expected} {
            check_finish FAIL "self-test case $case gave $status where $expected was due: $text"
        }
        lappend outcomes "$case $status"
    }
    check_finish PASS "self-test gave [join $outcomes {, }] as due"
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
proc main {argv} {
    global check_out
    set options [check_options $argv {def netlist limit out self-test}]
    set check_out [check_option $options out]
    if {[dict exists $options self-test]} {
        self_test
    }
    if {[dict exists $options def]} {
        set kind def
    } elseif {[dict exists $options netlist]} {
        set kind netlist
    } else {
        check_error "give --def or --netlist"
    }
    set path [check_option $options $kind]
    check_require_file $path
    lassign [slvt_share $kind $path [check_option $options limit] $check_out] status text
    check_finish $status "[file tail $path]: $text"
}

check_main
