# ============================================================================
# path_slack.tcl : worst slack through each listed net
# ============================================================================

source flow/common/stage.tcl
source flow/kaunas_bgs/settings.tcl
source flow/kaunas_bgs/views.tcl

set ::clock_tree_built 1
read_kit_liberty {ss ff}
read_slice_liberty {ss ff}
read_db $::env(SLACK_DB)
read_top_timing
read_spef $::env(SLACK_SPEF)

# Setup at the slow corner and hold at the fast one, through each net, in
# the functional mode that the constraints set by default
proc worst {net kind corner} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $kind -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        return "none -"
    }

    # One path a group comes back: the worst of them
    set worst_path [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst_path slack]} {
            set worst_path $path
        }
    }
    return "[format %.1f [get_property $worst_path slack]] [get_full_name [get_property $worst_path startpoint]]"
}

set channel [open $::env(SLACK_NETS)]
set nets [split [string trim [read $channel]] "\n"]
close $channel

set out [open $::env(SLACK_OUT) w]
puts $out "net setup_ss_ps setup_start hold_ff_ps hold_start"
foreach net $nets {
    if {[get_nets -quiet $net] eq ""} {
        puts $out "$net absent - absent -"
        continue
    }
    puts $out "$net [worst $net max ss] [worst $net min ff]"
}
close $out
