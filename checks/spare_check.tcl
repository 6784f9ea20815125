# ============================================================================
# spare_check.tcl : spare cell groups of one level
# ============================================================================
# Run by the layout tool on a level's final database (or DEF), with its
# settings in CHECK_* variables that checks.mk passes.

source flow/common/kit.tcl

set check_out $::env(CHECK_OUT)
set level     [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "no level"}]
file mkdir $check_out
set report [open $check_out/report.txt w]

set passes   0
set failures {}

proc note {text} {
    global report
    puts $report $text
}

proc expect {rule condition text {problems {}}} {
    global passes failures
    set held [uplevel 1 [list expr $condition]]
    set status [expr {$held ? "pass" : "FAIL"}]
    set line [format "%-5s %-10s %s" $status $rule $text]
    puts $line
    note $line
    foreach problem $problems {
        note "      $problem"
    }
    if {$held} {
        incr passes
    } elseif {$rule ni $failures} {
        lappend failures $rule
    }
}

proc finish {status text} {
    global check_out report
    set line "spares: $status, $text"
    puts $line
    catch {
        puts $report $line
        close $report
    }
    set channel [open $check_out/result.txt w]
    puts $channel $line
    close $channel
    exit [dict get {PASS 0 FAIL 1 ERROR 2} $status]
}

proc first {items {count 5}} {
    if {[llength $items] == 0} {
        return ""
    }
    set text [join [lrange $items 0 [expr {$count - 1}]] {, }]
    if {[llength $items] > $count} {
        append text ", ..."
    }
    return " ($text)"
}

proc thousands {value} {
    regsub -all {\d(?=(\d{3})+$)} $value {&,} value
    return $value
}

# ----------------------------------------------------------------------------
# Group mix
# ----------------------------------------------------------------------------
#   cell   kind   master                 inputs tied to
set spare_mix {
    nand2  nand2  {^NAND2x}              high
    nor2   nor2   {^NOR2x}               low
    inv0   inv    {^INVx}                low
    inv1   inv    {^INVx}                low
    buf0   buf    {^BUFx}                low
    buf1   buf    {^BUFx}                low
    aoi22  aoi22  {^AOI22x}              low
    oai22  oai22  {^OAI22x}              low
    xor2   xor2   {^XOR2x}               low
    dff    dff    {^DFFHQNx}             low
    tiehi  tiehi  {^TIEHIx}              ""
    tielo  tielo  {^TIELOx}              ""
}
set spare_cells {}
foreach {cell kind pattern tie} $spare_mix {
    dict set spare_cells $cell [list $kind $pattern $tie]
}
set group_size [dict size $spare_cells]

proc physical_cell {master} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc pass_through {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc drivers_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers $iterm
        }
    }
    return $drivers
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Signal pins of an instance by direction, supplies left out
proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Walks up from a clock pin through buffers and inverters to the port that
# feeds it. Returns the port name, or the reason it stops.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "an open input at [iterm_name $iterm]"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set drivers [drivers_of $net]
        if {[llength $drivers] != 1} {
            return "[llength $drivers] drivers on [$net getName]"
        }
        set driver [[lindex $drivers 0] getInst]
        if {![pass_through [$driver getMaster]]} {
            return "[$driver getName] ([[$driver getMaster] getName])"
        }
        set inputs [signal_pins $driver INPUT]
        if {[llength $inputs] != 1} {
            return "[$driver getName] with [llength $inputs] inputs"
        }
        set iterm [lindex $inputs 0]
    }
    return "a loop"
}

