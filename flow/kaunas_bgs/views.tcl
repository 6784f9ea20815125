# ============================================================================
# views.tcl : slice views and timing of the top's stages
# ============================================================================

# The slice's LEF abstract and one Liberty file a corner, written by the
# slice flow after its placement. The LEF goes into the floorplan database
# and travels with it; the Liberty is read again by every stage.
proc read_slice_liberty {corners} {
    foreach corner $corners {
        set variable SLICE_LIB_[string toupper $corner]
        if {![info exists ::env($variable)]} {
            error "$variable is not set, so the slice has no $corner timing view"
        }
        read_liberty -corner $corner $::env($variable)
    }
}

# The shared check stops on every endpoint that check_setup lists, other than
# open scan inputs. At the top three more kinds are covered by the
# constraints and let through:
#  - an input that drives nothing (the reserved match bits), which the timer
#    lists once the design is placed;
#  - a pin reached only from the asynchronous reset ports, which set_max_delay
#    bounds but check_setup does not count, as the first synchronizer stages;
#  - a pin reached only from scan inputs, which the functional constraints cut
#    and the shift constraints time, as the slices' scan inputs.
proc covered_endpoint {name} {
    global async_ports
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        return [expr {[get_property $port direction] eq "input" && [llength [$net getITerms]] == 0}]
    }
    set pin [get_pins $name]
    if {[string match */SI $name] && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
        return 1
    }
    set starts [get_fanin -to $pin -startpoints_only]
    if {[llength $starts] == 0} {
        return 0
    }
    set kinds {}
    foreach start $starts {
        set start_name [get_full_name $start]
        if {![get_property $start is_port]} {
            return 0
        }
        if {$start_name in $async_ports} {
            dict set kinds reset 1
        } elseif {[string match scan_in* $start_name]} {
            dict set kinds scan 1
        } else {
            return 0
        }
    }
    return [expr {[dict size $kinds] == 1}]
}

proc read_top_timing {} {
    global build_dir
    if {![catch {read_timing} message]} {
        return
    }
    if {![string match "*unconstrained endpoints*" $message]} {
        error $message
    }
    set channel [open $build_dir/reports/unconstrained.txt]
    set text [read $channel]
    close $channel
    set covered 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Warning:* $name] || [string match {\[WARNING *} $name]} {
            continue
        }
        if {![covered_endpoint $name]} {
            error "$message, such as $name"
        }
        incr covered
    }
    puts "unconstrained endpoints: $covered, each covered by the constraints"
    unset_case_analysis [get_ports {scan_en test_mode}]
    source flow/common/rc.tcl
}

# Every stage after the floorplan
proc open_top_stage {previous corners} {
    global build_dir
    read_kit_liberty $corners
    read_slice_liberty $corners
    read_db $build_dir/$previous.odb
    read_top_timing
}