if {[catch {

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------
    set database  $::env(CHECK_DB)
    set inventory $::env(CHECK_INVENTORY)
    set settings  $::env(CHECK_SETTINGS)
    set reach_um  $::env(CHECK_REACH_UM)
    lassign $::env(CHECK_SHARE_PCT) share_low share_high
    set clock_name clk_core
    set inputs [list $database $inventory $settings {*}$::env(CHECK_SDC)]
    set patch [expr {[info exists ::env(CHECK_PATCH)] ? $::env(CHECK_PATCH) : ""}]
    if {$patch ne ""} {
        lappend inputs $patch
    }
    foreach path $inputs {
        if {![file readable $path] || [file size $path] == 0} {
            error "$path is missing or empty"
        }
    }

    set reader [interp create]
    $reader eval [list source $settings]
    if {![$reader eval {info exists spare_groups}]} {
        error "$settings sets no spare_groups"
    }
    set target_groups [$reader eval {set spare_groups}]
    interp delete $reader
    if {![string is integer -strict $target_groups] || $target_groups < 1} {
        error "spare_groups in $settings is '$target_groups', not a count"
    }

    define_corners ss
    foreach lib [kit_liberty ss] {
        read_liberty -corner ss $lib
    }
    if {[catch {
        if {[file extension $database] eq ".odb"} {
            read_db $database
        } else {
            read_lef $kit_tech_lef
            foreach lef $kit_cell_lefs {
                read_lef $lef
            }
            read_lef $kit_sram_lef
            if {[info exists ::env(CHECK_BLOCK_LEF)]} {
                read_lef $::env(CHECK_BLOCK_LEF)
            }
            read_def $database
        }
    } reason]} {
        error "$database unreadable: $reason"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$database holds no design"
    }
    set dbu [expr {double([$block getDefUnits])}]
    set ::env(SDC_MODE) func
    foreach sdc $::env(CHECK_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    if {[get_clocks -quiet $clock_name] eq ""} {
        error "the constraints define no $clock_name"
    }

    # Inventory: the header, then one cell a line
    set channel [open $inventory]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[lindex $lines 0] ne "name,kind,group,master,x_um,y_um"} {
        error "$inventory starts with '[lindex $lines 0]', not the inventory header"
    }
    set listed {}
    set repeated {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line ,]
        lassign $fields name kind group master x y
        if {[llength $fields] != 6 || ![regexp {^g[0-9]+$} $group] ||
            ![string is double -strict $x] || ![string is double -strict $y]} {
            error "$inventory line $number unreadable: '$line'"
        }
        if {[dict exists $listed $name]} {
            lappend repeated $name
        }
        dict set listed $name [list $kind $group $master $x $y]
    }
    note "inventory  $inventory, [dict size $listed] cells"
    note "database   $database"

    # Patch: comment lines, the header, then one changed pin a line
    set patch_rows {}
    if {$patch ne ""} {
        set channel [open $patch]
        set lines [split [string trimright [read $channel] "\n"] "\n"]
        close $channel
        set number 1
        while {[string match #* [lindex $lines $number-1]]} {
            incr number
        }
        if {[lindex $lines $number-1] ne "cell,kind,group,pin,before,after"} {
            error "$patch line $number is '[lindex $lines $number-1]', not the patch header"
        }
        foreach line [lrange $lines $number end] {
            incr number
            set fields [split $line ,]
            lassign $fields cell kind group pin before after
            set spare_fields [expr {($kind eq "" && $group eq "") || ([regexp {^[a-z0-9]+$} $kind] && [regexp {^g[0-9]+$} $group])}]
            if {[llength $fields] != 6 || ![regexp {^[^#\s]\S*$} $cell] || ![regexp {^\S+$} $pin] ||
                ![regexp {^\S*$} $before] || ![regexp {^\S+$} $after] || !$spare_fields} {
                error "$patch line $number unreadable: '$line'"
            }
            if {[dict exists $patch_rows [list $cell $pin]]} {
                error "$patch line $number names $cell/$pin a second time"
            }
            dict set patch_rows [list $cell $pin] [list $number $kind $group $before $after]
        }
        if {[dict size $patch_rows] == 0} {
            error "$patch holds no rows"
        }
        note "patch      $patch, [dict size $patch_rows] rows"
    }

    # ------------------------------------------------------------------------
    # Cells of the level
    # ------------------------------------------------------------------------
    # Placed cells are the level's standard cells without taps, fill and
    # decaps, the spares counted apart.
    set placed 0
    set spares {}
    set misnamed {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_cell $master]} {
            continue
        }
        set name [$inst getName]
        if {![string match spare_* $name]} {
            incr placed
        } elseif {[regexp {^spare_(g[0-9]+)_([a-z0-9]+)$} $name -> group cell] && [dict exists $spare_cells $cell]} {
            dict set spares $name [list $inst $group $cell]
        } else {
            lappend misnamed $name
        }
    }
    if {$placed == 0} {
        error "$database holds no standard cells"
    }

    # ------------------------------------------------------------------------
    # Used spares
    # ------------------------------------------------------------------------
    # A spare that the patch names is used and counts as a placed cell. The
    # rules on ties, open outputs, count, share and reach judge the others.
    set used {}
    set others {}
    dict for {key row} $patch_rows {
        lassign $key cell pin
        set number [lindex $row 0]
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            error "$patch line $number names $cell, which is not in the database"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            error "$patch line $number names $cell/$pin, which is no signal pin of [[$inst getMaster] getName]"
        }
        if {[dict exists $spares $cell]} {
            dict lappend used $cell $pin
        } else {
            dict set others $cell 1
        }
    }
    set unused [dict filter $spares script {name entry} {expr {![dict exists $used $name]}}]
    incr placed [dict size $used]
    if {[dict size $used] > 0} {
        note "used       [join [lsort [dict keys $used]] {, }]"
    }

    # ------------------------------------------------------------------------
    # Count per kind
    # ------------------------------------------------------------------------
    set groups {}
    dict for {name entry} $spares {
        lassign $entry inst group cell
        dict lappend groups $group $cell
    }
    set incomplete {}
    foreach group [lsort [dict keys $groups]] {
        set cells [lsort [dict get $groups $group]]
        if {$cells ne [lsort [dict keys $spare_cells]]} {
            lappend incomplete "$group has [llength $cells] cells: $cells"
        }
    }
    set spare_total [dict size $spares]
    set unused_total [dict size $unused]
    # A group with no unused gate or flip-flop left serves no change, though
    # its tie cells stay.
    set open_groups $groups
    if {$patch ne ""} {
        set open_groups {}
        dict for {name entry} $unused {
            lassign $entry inst group cell
            if {[lindex [dict get $spare_cells $cell] 2] ne ""} {
                dict set open_groups $group 1
            }
        }
    }
    set kinds {}
    dict for {name entry} $spares {
        dict incr kinds [lindex [dict get $spare_cells [lindex $entry 2]] 0]
    }
    note "kinds      [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"
    if {$patch eq ""} {
        set groups_text "[dict size $groups] groups of $group_size cells (at least $target_groups), [llength $incomplete] incomplete"
    } else {
        set groups_text "[dict size $groups] groups of $group_size cells, [dict size $open_groups] with unused cells (at least $target_groups), [llength $incomplete] incomplete"
    }
    if {[llength $misnamed] > 0} {
        append groups_text ", [llength $misnamed] spare cells of no known kind[first $misnamed]"
    }
    expect groups {[dict size $open_groups] >= $target_groups && [llength $incomplete] == 0 && [llength $misnamed] == 0} \
        $groups_text $incomplete

    set share [expr {100.0 * $unused_total / $placed}]
    if {$patch eq ""} {
        set share_text [format "%d spare cells, %.2f%% of %s placed cells (standard cells without tap, fill and decap, spares apart; %s to %s%%)" \
                            $spare_total $share [thousands $placed] $share_low $share_high]
    } else {
        set share_text [format "%d unused spare cells, %.2f%% of %s placed cells (standard cells without tap, fill and decap, the %d used spares among them, unused spares apart; %s to %s%%)" \
                            $unused_total $share [thousands $placed] [dict size $used] $share_low $share_high]
    }
    expect share {$share >= $share_low && $share <= $share_high} $share_text

    set wrong_masters {}
    set unplaced {}
    dict for {name entry} $spares {
        lassign $entry inst group cell
        set master_name [[$inst getMaster] getName]
        lassign [dict get $spare_cells $cell] kind pattern
        if {![regexp $pattern $master_name]} {
            lappend wrong_masters "$name $master_name is no $kind"
        } elseif {![regexp {_ASAP7_75t_(R|L)$} $master_name]} {
            lappend wrong_masters "$name $master_name is neither RVT nor LVT"
        } elseif {[regexp {x[0-9]*p[0-9]+_} $master_name]} {
            lappend wrong_masters "$name $master_name has a fractional drive"
        }
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend unplaced $name
        }
    }
    expect masters {[llength $wrong_masters] == 0 && [llength $unplaced] == 0} \
        "masters of each kind, RVT or LVT, no fractional drive: [llength $wrong_masters] wrong[first $wrong_masters 3], [llength $unplaced] unplaced[first $unplaced]" \
        $wrong_masters

    # ------------------------------------------------------------------------
    # Inventory against the database
    # ------------------------------------------------------------------------
    set mismatches {}
    foreach name $repeated {
        lappend mismatches "$name listed twice"
    }
    dict for {name entry} $listed {
        lassign $entry kind group master x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend mismatches "$name is listed but not in the database"
            continue
        }
        if {![dict exists $spares $name]} {
            lappend mismatches "$name is listed but is no spare cell"
            continue
        }
        lassign [dict get $spares $name] inst real_group cell
        set real_kind [lindex [dict get $spare_cells $cell] 0]
        set real_master [[$inst getMaster] getName]
        lassign [centre $inst] real_x real_y
        if {$kind ne $real_kind || $group ne $real_group} {
            lappend mismatches "$name listed as $kind of $group"
        }
        if {$master ne $real_master} {
            lappend mismatches "$name listed as $master, placed as $real_master"
        }
        if {abs($x - $real_x) > 0.0015 || abs($y - $real_y) > 0.0015} {
            lappend mismatches [format "%s listed at %.3f %.3f, placed at %.3f %.3f" $name $x $y $real_x $real_y]
        }
    }
    dict for {name entry} $spares {
        if {![dict exists $listed $name]} {
            lappend mismatches "$name is missing from the inventory"
        }
    }
    foreach name $misnamed {
        if {![dict exists $listed $name]} {
            lappend mismatches "$name is missing from the inventory"
        }
    }
    expect inventory {[llength $mismatches] == 0} \
        "[dict size $listed] lines against [expr {$spare_total + [llength $misnamed]}] spare cells: mismatches [llength $mismatches][first $mismatches 3]" \
        $mismatches

    # ------------------------------------------------------------------------
    # Patch against the database
    # ------------------------------------------------------------------------
    # A used spare's inputs without a row keep the tie of their kind, and its
    # output must have a row, or the cell would drive nothing.
    if {$patch ne ""} {
        set patch_faults {}
        dict for {key row} $patch_rows {
            lassign $key cell pin
            lassign $row number kind group before after
            set iterm [[$block findInst $cell] findITerm $pin]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {$net_name ne $after} {
                lappend patch_faults "$cell/$pin on $net_name where the patch says $after"
            }
            if {$before eq $after} {
                lappend patch_faults "line $number leaves $cell/$pin on $before"
            }
            if {![dict exists $spares $cell]} {
                if {$kind ne ""} {
                    lappend patch_faults "line $number gives a spare kind and group to the logic cell $cell"
                }
                continue
            }
            lassign [dict get $spares $cell] inst real_group spare_cell
            lassign [dict get $spare_cells $spare_cell] real_kind pattern tie
            # The kind may also be given as the cell's own suffix (inv0, buf1)
            if {$kind ni [list $real_kind $spare_cell] || $group ne $real_group} {
                lappend patch_faults "line $number gives $cell as $kind of $group where it is $real_kind of $real_group"
            }
            if {$tie eq ""} {
                lappend patch_faults "line $number rewires the tie cell $cell"
            } elseif {$real_kind eq "dff" && $pin eq "CLK"} {
                lappend patch_faults "line $number takes $cell/CLK off its balanced clock net"
            } elseif {[$iterm getIoType] eq "OUTPUT"} {
                if {$before ne ""} {
                    lappend patch_faults "line $number has $cell/$pin on $before before though spare outputs are open"
                }
                if {$net ne "NULL" && [llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
                    lappend patch_faults "$cell/$pin drives nothing on $net_name"
                }
            } elseif {$before ne "spare_${real_group}_$tie"} {
                lappend patch_faults "line $number has $cell/$pin on [expr {$before eq "" ? "no net" : $before}] before where it was on spare_${real_group}_$tie"
            }
        }
        dict for {cell pins} $used {
            lassign [dict get $spares $cell] inst group spare_cell
            lassign [dict get $spare_cells $spare_cell] kind pattern tie
            if {$tie eq ""} {
                continue
            }
            foreach iterm [signal_pins $inst INPUT] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {$pin in $pins || ($kind eq "dff" && $pin eq "CLK")} {
                    continue
                }
                if {$net eq "NULL" || [$net getName] ne "spare_${group}_$tie"} {
                    lappend patch_faults "$cell/$pin has no row but is on [expr {$net eq "NULL" ? "no net" : [$net getName]}] in place of spare_${group}_$tie"
                }
            }
            foreach iterm [signal_pins $inst OUTPUT] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {$pin in $pins} {
                    continue
                }
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    lappend patch_faults "$cell/$pin on [$net getName] has no row"
                } else {
                    lappend patch_faults "$cell/$pin has no row and drives nothing"
                }
            }
        }
        expect patch {[llength $patch_faults] == 0} \
            "[dict size $patch_rows] rows on [dict size $used] used spares and [dict size $others] other cells: faults [llength $patch_faults][first $patch_faults 3]" \
            $patch_faults

        # Spares on signal nets that the patch does not name. A wrong tie
        # net is left to the ties rule.
        set unnamed {}
        dict for {name entry} $unused {
            lassign $entry inst group cell
            set kind [lindex [dict get $spare_cells $cell] 0]
            set signals {}
            foreach iterm [concat [signal_pins $inst INPUT] [signal_pins $inst OUTPUT]] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [regexp {^spare_g[0-9]+_(high|low)$} [$net getName]]} {
                    continue
                }
                set input [expr {[$iterm getIoType] ne "OUTPUT"}]
                if {($input && !($kind eq "dff" && [[$iterm getMTerm] getName] eq "CLK")) ||
                    (!$input && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0))} {
                    lappend signals "[[$iterm getMTerm] getName] on [$net getName]"
                }
            }
            if {[llength $signals] > 0} {
                lappend unnamed "$name is used but the patch does not name it: [join $signals { and }]"
            }
        }
        expect unnamed {[llength $unnamed] == 0} \
            "$unused_total spares that the patch does not name, [llength $unnamed] of them on signal nets[first $unnamed 3]" $unnamed
    }

    # ------------------------------------------------------------------------
    # Ties
    # ------------------------------------------------------------------------
    # Each input of an unused spare sits on its own group's tie net, which
    # only that group's tie cell drives and only that group's spares load.
    set tie_faults {}
    set tied 0
    dict for {name entry} $unused {
        lassign $entry inst group cell
        lassign [dict get $spare_cells $cell] kind pattern tie
        if {$tie eq ""} {
            continue
        }
        foreach iterm [signal_pins $inst INPUT] {
            if {$kind eq "dff" && [[$iterm getMTerm] getName] eq "CLK"} {
                continue
            }
            set net [$iterm getNet]
            set wanted spare_${group}_$tie
            if {$net eq "NULL"} {
                lappend tie_faults "[iterm_name $iterm] has no net"
            } elseif {[$net getName] ne $wanted} {
                lappend tie_faults "[iterm_name $iterm] on [$net getName], not $wanted"
            } else {
                incr tied
            }
        }
    }
    foreach group [lsort [dict keys $groups]] {
        foreach {tie cell pin} {high tiehi H low tielo L} {
            set net [$block findNet spare_${group}_$tie]
            if {$net eq "NULL"} {
                lappend tie_faults "no net spare_${group}_$tie"
                continue
            }
            set drivers [lmap iterm [drivers_of $net] {iterm_name $iterm}]
            if {$drivers ne [list spare_${group}_$cell/$pin]} {
                lappend tie_faults "spare_${group}_$tie driven by [expr {[llength $drivers] ? $drivers : {nothing}}]"
            }
            foreach iterm [$net getITerms] {
                if {![string match spare_${group}_* [[$iterm getInst] getName]]} {
                    lappend tie_faults "spare_${group}_$tie reaches [iterm_name $iterm]"
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                lappend tie_faults "spare_${group}_$tie reaches a port"
            }
        }
    }
    set tied_text [expr {$patch eq "" ? "inputs" : "inputs of unused spares"}]
    expect ties {[llength $tie_faults] == 0 && $tied > 0} \
        "$tied $tied_text on their group's tie nets, faults [llength $tie_faults][first $tie_faults 3]" $tie_faults

    # ------------------------------------------------------------------------
    # Open outputs and dont_touch
    # ------------------------------------------------------------------------
    set connected {}
    set outputs 0
    set touch_faults {}
    dict for {name entry} $spares {
        lassign $entry inst group cell
        set kind [lindex [dict get $spare_cells $cell] 0]
        if {[dict exists $used $name]} {
            if {[$inst isDoNotTouch]} {
                lappend touch_faults "$name is used and keeps dont_touch"
            }
            continue
        }
        if {$kind ni {tiehi tielo}} {
            foreach iterm [signal_pins $inst OUTPUT] {
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    lappend connected "[iterm_name $iterm] on [$net getName]"
                }
            }
        }
        if {[$inst isDoNotTouch] != ($kind ne "dff")} {
            lappend touch_faults "$name dont_touch [$inst isDoNotTouch]"
        }
    }
    set outputs_text [expr {$patch eq "" ? "spare outputs" : "outputs of unused spares"}]
    expect outputs {[llength $connected] == 0 && $outputs > 0} \
        "$outputs $outputs_text, [llength $connected] connected[first $connected 3]" $connected
    # A DEF carries no dont_touch, so only a database is judged on it
    if {[file extension $database] eq ".odb"} {
        set touch_text [expr {$patch eq "" ? "every spare but the flip-flops" : "every unused spare but the flip-flops, cleared on the used ones"}]
        expect touch {[llength $touch_faults] == 0} \
            "dont_touch on $touch_text: faults [llength $touch_faults][first $touch_faults 3]" $touch_faults
    } else {
        set line [format "%-5s %-10s %s" skip touch "dont_touch not judged: [file tail $database] is a DEF, which holds none"]
        puts $line
        note $line
        set untouched 1
    }

    # ------------------------------------------------------------------------
    # Clocked flip-flops
    # ------------------------------------------------------------------------
    # The clock pin must sit on a leaf net of the clk_core tree: driven by a
    # tree buffer that reaches the port through buffers and inverters alone,
    # with no further tree cell and no hardened block on it. A flip-flop
    # behind a clock gate would stop with that gate, and counts as a fault.
    set flops 0
    set clock_faults {}
    set leaf_nets {}
    dict for {name entry} $spares {
        lassign $entry inst group cell
        if {[lindex [dict get $spare_cells $cell] 0] ne "dff"} {
            continue
        }
        incr flops
        set before [llength $clock_faults]
        set master [$inst getMaster]
        if {[$master findMTerm SI] ne "NULL" || [$master findMTerm SE] ne "NULL" || [regexp {^SDF} [$master getName]]} {
            lappend clock_faults "$name is a scan cell ([$master getName])"
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            lappend clock_faults "$name/CLK has no net"
            continue
        }
        set net [$iterm getNet]
        set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_full_name $clock}]
        if {$clocks ne [list $clock_name]} {
            lappend clock_faults "$name/CLK clocked by {$clocks}, not $clock_name"
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend clock_faults "$name/CLK on the port net [$net getName]"
            continue
        }
        set drivers [drivers_of $net]
        set driver [expr {[llength $drivers] == 1 ? [[lindex $drivers 0] getInst] : ""}]
        if {$driver eq "" || ![pass_through [$driver getMaster]]} {
            lappend clock_faults "$name/CLK on [$net getName], driven by no tree buffer"
            continue
        }
        set source [clock_source [lindex [signal_pins $driver INPUT] 0]]
        if {$source ne $clock_name} {
            lappend clock_faults "$name/CLK on [$net getName], whose tree stops at $source"
        }
        foreach load [$net getITerms] {
            set load_master [[$load getInst] getMaster]
            if {[$load getIoType] eq "OUTPUT"} {
                continue
            }
            if {[pass_through $load_master] || [regexp {^ICG} [$load_master getName]]} {
                lappend clock_faults "$name/CLK on [$net getName], which feeds [iterm_name $load], not a leaf"
                break
            }
            if {[$load_master isBlock] && [$load_master getName] ne $kit_sram} {
                lappend clock_faults "$name/CLK on [$net getName], a trunk of [[$load getInst] getName]"
                break
            }
        }
        if {[llength $clock_faults] == $before} {
            dict set leaf_nets [$net getName] 1
        }
    }
    expect clocks {$flops > 0 && [llength $clock_faults] == 0} \
        "$flops flip-flops clocked by $clock_name, not scan, on [dict size $leaf_nets] leaf nets of its tree: faults [llength $clock_faults][first $clock_faults 3]" \
        $clock_faults

    # ------------------------------------------------------------------------
    # Reach
    # ------------------------------------------------------------------------
    # Clock nets are those reached from the clock ports through buffers,
    # inverters and clock gates. A buffer or inverter that drives one is a
    # clock tree cell and is left out of the reach.
    set clock_nets {}
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend pending [$bterm getNet]
            }
        }
    }
    set tree_cells {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $clock_nets $net]} {
            continue
        }
        dict set clock_nets $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set gate [expr {[regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
            if {[pass_through $master] || $gate} {
                foreach output [signal_pins $inst OUTPUT] {
                    if {[$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
                if {!$gate} {
                    dict set tree_cells $inst 1
                }
            }
        }
    }

    set centres {}
    foreach group [lsort [dict keys $open_groups]] {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        dict for {name entry} $spares {
            lassign $entry inst cell_group
            if {$cell_group eq $group} {
                lassign [centre $inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        dict set centres $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        note [format "group      %s centre %.3f %.3f" $group {*}[dict get $centres $group]]
    }

    set logic 0
    set left_out 0
    set worst 0.0
    set worst_cell "no cell"
    set beyond {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock] || [physical_cell $master] || ([string match spare_* $name] && ![dict exists $used $name])} {
            continue
        }
        if {[dict exists $tree_cells $inst]} {
            incr left_out
            continue
        }
        incr logic
        if {[dict size $centres] == 0} {
            continue
        }
        lassign [centre $inst] x y
        set nearest 1e30
        set nearest_group ""
        dict for {group point} $centres {
            lassign $point gx gy
            set distance [expr {hypot($x - $gx, $y - $gy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_group $group
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell "[$inst getName] ([format %.1f $x] [format %.1f $y], group $nearest_group)"
        }
        if {$nearest > $reach_um} {
            lappend beyond [format "%s %.1f um" [$inst getName] $nearest]
        }
    }
    set centre_text [expr {$patch eq "" ? "a group centre" : "the centre of a group with unused cells"}]
    if {[dict size $centres] == 0} {
        set reach_text "no group centre for $logic logic cells; $left_out clock tree cells left out"
    } else {
        set reach_text [format "%d logic cells within %s um of %s: %d beyond, the worst %.1f um at %s; %d clock tree cells left out" \
                            $logic $reach_um $centre_text [llength $beyond] $worst $worst_cell $left_out]
    }
    expect reach {[dict size $centres] > 0 && [llength $beyond] == 0} $reach_text [lrange $beyond 0 99]

} message]} {
    finish ERROR "$level: cannot run: $message"
}

set reach_figure [expr {[dict size $centres] ? [format "worst reach %.1f um at %s" $worst $worst_cell] : "no reach"}]
if {$patch eq ""} {
    set figures [format "%d groups, %d cells, %.2f%% of %s placed cells, %s, %d clock tree cells left out of the reach" \
                     [dict size $groups] $spare_total $share [thousands $placed] $reach_figure $left_out]
} else {
    set figures [format "%d groups, %d cells, %d used by the patch and %d unused, %.2f%% of %s placed cells, %s, %d clock tree cells left out of the reach" \
                     [dict size $groups] $spare_total [dict size $used] $unused_total $share [thousands $placed] $reach_figure $left_out]
}
set rules [expr {$passes + [llength $failures]}]
if {[info exists untouched]} {
    append figures ", dont_touch not judged on a DEF"
}
if {[llength $failures] > 0} {
    finish FAIL "$level: [join $failures {, }] failed ($passes of $rules rules held); $figures"
}
finish PASS "$level: all $rules rules held; $figures"
